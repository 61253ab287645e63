# abstract views of the block, one corner a session
# With several corners loaded, every view would get the slow clock-to-output.
set corner $::env(VIEW_CORNER)
source $::env(PROJECT_DIR)/flow/scripts/load.tcl

# The SDC is read without port drivers, which write_timing_model would count
# into every arc. A routed block brings its tree and its parasitics, a placed
# one has ideal clocks and estimated wires.
set abstract_views 1
if {[info exists ::env(VIEW_SPEF)]} {
  set ::clock_tree_built 1
  read_sdc $project_dir/constraints/${design}_func.sdc
  set_propagated_clock [all_clocks]
  read_spef $::env(VIEW_SPEF)
  report_parasitic_annotation
} else {
  read_sdc $project_dir/constraints/${design}_func.sdc
  set_routing_layers -signal $min_routing_layer-$max_routing_layer \
    -clock $min_clock_layer-$max_clock_layer
  estimate_parasitics -placement
}

set views [file dirname $::env(STAGE_OUTPUT)]
file mkdir $views
set role [dict get {SS slow TT typical FF fast} $corner]
write_timing_model -library_name ${design}_$role -cell_name $design $views/${design}_$role.lib

# supplies
# write_timing_model lists VDD and VSS as signal inputs. They become supply
# pins with the corner's voltage, as in the kit's own Liberty.
set file [open $views/${design}_$role.lib]
set liberty [read $file]
close $file
set voltage [dict get {SS 0.63 TT 0.70 FF 0.77} $corner]
regsub {(nom_voltage +: [0-9.]+;\n)} $liberty "\\1  voltage_map (VDD, $voltage);\n  voltage_map (VSS, 0);\n" liberty
foreach {net type} {VDD primary_power VSS primary_ground} {
  set pattern "pin\\(\"$net\"\\) \\{\n *direction : input;\n *capacitance : \[0-9.\]+;\n *\\}"
  if {![regsub $pattern $liberty "pg_pin(\"$net\") {\n      voltage_name : $net;\n      pg_type : $type;\n    }" liberty]} {
    error "no $net pin in the timing model"
  }
}
set file [open $views/${design}_$role.lib w]
puts -nonewline $file $liberty
close $file

# internal latency
# The mean clock arrival at the block's registers, from its clock port. The
# top balances its own registers to it, at the slow corner in its clock tree
# and at both corners in its hold ECO.
if {$corner ne "TT"} {
  set file [open $views/${design}_[dict get {SS latency FF latency_fast} $corner].txt w]
  foreach clock [all_clocks] {
    puts $file "[get_name $clock] [format %.1f [mean_clock_arrival [get_name $clock]]]"
  }
  close $file
}
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}

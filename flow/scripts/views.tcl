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
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}

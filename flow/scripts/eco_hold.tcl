set corners {SS FF}
source $::env(PROJECT_DIR)/flow/scripts/load.tcl
set_thread_count 8
file mkdir $build_dir/reports
set block [ord::get_db_block]

# hold repair on the routed database
# Extraction sees wires that the estimates of the earlier stages missed, so
# the last hold misses are repaired here. Only new buffers move: every
# other cell is locked during legalization, and only the nets that gained a
# buffer are routed again.
set ::clock_tree_built 1
read_sdc $project_dir/constraints/${design}_func.sdc
unset_case_analysis [get_ports scan_en]
if {[llength [info procs apply_hold_margins]]} {
  apply_hold_margins
}
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_layer-$max_clock_layer
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# parasitics
# Extraction drops the router's patches from a database written after it,
# and detailed routing then has to mend them all, so a session of its own
# extracts the routed database and writes the SPEF that the timer reads.
set spef [file rootname $::env(STAGE_OUTPUT)].spef
exec env SPEF_OUTPUT=$spef openroad -no_init -exit $project_dir/flow/scripts/extract.tcl >@ stdout 2>@ stderr
foreach role {slow fast} {
  read_spef -corner $role $spef
}

# The port budgets count from the mean clock arrival, which the SDC measures
# when it is read. Read before the parasitics, it moved the PCS outputs'
# required hold time at FF by 38 ps, so it is read again with them.
read_sdc $project_dir/constraints/${design}_func.sdc
unset_case_analysis [get_ports scan_en]
if {[llength [info procs apply_hold_margins]]} {
  apply_hold_margins
}
report_worst_slack -max
report_worst_slack -min

# A margin of 5 ps covers the step from this extraction to sign-off's. A
# level may ask for more.
if {![info exists eco_hold_margin]} {
  set eco_hold_margin 5
}
if {![info exists hold_buffer_percent]} {
  set hold_buffer_percent 20
}
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
remove_fillers
global_route -start_incremental

if {[info exists balance_trim_clocks]} {
  source $project_dir/flow/scripts/balance_trims.tcl

  # The port budgets' reference register moves with the trims, so the SDC
  # is read again.
  read_sdc $project_dir/constraints/${design}_func.sdc
  unset_case_analysis [get_ports scan_en]
  apply_hold_margins
  report_worst_slack -min
}

# slew on the extracted wires
# A level may repair slew here as well. At the top one leaf of the scan
# enable read 342 ps at SS once extracted, against the 320 ps limit, where
# the global-route estimate had kept it inside.
if {[info exists eco_repair_slew] && $eco_repair_slew} {
  repair_design -slew_margin $slew_margin
}

# Where a level frees delay cells for hold repair, only hold repair gets them.
if {[info exists hold_delay_cells]} {
  unset_dont_use $hold_delay_cells
}
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $hold_buffer_percent
if {[info exists hold_delay_cells]} {
  set_dont_use $hold_delay_cells
}

# legalize the new and resized cells alone
# A cell that changed only its Vt keeps its outline and pins, so it stays
# in place and its wires stand.
set added {}
set swapped {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $before $name]} {
    lappend added $inst
    continue
  }
  set old [dict get $before $name]
  if {[regsub {_S?L$} $old {}] ne [regsub {_S?L$} $master {}]} {
    lappend added $inst
    continue
  }
  if {$old ne $master} {
    lappend swapped $inst
  }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

set masters [dict create]
foreach inst [concat $added $swapped] {
  dict incr masters [[$inst getMaster] getName]
}
puts "hold ECO: new and resized cells by master: $masters"
if {[llength $added] + [llength $swapped] == 0} {
  puts "hold ECO: no buffers, the routed database stands"
  write_db $::env(STAGE_OUTPUT)
  exit
}

# nets that gained a buffer lose their wires and are routed again
set touched {}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "hold ECO: [llength $added] buffers, [dict size $touched] nets routed again"
global_route -end_incremental

filler_placement $fill_cells
global_connect
detailed_route -via_in_pin_bottom_layer M1 -via_in_pin_top_layer M2 \
  -output_drc $build_dir/reports/eco_route_drc.rpt -verbose 1
puts "detailed route: [drt::detailed_route_num_drvs] violations"
if {![design_is_routed]} {
  error "the design has unrouted nets"
}
write_db $::env(STAGE_OUTPUT)

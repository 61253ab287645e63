set corners {SS FF}
source $::env(PROJECT_DIR)/flow/scripts/load.tcl
source $platform_dir/setRC.tcl
set block [ord::get_db_block]

# constraints with the built tree
set ::clock_tree_built 1
sta::redirect_string_begin
read_sdc $project_dir/constraints/${design}_func.sdc
set sdc_messages [sta::redirect_string_end]
puts -nonewline $sdc_messages
if {[regexp {not found|no valid objects} $sdc_messages]} {
  error "the SDC names objects that the design does not have"
}
unset_case_analysis [get_ports scan_en]
if {[llength [info procs apply_hold_margins]]} {
  apply_hold_margins
}
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells

# A level may allow hold repair more than the usual 20% of its cells.
if {![info exists hold_buffer_percent]} {
  set hold_buffer_percent 20
}

# routing resources
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_layer-$max_clock_layer
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_wire_rc -clock -layer M5

file mkdir $build_dir/reports
global_route -congestion_iterations 50 -verbose \
  -congestion_report_file $build_dir/reports/congestion.rpt

# repair with global-route parasitics
# Wires are known now, so slew and both timing sides are repaired once more
# and the changed nets are routed again.
estimate_parasitics -global_routing
# The top's port budgets count from the mean clock arrival, which its SDC
# measures when it is read, so it is read again with the wires estimated.
if {[llength [info procs apply_hold_margins]]} {
  read_sdc $project_dir/constraints/${design}_func.sdc
  unset_case_analysis [get_ports scan_en]
  apply_hold_margins
}
report_worst_slack -max
report_worst_slack -min
global_route -start_incremental
repair_design -slew_margin $slew_margin
repair_timing -setup -skip_pin_swap

# Where a level frees delay cells for hold repair, only hold repair gets them.
if {[info exists hold_delay_cells]} {
  unset_dont_use $hold_delay_cells
}
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
if {[info exists hold_delay_cells]} {
  set_dont_use $hold_delay_cells
}

detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_incremental.rpt

estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew}
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $::env(STAGE_OUTPUT)

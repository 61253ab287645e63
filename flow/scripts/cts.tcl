set corners {SS FF}
source $::env(PROJECT_DIR)/flow/scripts/load.tcl
source $platform_dir/setRC.tcl
set block [ord::get_db_block]

proc read_constraints {} {
  global project_dir design
  sta::redirect_string_begin
  read_sdc $project_dir/constraints/${design}_func.sdc
  set messages [sta::redirect_string_end]
  puts -nonewline $messages
  if {[regexp {not found|no valid objects} $messages]} {
    error "the SDC names objects that the design does not have"
  }
  unset_case_analysis [get_ports scan_en]
}

read_constraints
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_layer-$max_clock_layer

# clock wires
# The tree is routed on M4 and M5, whose resistance is about a third of the
# platform's mixed estimate for clock nets.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# tree
# One tree a clock, from the port, with sink clusters of nearby flops.
# Buffers are LVT, the flavour of the flops.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter -balance_levels
set_propagated_clock [all_clocks]
detailed_placement

# constraints with the built tree
# The port budgets count from the mean clock arrival at the registers, which
# is known only now, so the SDC is read again before repair.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_clock_latency -clock clk
report_clock_skew

# repair at both corners
# Setup is judged at the slow corner and hold at the fast one. The hold
# margin covers the difference between placement estimates and extraction.
repair_design -slew_margin $slew_margin
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 20
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew}
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_clock_min_period

set cells 0
set slvt 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    continue
  }
  incr cells
  if {[string match *_SL [[$inst getMaster] getName]]} {
    incr slvt
  }
}
puts [format "clock tree: %d cells, %d SLVT (%.1f%%)" $cells $slvt [expr {100.0 * $slvt / $cells}]]

write_db $::env(STAGE_OUTPUT)

set corners {SS FF}
source $::env(PROJECT_DIR)/flow/scripts/load.tcl
set block [ord::get_db_block]
set output [file rootname $::env(STAGE_OUTPUT)]

# Vt recovery
# The swaps chosen by the recovery stage keep every footprint and pin, so the
# routing stays as it is.
set swaps [open $build_dir/7_3_vt_recovery.txt]
set swapped 0
while {[gets $swaps line] >= 0} {
  lassign $line name master_name
  set inst [$block findInst $name]
  set master [[ord::get_db] findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "Vt recovery names $name or $master_name, which the database does not have"
  }
  $inst swapMaster $master
  incr swapped
}
close $swaps
puts "Vt recovery: $swapped cells returned to LVT"

global_connect
check_placement -verbose

# database, DEF and netlist
# They are written before extraction, which drops the router's patches.
write_db $output.odb.tmp
write_def $output.def
write_verilog $output.v
write_verilog -include_pwr_gnd $output.pwr.v

# parasitics
# ASAP7 has one extraction rule set, read for both corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $output.spef
foreach role {slow fast} {
  read_spef -corner $role $output.spef
}

# final timing, both corners
set ::clock_tree_built 1
read_sdc $project_dir/constraints/${design}_func.sdc
set_propagated_clock [all_clocks]
report_parasitic_annotation
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew}
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_clock_skew
report_check_types -max_slew -max_capacitance -max_fanout -violators

file rename -force $output.odb.tmp $output.odb

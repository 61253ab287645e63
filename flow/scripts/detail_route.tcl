source $::env(PROJECT_DIR)/flow/scripts/load.tcl
set_thread_count 8
file mkdir $build_dir/reports
set block [ord::get_db_block]

set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_layer-$max_clock_layer

# fill
# Decap and filler cells go in before routing, so the router sees them and
# no wire has to move for them later.
filler_placement $fill_cells
global_connect
check_placement -verbose

# pin access
# The standard cells' pins are on M1, so vias into them go no higher than
# M2. Grid vias that the router cannot keep clear are repaired on M2.
set route_arguments [list -via_in_pin_bottom_layer M1 \
  -via_in_pin_top_layer M2 -output_drc $build_dir/reports/route_drc.rpt \
  -drc_report_iter_step 5 -verbose 1]
detailed_route {*}$route_arguments

# antennas
# ASAP7's technology LEF has no antenna rules, so the check stands only to
# stop the run if a later kit release adds them.
if {[check_antennas -report_file $build_dir/reports/antenna.rpt]} {
  error "antenna faults after detailed routing, see reports/antenna.rpt"
}

puts "detailed route: [drt::detailed_route_num_drvs] violations"
if {![design_is_routed]} {
  error "the design has unrouted nets"
}
write_db $::env(STAGE_OUTPUT)

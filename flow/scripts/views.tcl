# abstract views of the placed block, one corner a session
# With several corners loaded, every view would get the slow clock-to-output.
set corner $::env(VIEW_CORNER)
source $::env(PROJECT_DIR)/flow/scripts/load.tcl
set abstract_views 1
read_sdc $project_dir/constraints/${design}_func.sdc
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_layer-$max_clock_layer
estimate_parasitics -placement

set views $build_dir/views
file mkdir $views
set role [dict get {SS slow TT typical FF fast} $corner]
write_timing_model -library_name ${design}_$role -cell_name $design $views/${design}_$role.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}

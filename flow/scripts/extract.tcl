source $::env(PROJECT_DIR)/flow/scripts/load.tcl

# ASAP7 has one extraction rule set, read for both corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(SPEF_OUTPUT)

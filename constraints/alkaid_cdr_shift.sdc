# clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# test inputs
# Shift holds scan_en and test_mode at 1: every scan flop takes SI, the clock
# gates are open and the reset synchronizers pass their input straight through.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# drivers and loads
# The drivers are RVT cells. The database step after synthesis reads no RVT
# Liberty, so there they are left out; every later stage and sign-off has it.
if {[llength [get_lib_cells -quiet */BUFx2_ASAP7_75t_R]]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk ring_clk}]
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
}
set_load 4 [all_outputs]

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM has only a typical view, so its own delays carry 10%.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x64]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

# core ports
# The tester drives and samples every core port within 40% of the shift
# period.
set_input_delay {*}$core_clock -max 4000 [get_ports {adc_data* scan_in[0] scan_in[1] scan_in[2]}]
set_input_delay {*}$core_clock -min 0 [get_ports {adc_data* scan_in[0] scan_in[1] scan_in[2]}]
set_output_delay {*}$core_clock -max 4000 [get_ports {pcs_data* pcs_valid* scan_out[0] scan_out[1] scan_out[2]}]
set_output_delay {*}$core_clock -min 0 [get_ports {pcs_data* pcs_valid* scan_out[0] scan_out[1] scan_out[2]}]

# ring ports
set_input_delay {*}$ring_clock -max 5000 [get_ports {ring_in_* scan_in[3]}]
set_input_delay {*}$ring_clock -min 0 [get_ports {ring_in_* scan_in[3]}]
set_output_delay {*}$ring_clock -max 5000 [get_ports {ring_out_* scan_out[3]}]
set_output_delay {*}$ring_clock -min 0 [get_ports {ring_out_* scan_out[3]}]

# resets
# test_mode passes both resets straight through the synchronizers, so in
# shift they reach the registers' reset logic directly. They are static
# while the chains shift, so each keeps a bound of one shift period and no
# hold check.
set_input_delay {*}$core_clock 0 [get_ports rst_n]
set_input_delay {*}$ring_clock 0 [get_ports ring_rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# clock crossings
# No chain mixes the clocks, so a crossing carries no shift data. The
# functional crossings keep the bound and the missing hold check of the
# functional mode.
set ring_to_core [get_cells {lanes*.node/command_request* lanes*.node/command_read* lanes*.node/command_data*}]
set_max_delay 941 -ignore_clock_latency -from $ring_to_core -to [get_clocks clk]
set_false_path -hold -from $ring_to_core -to [get_clocks clk]
set core_to_ring [get_cells {lanes*.capture/command_acknowledge* lanes*.capture/capture_busy* lanes*.capture/capture_done* lanes*.capture/read_result* core_reset_sync/stage2*}]
set_max_delay 941 -ignore_clock_latency -from $core_to_ring -to [get_clocks ring_clk]
set_false_path -hold -from $core_to_ring -to [get_clocks ring_clk]

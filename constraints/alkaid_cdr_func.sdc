# clocks
create_clock -name clk -period 941 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# test inputs
# scan_en and test_mode are 0 in functional operation, which keeps both reset
# synchronizers in the reset path. The flow lifts the case analysis on
# scan_en, so that shift paths get hold repair.
set_case_analysis 0 [get_ports {scan_en test_mode}]

# drivers and loads
# The drivers are RVT cells. The database step after synthesis reads no RVT
# Liberty, so there they are left out; every later stage and sign-off has it.
# The abstract views are written without them, because write_timing_model
# would count the clock port's driver into every arc.
if {[llength [get_lib_cells -quiet */BUFx2_ASAP7_75t_R]] && ![info exists ::abstract_views]} {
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

# ADC words from the AFE
set_input_delay {*}$core_clock -max 376 [get_ports adc_data*]
set_input_delay {*}$core_clock -min 0 [get_ports adc_data*]

# PCS output
set_output_delay {*}$core_clock -max 424 [get_ports {pcs_data* pcs_valid*}]
set_output_delay {*}$core_clock -min 0 [get_ports {pcs_data* pcs_valid*}]

# configuration ring
set_input_delay {*}$ring_clock -max 5000 [get_ports ring_in_*]
set_input_delay {*}$ring_clock -min 0 [get_ports ring_in_*]
set_output_delay {*}$ring_clock -max 5000 [get_ports ring_out_*]
set_output_delay {*}$ring_clock -min 0 [get_ports ring_out_*]

# scan chains, 0 to 2 on clk and 3 on ring_clk
set_input_delay {*}$core_clock -max 376 [get_ports {scan_in[0] scan_in[1] scan_in[2]}]
set_input_delay {*}$core_clock -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2]}]
set_output_delay {*}$core_clock -max 424 [get_ports {scan_out[0] scan_out[1] scan_out[2]}]
set_output_delay {*}$core_clock -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2]}]
set_input_delay {*}$ring_clock -max 5000 [get_ports {scan_in[3]}]
set_input_delay {*}$ring_clock -min 0 [get_ports {scan_in[3]}]
set_output_delay {*}$ring_clock -max 5000 [get_ports {scan_out[3]}]
set_output_delay {*}$ring_clock -min 0 [get_ports {scan_out[3]}]

# scan enable in the flow
# Once the flow frees scan_en, it reaches registers of both clocks from the
# middle of the south edge. It is static in every mode, so it gets two core
# periods in place of a port budget, and no hold check.
if {![info exists ::env(SIGNOFF_MODE)]} {
  set_input_delay {*}$core_clock 0 [get_ports scan_en]
  set_max_delay 1882 -ignore_clock_latency -from [get_ports scan_en]
  set_false_path -hold -from [get_ports scan_en]
}

# resets
# Both resets are asserted asynchronously and released through the
# synchronizers of each level, so each keeps a bound to its own synchronizer
# and the tiles' reset pins, and no hold check. rst_n is bounded to one core
# period. ring_rst_n is bounded to half a ring period, as the ring ports are,
# because it crosses the whole die to tile 7 and its arrival spread then
# stays far inside its minimum length of four ring periods. The tile's view
# times its reset pins against its clocks, so each reset starts on its own
# clock.
set_input_delay {*}$core_clock 0 [get_ports rst_n]
set_input_delay {*}$ring_clock 0 [get_ports ring_rst_n]
set_max_delay 941 -ignore_clock_latency -from [get_ports rst_n] \
  -to [concat [get_cells {core_reset_sync/stage*}] [get_pins {lanes*.tile/rst_n}]]
set_max_delay 5000 -ignore_clock_latency -from [get_ports ring_rst_n] \
  -to [concat [get_cells {ring_reset_sync/stage*}] [get_pins {lanes*.tile/ring_rst_n}]]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# ring to core
# A capture command is held in the ring's transfer register and read in the
# core only after its request has passed the two-stage synchronizer, so the
# crossing keeps a bound of one core period and no hold check.
set ring_to_core [get_cells {lanes*.node/command_request* lanes*.node/command_read* lanes*.node/command_data*}]
set_max_delay 941 -ignore_clock_latency -from $ring_to_core -to [get_clocks clk]
set_false_path -hold -from $ring_to_core -to [get_clocks clk]

# core to ring
# Status bits and the core reset pass two-stage synchronizers, and the read
# result is held until its synchronized acknowledge has set READY, so these
# crossings keep a bound of one core period and no hold check.
set core_to_ring [get_cells {lanes*.capture/command_acknowledge* lanes*.capture/capture_busy* lanes*.capture/capture_done* lanes*.capture/read_result* core_reset_sync/stage2*}]
set_max_delay 941 -ignore_clock_latency -from $core_to_ring -to [get_clocks ring_clk]
set_false_path -hold -from $core_to_ring -to [get_clocks ring_clk]

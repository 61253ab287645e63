source /opt/signoff/sdc.tcl

# clocks
create_clock -name clk -period 941 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# test inputs
# scan_en and test_mode are 0 in functional operation. The implementation flow
# lifts the case analysis on scan_en, so that shift paths get hold repair.
set_case_analysis 0 [get_ports scan_en]
# test_mode only bypasses the reset synchronizers, and is 0 here
set_case_analysis 0 [get_ports test_mode]

# drivers and loads
# The abstract views are written from this file without drivers, because
# write_timing_model would count the clock port's driver into every arc.
if {![info exists ::abstract_views]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {clk ring_clk}]
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
}
set_load 4 [all_outputs]

# core ports
# The top's ADC input register drives adc_data, and its packer takes
# sym_data and sym_count. Both sit in the top's strips next to the tile edge,
# and take 60% of the period outside the tile.
set core [at_mean_arrival clk]
set_input_delay {*}$core -max 565 [get_ports {adc_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {adc_data[*]}]
set_output_delay {*}$core -max 565 [get_ports {sym_data[*] sym_count[*]}]
set_output_delay {*}$core -min 0 [get_ports {sym_data[*] sym_count[*]}]

# ring ports
set ring [at_mean_arrival ring_clk]
set_input_delay {*}$ring -max 5000 [get_ports {ring_in_*}]
set_input_delay {*}$ring -min 0 [get_ports {ring_in_*}]
set_output_delay {*}$ring -max 5000 [get_ports {ring_out_*}]
set_output_delay {*}$ring -min 0 [get_ports {ring_out_*}]

# test ports
# scan_en and test_mode change only between shift and capture, with cycles
# to spare, so they take no share of the period. Chains 0 to 2 shift on clk
# and chain 3 on ring_clk.
set_input_delay {*}$core -max 0 [get_ports {scan_en test_mode}]
set_input_delay {*}$core -min 0 [get_ports {scan_en test_mode}]
set_input_delay {*}$core -max 470 [get_ports {scan_in[0] scan_in[1] scan_in[2]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2]}]
set_output_delay {*}$core -max 470 [get_ports {scan_out[0] scan_out[1] scan_out[2]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2]}]
set_input_delay {*}$ring -max 5000 [get_ports {scan_in[3]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[3]}]
set_output_delay {*}$ring -max 5000 [get_ports {scan_out[3]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[3]}]

# asynchronous resets
# rst_n and ring_rst_n are asserted asynchronously and released through the
# reset synchronizers, so their paths get a bound and no hold check. rst_n is
# bounded to one core period and ring_rst_n to half a ring period, as at the
# top, which keeps the arrival spread far inside each reset's minimum length.
set_max_delay -ignore_clock_latency 941 -from [get_ports rst_n]
set_max_delay -ignore_clock_latency 5000 -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# ring to core
# The transfer register is held until the acknowledge returns and the request
# passes a two-stage synchronizer, so one core period bounds every path.
set_max_delay -ignore_clock_latency 941 -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# core to ring
# Only synchronized flags cross back, the acknowledge and the status bits.
set_max_delay -ignore_clock_latency 941 -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

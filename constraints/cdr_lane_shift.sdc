source /opt/signoff/sdc.tcl

# clocks
# Both clock ports run at 100 MHz while the chains shift.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# test inputs
# scan_en is held at 1 for the whole shift
set_case_analysis 1 [get_ports scan_en]
# test_mode is held at 1, so the reset synchronizers pass their inputs through
set_case_analysis 1 [get_ports test_mode]

# drivers and loads
if {![info exists ::abstract_views]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {clk ring_clk}]
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
}
set_load 4 [all_outputs]

# core ports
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
# Chains 0 to 2 shift on clk and chain 3 on ring_clk, with half the shift
# period outside the tile.
set_input_delay {*}$core -max 5000 [get_ports {scan_en test_mode}]
set_input_delay {*}$core -min 0 [get_ports {scan_en test_mode}]
set_input_delay {*}$core -max 5000 [get_ports {scan_in[0] scan_in[1] scan_in[2]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2]}]
set_output_delay {*}$core -max 5000 [get_ports {scan_out[0] scan_out[1] scan_out[2]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2]}]
set_input_delay {*}$ring -max 5000 [get_ports {scan_in[3]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[3]}]
set_output_delay {*}$ring -max 5000 [get_ports {scan_out[3]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[3]}]

# asynchronous resets
# In test mode the resets pass the synchronizers straight through. They are
# still bounded and get no hold check, as in functional operation.
set_max_delay -ignore_clock_latency 10000 -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# ring to core
# The clocks stay unrelated in shift. Chains never cross between them, so
# only the functional crossings remain, bounded to one shift period.
set_max_delay -ignore_clock_latency 10000 -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# core to ring
set_max_delay -ignore_clock_latency 10000 -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

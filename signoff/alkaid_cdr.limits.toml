# alkaid_cdr: the macro, eight cdr_lane tiles, eight capture SRAMs and the top logic

kind = "block"
kit = "asap7"

# planned top-level size is 10,000 cells; the ceiling is twice that
cells = 20000

[limits]
# 3% per rail through the hierarchy: 2% at the top, 1% in the tile
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
corner = "SS"
# each SRAM is taken as 3 mW: its Liberty carries that at SS on the
# workload, so nothing is added to it

# core clock 1.0625 GHz in func; scan shift at 100 MHz on every clock
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# ADC words from the AFE
[[timing.port]]
name = ["adc_data*"]
modes = ["func"]
input_ns = [0.0, 0.376]

# PCS output
[[timing.port]]
name = ["pcs_data*", "pcs_valid*"]
modes = ["func"]
output_ns = [0.0, 0.424]

# configuration ring
[[timing.port]]
name = ["ring_in_*"]
modes = ["func"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = ["ring_out_*"]
modes = ["func"]
output_ns = [0.0, 5.0]

# drivers and loads outside the macro
[[timing.port]]
name = ["clk", "ring_clk"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# 136 Gb/s per macro at 1.0625 GHz; at most 1,000 ppm of symbols are dropped
[[goal]]
figure = "macro_throughput_gbps"
value = "bench_pcs_bits * 1.0625 / bench_pcs_cycles"
min = 135.8

# outline at RTL freeze: eight 58% tiles in one row, channels of at most 10 um, 7:1
[[goal]]
figure = "die_area_um2"
max = 141300

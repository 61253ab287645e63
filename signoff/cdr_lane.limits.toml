# cdr_lane: one lane tile, hardened once and placed eight times

kind = "block"
kit = "asap7"

# planned size is 26,000 cells; the ceiling is twice that
cells = 52000

[limits]
# 3% per rail through the hierarchy: 1% in the tile, 2% at the top
ir_drop_pct = 1.0

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
corner = "SS"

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

# eight symbols per lane per cycle; at most 1,000 ppm are dropped
[[goal]]
figure = "lane_symbols_per_cycle"
value = "bench_lane_symbols / bench_lane_cycles"
min = 7.99

# outline at RTL freeze: 58% utilization of the routed tile, 113.184 x 77.76 um
[[goal]]
figure = "die_area_um2"
max = 8802

# Read after alkaid_cdr_func.sdc when the top and the tiles are timed as one
# netlist. The tile's own constraints bound the crossings and resets inside
# each tile, and its cells are visible here, so the same bounds are repeated.

# crossings
# Inside a tile, as at the top, only synchronized flags and transfer
# registers held until their acknowledge cross between clk and ring_clk, so
# every crossing keeps a bound of one core period and no hold check.
set_max_delay 941 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay 941 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# resets
# The tile's reset pins are no endpoints in a flat netlist, so the bounds
# reach every register. Each is the sum of the two levels' bounds, the top's
# to the tile pin and the tile's from its pin: two core periods for rst_n
# and one ring period for ring_rst_n.
set_max_delay 1882 -ignore_clock_latency -from [get_ports rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports ring_rst_n]

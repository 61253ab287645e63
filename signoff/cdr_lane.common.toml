# The sign-off and the requirement-8 configurations of the tile both include
# this file, so they judge the same netlists, budgets and waivers. Each keeps
# only its design file, which holds its bench runs, and its power workload.

[files]
synth = "build/cdr_lane/1_synth.v"
odb = "build/cdr_lane/final.odb"
gds = "build/cdr_lane/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cdr_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cdr_lane_shift.sdc"]

# port budgets
# The top's ADC input register and packer sit next to the tile's south and
# north edges and take 60% of the period. The ring takes half its period
# outside, as at the top. Scan ports take half the period in both modes.
[[timing.port]]
name = ["adc_data*"]
input_ns = [0.0, 0.565]

[[timing.port]]
name = ["sym_data*", "sym_count*"]
output_ns = [0.0, 0.565]

[[timing.port]]
name = ["ring_in_*"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = ["ring_out_*"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.47]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.47]

[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 5.0]

# drivers and loads on the top's side
[[timing.port]]
name = ["clk", "ring_clk"]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the power grid, with a NAND2 scan gate on the D of each reset synchronizer's first stage, and the chains are stitched after global placement; scan_out is tied low in the RTL and rewired to the last flop of each chain"

# ring to core
[[crossing]]
scheme = "synchroniser"
from = ["config_registers/transfer_request$*", "ring_reset_sync/stage2$*"]
reason = "transfer request and the ring domain's reset state, each through a two-stage synchronizer on clk"

[[crossing]]
scheme = "qualified"
from = ["config_registers/transfer_config*"]
reason = "transfer register held from the request until the acknowledge returns; the shadow clock gate opens only on the synchronized request"

# core to ring
[[crossing]]
scheme = "synchroniser"
from = ["config_registers/transfer_acknowledge$*", "config_registers/loaded$*", "core_reset_sync/stage2$*"]
reason = "acknowledge, loaded flag and core reset state, each through a two-stage synchronizer on ring_clk"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asserted asynchronously and released through the reset synchronizer of its own domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so the resets reach the registers directly while the chains shift"

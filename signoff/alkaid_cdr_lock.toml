# The top's workload run, which judges requirement 8 with its error-free
# check, on the RTL and both netlists. The rest follows
# signoff/alkaid_cdr.toml. The name must differ from the top's, because a
# pending row under which nothing fails fails the run of its name.
include = "signoff/alkaid_cdr.limits.toml"
design = "designs/alkaid_cdr_lock.json"
patience = 3

# The tile's views come from its own flow. An early run on a stand-in names
# another folder with -D tile_views=...
[vars]
tile_views = "build/cdr_lane/views"

[files]
synth = "build/alkaid_cdr/1_synth.v"
odb = "build/alkaid_cdr/final.odb"
gds = "build/alkaid_cdr/final.gds"

# The tile's power and its levels verdict come from its main run, which
# the requirement-8 run of the same design would otherwise replace.
[[macro]]
name = "cdr_lane"
report = "build/signoff/cdr_lane/report.json"
lef = "$tile_views/cdr_lane.lef"
gds = "$tile_views/cdr_lane.gds"
lib = { slow = "$tile_views/cdr_lane_slow.lib", typical = "$tile_views/cdr_lane_typical.lib", fast = "$tile_views/cdr_lane_fast.lib" }

[[macro]]
name = "fakeram_256x64"

[[mode]]
name = "func"
sdc = ["constraints/alkaid_cdr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/alkaid_cdr_shift.sdc"]

# scan ports, which the specification gives no budget: as the ADC and PCS
# ports in functional operation, and within 40% of the shift period in shift
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.376]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.424]

# The resets start on their own clock only for the tile's view, and are
# bounded by set_max_delay.
[[timing.port]]
name = ["rst_n", "ring_rst_n"]
input_ns = [0.0, 0.0]

[[timing.port]]
name = ["adc_data*", "scan_in*", "ring_in_*"]
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["pcs_data*", "pcs_valid*", "scan_out*", "ring_out_*"]
modes = ["shift"]
output_ns = [0.0, 4.0]

# The SoC's bumps lie over the macro as 16 um pads, VDD and VSS columns
# taking turns every 25 um from x = 12.5 um, in rows at y = 21, 71 and 121 um,
# so each rail's bumps are 50 um apart both ways. Each pad feeds the two M9
# straps of its net 5 um either side of its centre. The derivation of the
# pitch is in flow/alkaid_cdr.tcl. The points below are printed by
# flow/scripts/top_bumps.tcl for the 994.896 x 142.02 um die.
[power]
workload = "test=workload"
sources.VDD = [
  ["M9", 7.5, 21.0], ["M9", 17.5, 21.0], ["M9", 7.5, 71.0], ["M9", 17.5, 71.0], ["M9", 7.5, 121.0], ["M9", 17.5, 121.0],
  ["M9", 57.5, 21.0], ["M9", 67.5, 21.0], ["M9", 57.5, 71.0], ["M9", 67.5, 71.0], ["M9", 57.5, 121.0], ["M9", 67.5, 121.0],
  ["M9", 107.5, 21.0], ["M9", 117.5, 21.0], ["M9", 107.5, 71.0], ["M9", 117.5, 71.0], ["M9", 107.5, 121.0], ["M9", 117.5, 121.0],
  ["M9", 157.5, 21.0], ["M9", 167.5, 21.0], ["M9", 157.5, 71.0], ["M9", 167.5, 71.0], ["M9", 157.5, 121.0], ["M9", 167.5, 121.0],
  ["M9", 207.5, 21.0], ["M9", 217.5, 21.0], ["M9", 207.5, 71.0], ["M9", 217.5, 71.0], ["M9", 207.5, 121.0], ["M9", 217.5, 121.0],
  ["M9", 257.5, 21.0], ["M9", 267.5, 21.0], ["M9", 257.5, 71.0], ["M9", 267.5, 71.0], ["M9", 257.5, 121.0], ["M9", 267.5, 121.0],
  ["M9", 307.5, 21.0], ["M9", 317.5, 21.0], ["M9", 307.5, 71.0], ["M9", 317.5, 71.0], ["M9", 307.5, 121.0], ["M9", 317.5, 121.0],
  ["M9", 357.5, 21.0], ["M9", 367.5, 21.0], ["M9", 357.5, 71.0], ["M9", 367.5, 71.0], ["M9", 357.5, 121.0], ["M9", 367.5, 121.0],
  ["M9", 407.5, 21.0], ["M9", 417.5, 21.0], ["M9", 407.5, 71.0], ["M9", 417.5, 71.0], ["M9", 407.5, 121.0], ["M9", 417.5, 121.0],
  ["M9", 457.5, 21.0], ["M9", 467.5, 21.0], ["M9", 457.5, 71.0], ["M9", 467.5, 71.0], ["M9", 457.5, 121.0], ["M9", 467.5, 121.0],
  ["M9", 507.5, 21.0], ["M9", 517.5, 21.0], ["M9", 507.5, 71.0], ["M9", 517.5, 71.0], ["M9", 507.5, 121.0], ["M9", 517.5, 121.0],
  ["M9", 557.5, 21.0], ["M9", 567.5, 21.0], ["M9", 557.5, 71.0], ["M9", 567.5, 71.0], ["M9", 557.5, 121.0], ["M9", 567.5, 121.0],
  ["M9", 607.5, 21.0], ["M9", 617.5, 21.0], ["M9", 607.5, 71.0], ["M9", 617.5, 71.0], ["M9", 607.5, 121.0], ["M9", 617.5, 121.0],
  ["M9", 657.5, 21.0], ["M9", 667.5, 21.0], ["M9", 657.5, 71.0], ["M9", 667.5, 71.0], ["M9", 657.5, 121.0], ["M9", 667.5, 121.0],
  ["M9", 707.5, 21.0], ["M9", 717.5, 21.0], ["M9", 707.5, 71.0], ["M9", 717.5, 71.0], ["M9", 707.5, 121.0], ["M9", 717.5, 121.0],
  ["M9", 757.5, 21.0], ["M9", 767.5, 21.0], ["M9", 757.5, 71.0], ["M9", 767.5, 71.0], ["M9", 757.5, 121.0], ["M9", 767.5, 121.0],
  ["M9", 807.5, 21.0], ["M9", 817.5, 21.0], ["M9", 807.5, 71.0], ["M9", 817.5, 71.0], ["M9", 807.5, 121.0], ["M9", 817.5, 121.0],
  ["M9", 857.5, 21.0], ["M9", 867.5, 21.0], ["M9", 857.5, 71.0], ["M9", 867.5, 71.0], ["M9", 857.5, 121.0], ["M9", 867.5, 121.0],
  ["M9", 907.5, 21.0], ["M9", 917.5, 21.0], ["M9", 907.5, 71.0], ["M9", 917.5, 71.0], ["M9", 907.5, 121.0], ["M9", 917.5, 121.0],
  ["M9", 957.5, 21.0], ["M9", 967.5, 21.0], ["M9", 957.5, 71.0], ["M9", 967.5, 71.0], ["M9", 957.5, 121.0], ["M9", 967.5, 121.0],
]
sources.VSS = [
  ["M9", 32.5, 21.0], ["M9", 42.5, 21.0], ["M9", 32.5, 71.0], ["M9", 42.5, 71.0], ["M9", 32.5, 121.0], ["M9", 42.5, 121.0],
  ["M9", 82.5, 21.0], ["M9", 92.5, 21.0], ["M9", 82.5, 71.0], ["M9", 92.5, 71.0], ["M9", 82.5, 121.0], ["M9", 92.5, 121.0],
  ["M9", 132.5, 21.0], ["M9", 142.5, 21.0], ["M9", 132.5, 71.0], ["M9", 142.5, 71.0], ["M9", 132.5, 121.0], ["M9", 142.5, 121.0],
  ["M9", 182.5, 21.0], ["M9", 192.5, 21.0], ["M9", 182.5, 71.0], ["M9", 192.5, 71.0], ["M9", 182.5, 121.0], ["M9", 192.5, 121.0],
  ["M9", 232.5, 21.0], ["M9", 242.5, 21.0], ["M9", 232.5, 71.0], ["M9", 242.5, 71.0], ["M9", 232.5, 121.0], ["M9", 242.5, 121.0],
  ["M9", 282.5, 21.0], ["M9", 292.5, 21.0], ["M9", 282.5, 71.0], ["M9", 292.5, 71.0], ["M9", 282.5, 121.0], ["M9", 292.5, 121.0],
  ["M9", 332.5, 21.0], ["M9", 342.5, 21.0], ["M9", 332.5, 71.0], ["M9", 342.5, 71.0], ["M9", 332.5, 121.0], ["M9", 342.5, 121.0],
  ["M9", 382.5, 21.0], ["M9", 392.5, 21.0], ["M9", 382.5, 71.0], ["M9", 392.5, 71.0], ["M9", 382.5, 121.0], ["M9", 392.5, 121.0],
  ["M9", 432.5, 21.0], ["M9", 442.5, 21.0], ["M9", 432.5, 71.0], ["M9", 442.5, 71.0], ["M9", 432.5, 121.0], ["M9", 442.5, 121.0],
  ["M9", 482.5, 21.0], ["M9", 492.5, 21.0], ["M9", 482.5, 71.0], ["M9", 492.5, 71.0], ["M9", 482.5, 121.0], ["M9", 492.5, 121.0],
  ["M9", 532.5, 21.0], ["M9", 542.5, 21.0], ["M9", 532.5, 71.0], ["M9", 542.5, 71.0], ["M9", 532.5, 121.0], ["M9", 542.5, 121.0],
  ["M9", 582.5, 21.0], ["M9", 592.5, 21.0], ["M9", 582.5, 71.0], ["M9", 592.5, 71.0], ["M9", 582.5, 121.0], ["M9", 592.5, 121.0],
  ["M9", 632.5, 21.0], ["M9", 642.5, 21.0], ["M9", 632.5, 71.0], ["M9", 642.5, 71.0], ["M9", 632.5, 121.0], ["M9", 642.5, 121.0],
  ["M9", 682.5, 21.0], ["M9", 692.5, 21.0], ["M9", 682.5, 71.0], ["M9", 692.5, 71.0], ["M9", 682.5, 121.0], ["M9", 692.5, 121.0],
  ["M9", 732.5, 21.0], ["M9", 742.5, 21.0], ["M9", 732.5, 71.0], ["M9", 742.5, 71.0], ["M9", 732.5, 121.0], ["M9", 742.5, 121.0],
  ["M9", 782.5, 21.0], ["M9", 792.5, 21.0], ["M9", 782.5, 71.0], ["M9", 792.5, 71.0], ["M9", 782.5, 121.0], ["M9", 792.5, 121.0],
  ["M9", 832.5, 21.0], ["M9", 842.5, 21.0], ["M9", 832.5, 71.0], ["M9", 842.5, 71.0], ["M9", 832.5, 121.0], ["M9", 842.5, 121.0],
  ["M9", 882.5, 21.0], ["M9", 892.5, 21.0], ["M9", 882.5, 71.0], ["M9", 892.5, 71.0], ["M9", 882.5, 121.0], ["M9", 892.5, 121.0],
  ["M9", 932.5, 21.0], ["M9", 942.5, 21.0], ["M9", 932.5, 71.0], ["M9", 942.5, 71.0], ["M9", 932.5, 121.0], ["M9", 942.5, 121.0],
]

# The top's flops become scan flops after synthesis and are stitched into the
# chains ahead of each tile, so the scan ports and tile scan inputs are rewired.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and their chains are added in the layout flow"

# resets
# The raw resets also reach the tiles, which synchronize them inside, as
# their own sign-off checks.
[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
to = ["lanes*.tile*"]
modes = ["func"]
reason = "each tile releases both resets through its own two-stage synchronizers"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asserted asynchronously and released through the two-stage reset synchronizer of each level"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "test_mode passes both resets straight through the synchronizers in shift"

# handshake between the ring and the core
[[crossing]]
scheme = "synchroniser"
from = ["lanes*.node/command_request*", "lanes*.capture/command_acknowledge*", "lanes*.capture/capture_busy*", "lanes*.capture/capture_done*", "core_reset_sync/stage2*"]
reason = "capture request, its acknowledge, capture status and the synchronized core reset, each into a sync_cell"

[[crossing]]
scheme = "qualified"
from = ["lanes*.node/command_read*", "lanes*.node/command_data*"]
reason = "the transfer register holds the command until the acknowledge returns; the core loads it through command_gate, enabled by the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["lanes*.capture/read_result*"]
reason = "the read result is held until the synchronized acknowledge has set READY, which selects it onto the ring"

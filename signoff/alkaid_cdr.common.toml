# The sign-off and the requirement-8 configurations of the top both include
# this file, so they judge the same netlists, budgets, bump points and
# waivers. Each keeps only its design file, which holds its bench runs, and
# its power workload.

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
# taking turns every 25 um, 40 columns centred on the die from x = 9.948 um
# (VDD outermost at the west end, VSS at the east end), in rows at y = 21,
# 46, 71, 96 and 121 um, so each rail's bumps are 50 um apart along the
# macro and 25 um across it. Each pad feeds the two M9 straps of its net
# 5 um either side of its centre. The derivation of the pitch is in
# flow/alkaid_cdr.tcl. The points below are written by
# flow/scripts/top_bumps.tcl for the 994.896 x 142.02 um die.
[power]
sources.VDD = [
  ["M9", 4.948, 21.0], ["M9", 14.948, 21.0], ["M9", 4.948, 46.0], ["M9", 14.948, 46.0], ["M9", 4.948, 71.0], ["M9", 14.948, 71.0],
  ["M9", 4.948, 96.0], ["M9", 14.948, 96.0], ["M9", 4.948, 121.0], ["M9", 14.948, 121.0], ["M9", 54.948, 21.0], ["M9", 64.948, 21.0],
  ["M9", 54.948, 46.0], ["M9", 64.948, 46.0], ["M9", 54.948, 71.0], ["M9", 64.948, 71.0], ["M9", 54.948, 96.0], ["M9", 64.948, 96.0],
  ["M9", 54.948, 121.0], ["M9", 64.948, 121.0], ["M9", 104.948, 21.0], ["M9", 114.948, 21.0], ["M9", 104.948, 46.0], ["M9", 114.948, 46.0],
  ["M9", 104.948, 71.0], ["M9", 114.948, 71.0], ["M9", 104.948, 96.0], ["M9", 114.948, 96.0], ["M9", 104.948, 121.0], ["M9", 114.948, 121.0],
  ["M9", 154.948, 21.0], ["M9", 164.948, 21.0], ["M9", 154.948, 46.0], ["M9", 164.948, 46.0], ["M9", 154.948, 71.0], ["M9", 164.948, 71.0],
  ["M9", 154.948, 96.0], ["M9", 164.948, 96.0], ["M9", 154.948, 121.0], ["M9", 164.948, 121.0], ["M9", 204.948, 21.0], ["M9", 214.948, 21.0],
  ["M9", 204.948, 46.0], ["M9", 214.948, 46.0], ["M9", 204.948, 71.0], ["M9", 214.948, 71.0], ["M9", 204.948, 96.0], ["M9", 214.948, 96.0],
  ["M9", 204.948, 121.0], ["M9", 214.948, 121.0], ["M9", 254.948, 21.0], ["M9", 264.948, 21.0], ["M9", 254.948, 46.0], ["M9", 264.948, 46.0],
  ["M9", 254.948, 71.0], ["M9", 264.948, 71.0], ["M9", 254.948, 96.0], ["M9", 264.948, 96.0], ["M9", 254.948, 121.0], ["M9", 264.948, 121.0],
  ["M9", 304.948, 21.0], ["M9", 314.948, 21.0], ["M9", 304.948, 46.0], ["M9", 314.948, 46.0], ["M9", 304.948, 71.0], ["M9", 314.948, 71.0],
  ["M9", 304.948, 96.0], ["M9", 314.948, 96.0], ["M9", 304.948, 121.0], ["M9", 314.948, 121.0], ["M9", 354.948, 21.0], ["M9", 364.948, 21.0],
  ["M9", 354.948, 46.0], ["M9", 364.948, 46.0], ["M9", 354.948, 71.0], ["M9", 364.948, 71.0], ["M9", 354.948, 96.0], ["M9", 364.948, 96.0],
  ["M9", 354.948, 121.0], ["M9", 364.948, 121.0], ["M9", 404.948, 21.0], ["M9", 414.948, 21.0], ["M9", 404.948, 46.0], ["M9", 414.948, 46.0],
  ["M9", 404.948, 71.0], ["M9", 414.948, 71.0], ["M9", 404.948, 96.0], ["M9", 414.948, 96.0], ["M9", 404.948, 121.0], ["M9", 414.948, 121.0],
  ["M9", 454.948, 21.0], ["M9", 464.948, 21.0], ["M9", 454.948, 46.0], ["M9", 464.948, 46.0], ["M9", 454.948, 71.0], ["M9", 464.948, 71.0],
  ["M9", 454.948, 96.0], ["M9", 464.948, 96.0], ["M9", 454.948, 121.0], ["M9", 464.948, 121.0], ["M9", 504.948, 21.0], ["M9", 514.948, 21.0],
  ["M9", 504.948, 46.0], ["M9", 514.948, 46.0], ["M9", 504.948, 71.0], ["M9", 514.948, 71.0], ["M9", 504.948, 96.0], ["M9", 514.948, 96.0],
  ["M9", 504.948, 121.0], ["M9", 514.948, 121.0], ["M9", 554.948, 21.0], ["M9", 564.948, 21.0], ["M9", 554.948, 46.0], ["M9", 564.948, 46.0],
  ["M9", 554.948, 71.0], ["M9", 564.948, 71.0], ["M9", 554.948, 96.0], ["M9", 564.948, 96.0], ["M9", 554.948, 121.0], ["M9", 564.948, 121.0],
  ["M9", 604.948, 21.0], ["M9", 614.948, 21.0], ["M9", 604.948, 46.0], ["M9", 614.948, 46.0], ["M9", 604.948, 71.0], ["M9", 614.948, 71.0],
  ["M9", 604.948, 96.0], ["M9", 614.948, 96.0], ["M9", 604.948, 121.0], ["M9", 614.948, 121.0], ["M9", 654.948, 21.0], ["M9", 664.948, 21.0],
  ["M9", 654.948, 46.0], ["M9", 664.948, 46.0], ["M9", 654.948, 71.0], ["M9", 664.948, 71.0], ["M9", 654.948, 96.0], ["M9", 664.948, 96.0],
  ["M9", 654.948, 121.0], ["M9", 664.948, 121.0], ["M9", 704.948, 21.0], ["M9", 714.948, 21.0], ["M9", 704.948, 46.0], ["M9", 714.948, 46.0],
  ["M9", 704.948, 71.0], ["M9", 714.948, 71.0], ["M9", 704.948, 96.0], ["M9", 714.948, 96.0], ["M9", 704.948, 121.0], ["M9", 714.948, 121.0],
  ["M9", 754.948, 21.0], ["M9", 764.948, 21.0], ["M9", 754.948, 46.0], ["M9", 764.948, 46.0], ["M9", 754.948, 71.0], ["M9", 764.948, 71.0],
  ["M9", 754.948, 96.0], ["M9", 764.948, 96.0], ["M9", 754.948, 121.0], ["M9", 764.948, 121.0], ["M9", 804.948, 21.0], ["M9", 814.948, 21.0],
  ["M9", 804.948, 46.0], ["M9", 814.948, 46.0], ["M9", 804.948, 71.0], ["M9", 814.948, 71.0], ["M9", 804.948, 96.0], ["M9", 814.948, 96.0],
  ["M9", 804.948, 121.0], ["M9", 814.948, 121.0], ["M9", 854.948, 21.0], ["M9", 864.948, 21.0], ["M9", 854.948, 46.0], ["M9", 864.948, 46.0],
  ["M9", 854.948, 71.0], ["M9", 864.948, 71.0], ["M9", 854.948, 96.0], ["M9", 864.948, 96.0], ["M9", 854.948, 121.0], ["M9", 864.948, 121.0],
  ["M9", 904.948, 21.0], ["M9", 914.948, 21.0], ["M9", 904.948, 46.0], ["M9", 914.948, 46.0], ["M9", 904.948, 71.0], ["M9", 914.948, 71.0],
  ["M9", 904.948, 96.0], ["M9", 914.948, 96.0], ["M9", 904.948, 121.0], ["M9", 914.948, 121.0], ["M9", 954.948, 21.0], ["M9", 964.948, 21.0],
  ["M9", 954.948, 46.0], ["M9", 964.948, 46.0], ["M9", 954.948, 71.0], ["M9", 964.948, 71.0], ["M9", 954.948, 96.0], ["M9", 964.948, 96.0],
  ["M9", 954.948, 121.0], ["M9", 964.948, 121.0],
]
sources.VSS = [
  ["M9", 29.948, 21.0], ["M9", 39.948, 21.0], ["M9", 29.948, 46.0], ["M9", 39.948, 46.0], ["M9", 29.948, 71.0], ["M9", 39.948, 71.0],
  ["M9", 29.948, 96.0], ["M9", 39.948, 96.0], ["M9", 29.948, 121.0], ["M9", 39.948, 121.0], ["M9", 79.948, 21.0], ["M9", 89.948, 21.0],
  ["M9", 79.948, 46.0], ["M9", 89.948, 46.0], ["M9", 79.948, 71.0], ["M9", 89.948, 71.0], ["M9", 79.948, 96.0], ["M9", 89.948, 96.0],
  ["M9", 79.948, 121.0], ["M9", 89.948, 121.0], ["M9", 129.948, 21.0], ["M9", 139.948, 21.0], ["M9", 129.948, 46.0], ["M9", 139.948, 46.0],
  ["M9", 129.948, 71.0], ["M9", 139.948, 71.0], ["M9", 129.948, 96.0], ["M9", 139.948, 96.0], ["M9", 129.948, 121.0], ["M9", 139.948, 121.0],
  ["M9", 179.948, 21.0], ["M9", 189.948, 21.0], ["M9", 179.948, 46.0], ["M9", 189.948, 46.0], ["M9", 179.948, 71.0], ["M9", 189.948, 71.0],
  ["M9", 179.948, 96.0], ["M9", 189.948, 96.0], ["M9", 179.948, 121.0], ["M9", 189.948, 121.0], ["M9", 229.948, 21.0], ["M9", 239.948, 21.0],
  ["M9", 229.948, 46.0], ["M9", 239.948, 46.0], ["M9", 229.948, 71.0], ["M9", 239.948, 71.0], ["M9", 229.948, 96.0], ["M9", 239.948, 96.0],
  ["M9", 229.948, 121.0], ["M9", 239.948, 121.0], ["M9", 279.948, 21.0], ["M9", 289.948, 21.0], ["M9", 279.948, 46.0], ["M9", 289.948, 46.0],
  ["M9", 279.948, 71.0], ["M9", 289.948, 71.0], ["M9", 279.948, 96.0], ["M9", 289.948, 96.0], ["M9", 279.948, 121.0], ["M9", 289.948, 121.0],
  ["M9", 329.948, 21.0], ["M9", 339.948, 21.0], ["M9", 329.948, 46.0], ["M9", 339.948, 46.0], ["M9", 329.948, 71.0], ["M9", 339.948, 71.0],
  ["M9", 329.948, 96.0], ["M9", 339.948, 96.0], ["M9", 329.948, 121.0], ["M9", 339.948, 121.0], ["M9", 379.948, 21.0], ["M9", 389.948, 21.0],
  ["M9", 379.948, 46.0], ["M9", 389.948, 46.0], ["M9", 379.948, 71.0], ["M9", 389.948, 71.0], ["M9", 379.948, 96.0], ["M9", 389.948, 96.0],
  ["M9", 379.948, 121.0], ["M9", 389.948, 121.0], ["M9", 429.948, 21.0], ["M9", 439.948, 21.0], ["M9", 429.948, 46.0], ["M9", 439.948, 46.0],
  ["M9", 429.948, 71.0], ["M9", 439.948, 71.0], ["M9", 429.948, 96.0], ["M9", 439.948, 96.0], ["M9", 429.948, 121.0], ["M9", 439.948, 121.0],
  ["M9", 479.948, 21.0], ["M9", 489.948, 21.0], ["M9", 479.948, 46.0], ["M9", 489.948, 46.0], ["M9", 479.948, 71.0], ["M9", 489.948, 71.0],
  ["M9", 479.948, 96.0], ["M9", 489.948, 96.0], ["M9", 479.948, 121.0], ["M9", 489.948, 121.0], ["M9", 529.948, 21.0], ["M9", 539.948, 21.0],
  ["M9", 529.948, 46.0], ["M9", 539.948, 46.0], ["M9", 529.948, 71.0], ["M9", 539.948, 71.0], ["M9", 529.948, 96.0], ["M9", 539.948, 96.0],
  ["M9", 529.948, 121.0], ["M9", 539.948, 121.0], ["M9", 579.948, 21.0], ["M9", 589.948, 21.0], ["M9", 579.948, 46.0], ["M9", 589.948, 46.0],
  ["M9", 579.948, 71.0], ["M9", 589.948, 71.0], ["M9", 579.948, 96.0], ["M9", 589.948, 96.0], ["M9", 579.948, 121.0], ["M9", 589.948, 121.0],
  ["M9", 629.948, 21.0], ["M9", 639.948, 21.0], ["M9", 629.948, 46.0], ["M9", 639.948, 46.0], ["M9", 629.948, 71.0], ["M9", 639.948, 71.0],
  ["M9", 629.948, 96.0], ["M9", 639.948, 96.0], ["M9", 629.948, 121.0], ["M9", 639.948, 121.0], ["M9", 679.948, 21.0], ["M9", 689.948, 21.0],
  ["M9", 679.948, 46.0], ["M9", 689.948, 46.0], ["M9", 679.948, 71.0], ["M9", 689.948, 71.0], ["M9", 679.948, 96.0], ["M9", 689.948, 96.0],
  ["M9", 679.948, 121.0], ["M9", 689.948, 121.0], ["M9", 729.948, 21.0], ["M9", 739.948, 21.0], ["M9", 729.948, 46.0], ["M9", 739.948, 46.0],
  ["M9", 729.948, 71.0], ["M9", 739.948, 71.0], ["M9", 729.948, 96.0], ["M9", 739.948, 96.0], ["M9", 729.948, 121.0], ["M9", 739.948, 121.0],
  ["M9", 779.948, 21.0], ["M9", 789.948, 21.0], ["M9", 779.948, 46.0], ["M9", 789.948, 46.0], ["M9", 779.948, 71.0], ["M9", 789.948, 71.0],
  ["M9", 779.948, 96.0], ["M9", 789.948, 96.0], ["M9", 779.948, 121.0], ["M9", 789.948, 121.0], ["M9", 829.948, 21.0], ["M9", 839.948, 21.0],
  ["M9", 829.948, 46.0], ["M9", 839.948, 46.0], ["M9", 829.948, 71.0], ["M9", 839.948, 71.0], ["M9", 829.948, 96.0], ["M9", 839.948, 96.0],
  ["M9", 829.948, 121.0], ["M9", 839.948, 121.0], ["M9", 879.948, 21.0], ["M9", 889.948, 21.0], ["M9", 879.948, 46.0], ["M9", 889.948, 46.0],
  ["M9", 879.948, 71.0], ["M9", 889.948, 71.0], ["M9", 879.948, 96.0], ["M9", 889.948, 96.0], ["M9", 879.948, 121.0], ["M9", 889.948, 121.0],
  ["M9", 929.948, 21.0], ["M9", 939.948, 21.0], ["M9", 929.948, 46.0], ["M9", 939.948, 46.0], ["M9", 929.948, 71.0], ["M9", 939.948, 71.0],
  ["M9", 929.948, 96.0], ["M9", 939.948, 96.0], ["M9", 929.948, 121.0], ["M9", 939.948, 121.0], ["M9", 979.948, 21.0], ["M9", 989.948, 21.0],
  ["M9", 979.948, 46.0], ["M9", 989.948, 46.0], ["M9", 979.948, 71.0], ["M9", 989.948, 71.0], ["M9", 979.948, 96.0], ["M9", 989.948, 96.0],
  ["M9", 979.948, 121.0], ["M9", 989.948, 121.0],
]

# The top's flops become scan flops after the power grid and are stitched
# between tile 7 and the scan_out ports, so the tiles keep the RTL's scan
# links and only scan_out is rewired.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops, a NAND2 scan gate on the D of each reset synchronizer's first stage, and the chains from tile 7's scan_out to the scan_out ports are added in the layout flow"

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

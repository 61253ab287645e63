# Alkaid-CDR

Alkaid-CDR is an eight-lane PAM4 receive DSP with interpolating timing
recovery for 8.5 GBd camera links, hardened in ASAP7 at 1.0625 GHz (941 ps).
Each lane tile (`cdr_lane`) takes words of eight 6-bit samples from a
free-running ADC, interpolates them with a cubic Farrow interpolator whose
phase a Mueller-Muller loop sets, equalizes them with an FFE and a
speculative one-tap DFE, and emits 7 or 8 Gray-coded symbols per cycle. The
top (`alkaid_cdr`) places the tile eight times in one row above the ADC input
registers, the capture control and eight 256 x 64 capture SRAMs, with the
packers and PCS output registers along its north edge and a configuration
ring on its own 100 MHz clock.

![routed top](runs/alkaid_cdr_routed.png)

The design is **not signed off**. Both levels are routed to GDS and have had
a full `signoff run`. The tile's run is OPEN: every check passes except those
that rest on requirement 8 of the customer's requirements, which the
architecture cannot meet (see Open items). The top's full run gave SIGNOFF FAIL. Its misses are hold,
clock slew, port skew and VSS drop, and the project's flat timing misses on
hold and clock insertion, all listed with their figures in
`signoff/pending`. Two more failures of that run were answered after it and
rerun alone: the power workload's ring period (power then passes) and the
tiles' `scan_in` pins in the equivalence checks (now a `tool:` row, OPEN).

**RTL freeze.** The RTL is frozen from the commit that declares it in this
README and in the specification (section RTL freeze). None of the runs to GDS
called for an RTL change. Later RTL changes need a reason from a report, a
review finding or a failing test.

## Targets and results

Figures come from the runs in `runs/runs.rst` and the sign-off reports of
the commit that states them (`runs/signoff.csv` holds the recorded ones).
Timing is extracted, setup at SS and hold at FF, with 5% derates and the
specification's uncertainty. The SRAM has a typical view only, so every
figure through it is an estimate.

| Target | Required | Measured | Run |
|---|---|---|---|
| core clock, setup | 941 ps at SS | tile +8.4 ps; top +100.1 ps | `signoff run`, both levels |
| hold | 8 ps uncertainty, SS and FF | tile +7.8 ps; top -30.5 ps at SS, -28.6 ps at FF (**miss**) | as above |
| flat timing, both loops single-cycle | met at SS | met in all eight lanes (worst: phase loop +68 ps); flat hold -83.2 ps (**miss**) | `make flat-timing` |
| clock insertion through the hierarchy | at most 595 ps | `clk` 740.3 ps, `ring_clk` 619.1 ps (**miss**) | `make flat-timing` |
| SLVT share, routed | at most 28% | tile 1.1%, top 0.0%, macro 1.0% | `make physical-figures` |
| tile utilization | 58% | 58.3% routed | `signoff run`, `make physical-figures` |
| outline | 7:1, tiles in one row, channels at most 10 um | 994.896 x 142.02 um (141,295 um2, 7.005:1), channels 9.936 um | `make physical-figures` |
| static IR drop | 1% tile, 2% top | tile 0.23% (random-input activity); top VSS 2.07% (**miss**) at the east end's SRAM, VDD met (capture-run activity, 133.95 mW for the macro, SRAMs at 3 mW each: an estimate) | `signoff run` |
| tile cells | 26,000 planned, 52,000 ceiling | 38,298 synthesized, 38,029 placed | `signoff run cdr_lane` |
| top cells | 10,000 planned, 20,000 ceiling | 8,793 synthesized, 16,995 placed (about 7,000 hold buffers) | `signoff run alkaid_cdr` |
| loop latency | at most 16 cycles | 15, measured on the RTL | `make loop-latency` |
| lane throughput | 7.99 symbols per cycle | 7.992 (91,813 symbols in 11,488 cycles) | `cdr_lane` workload run |
| macro throughput | 135.8 Gb/s | 135.91 Gb/s | `alkaid_cdr` workload run |
| lock from +1,000 ppm with jitter, error-free within 40,000 cycles | error-free, gate level | locks at word 1,024, then 43,328 errors in 311,497 symbols, on the RTL and both netlists (**miss**) | `cdr_lane` lock run, gate-level runs |
| scan | full scan, every chain shifts | 4 chains a level, all shift through (tile 806, 806, 806, 152; top 6,960, 6,960, 6,952, 1,664 flops) | `make scan-shift` |
| no unknown control output after reset | four-state run | none at either level, 7 reset sequences | `make four-state` |
| DRC, LVS, routing | clean | 0 violations at both levels | `signoff run` |

## Open items

`signoff/pending` lists every sign-off miss with its figure. In short:

- **Requirement 8.** With one free-running sample per symbol, the four-tap
  cubic interpolator leaves the eye open only within about 0.16 sample of a
  sample point. The loop locks from +1,000 ppm on every seed tried, but the
  decisions at other fractions are wrong. Three studies on the model, listed
  in `runs/lane_lock_study.rst`, found no channel, configuration or
  detector input that closes it. It needs a change of sampling (an ADC clock
  locked to the symbol rate, or two samples per symbol). The benches keep the
  error-free checks, so `cdr_lane:lock`, `workload`, `jitter0`, `relock` and
  `alkaid_cdr:workload` fail as listed misses, on the RTL and on both
  netlists. Everywhere the outputs are compared, they equal the model's bit
  for bit. Because those runs fail, sign-off's coverage and mutant checks
  cannot run (over the passing runs alone the benches reach 100% of lines and
  branches at both levels), and the throughput goals read no figure.
  `scripts/bench_bad.sh` shows the benches failing on a faulty copy of the
  RTL in the meantime, and power and IR drop take their activity from passing
  runs (`cdr_lane` random input, `alkaid_cdr` capture).
- **Tile size.** 38,298 cells against the planned 26,000 (`runs/ffe_taps.rst`).
- **Top clock trees.** The `clk` trunk's hops take about 45 ps each, twice
  the estimate, so insertion through the hierarchy is 740 ps against 595 ps,
  and the `ring_clk` leaves stretch along the strips, with 220 ps of clock
  slew. Hold at the top misses by 30.5 ps after about 7,000 hold buffers,
  and by 83 ps in flat timing. The diagnosis and next steps are in
  `runs/alkaid_cdr_route.rst`; a hold ECO on the routed database
  (`flow/scripts/eco_hold.tcl`) was started and did not finish.
- **Equivalence at the top.** The tiles' `scan_in` pins, which the top's scan
  stitching drives, count as differing macro inputs, because sign-off's
  `[[inserted]]` table names only the top's ports. Listed as a `tool:` row;
  the tile's own equivalence check and the scan shift simulation stand in.

## Using the repository

| Command | What it does |
|---|---|
| `make test` | the CI suite: model self-checks, `signoff run --only lock,design,bench,coverage` at both levels, the benches on a faulty RTL copy, the four-state and loop latency checks and their faulty inputs, the tile flow through placement with the floorplan check, and the early sign-off runs |
| `make` or `make views` | both levels to GDS and the hand-off views under `build/handoff/` (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC) |
| `make signoff` | all of the above from a clean checkout, then `signoff run` at both levels and the project's own checks (`scripts/signoff.sh`); hours, outside CI |
| `make four-state`, `loop-latency`, `scan-shift`, `flat-timing`, `physical-figures` | the project's own checks; each has a `-bad` target that passes only when the check fails on its faulty input in `tests/cases/` |
| `make sim-cdr_lane [TEST=...]`, `make sim-alkaid_cdr` | the benches in Verilator with the project's own cell and SRAM models |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make -f flow/Makefile.flow LEVEL-STAGE` | one flow stage and those before it (`synth`, `floorplan`, `pdn`, `scan`, `place`, `cts`, `route`, `final`, `gds`, `views`), each saving a database under `build/LEVEL/`; a stage runs again when the content of an input changes |

`build/` is made by the first command that needs it; nothing under it is
committed. The tools are those installed on the machine: Yosys, OpenROAD and
OpenROAD-flow-scripts with the ASAP7 platform, Verilator, Icarus Verilog,
KLayout, Python 3 with numpy, and `signoff`, the sign-off tool that the
project needs and whose PASS alone signs off.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | specification (the plan, with floorplan and clocking), interface, integration notes, design review table |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the self-checking benches, the four-state, loop latency and scan shift benches; `tb/models/` holds the project's own simulation models of the clock-gate cell and the SRAM |
| `model/` | the bit-exact reference model, channel generator and case generator |
| `tests/cases/` | vectors generated by `model/gen_cases.py`, and the faulty inputs of the project's own checks |
| `constraints/` | SDC for each level and mode, and the additions for flat timing |
| `flow/` | synthesis settings and the OpenROAD stage scripts |
| `signoff/` | sign-off configurations, locked limits, pending list |
| `scripts/` | the CI suite, the sign-off run and the project's own checks |
| `runs/` | the runs table, run records, layout pictures, recorded sign-off figures |

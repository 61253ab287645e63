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

![placed top](runs/alkaid_cdr_placed.png)

The design is **not signed off**. Both levels are placed at 941 ps; clock
trees, routing, GDS and the full sign-off run are the next work. The lanes
lock, but are not error-free after lock with a frequency offset, so
requirement 8 of the customer's requirements is missed (see Open items).

## Targets and results

Figures come from the sources of commit `1caf281`, by the runs in
`runs/runs.rst`. Placed figures are at the slow corner (SS) with ideal
clocks, 5% derates and the 28 ps setup uncertainty; the SRAM's view is
typical only, so top-level figures through it are estimates.

| Target | Required | Measured | Run |
|---|---|---|---|
| core clock | 941 ps | tile WNS -3.2 ps, TNS -6.3 ps placed; top WNS 0 (worst +93.7 ps) placed | `cdr_lane` place, `alkaid_cdr` place |
| hold (ideal clocks) | 8 ps uncertainty | tile -4.3 ps, top +10.1 ps placed | as above |
| SLVT share | at most 28% | tile 18.1%, top 18.5% of placed cells (routed share not measured yet) | as above |
| tile utilization | 58% routed | 48.8% placed (cells and taps) | `cdr_lane` place |
| tile cells | 26,000 planned, 52,000 ceiling | 38,298 synthesized, 37,213 placed | `cdr_lane` synth, place |
| top cells | 10,000 planned, 20,000 ceiling | 8,809 synthesized, 9,419 placed | `alkaid_cdr` synth, place |
| outline | 7:1, tiles in one row, channels at most 10 um | 1,043.28 x 149.04 um (7.00:1), channels 9.936 um | `alkaid_cdr` floorplan |
| loop latency | at most 16 cycles | 15 (specification, section Pipeline and latency; RTL bit-exact with the model) | tile bench |
| lane throughput | 7.99 symbols per cycle | 7.992 (69,307 symbols in 8,672 cycles) | `cdr_lane:workload` |
| macro throughput | 135.8 Gb/s | 135.91 Gb/s | `alkaid_cdr:workload` |
| lock from +1,000 ppm with jitter, error-free within 40,000 cycles | error-free | locks at word 1,024, then 43,328 errors in 311,497 symbols | `cdr_lane:lock` (miss) |
| clock insertion | at most 595 ps | not measured (no clock tree yet) | |
| static IR drop | 1% tile, 2% top | not measured | |
| flat timing, both loops single-cycle | met at SS | not run (needs routed levels) | |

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
  `alkaid_cdr:workload` fail as listed misses. Everywhere the outputs are
  compared, they equal the model's bit for bit.
- **Tile size.** 38,298 cells against the planned 26,000 (`runs/ffe_taps.rst`).
- **Not built yet.** Clock trees, routing, antenna repair, fill, GDS, the
  tile's routed views, the full `signoff run`, the project's own flat timing,
  scan shift, four-state and clock-insertion scripts, mutants and coverage in
  CI (mutants need every bench run to pass first), and gate-level simulation.

## Using the repository

| Command | What it does |
|---|---|
| `make test` | the CI suite: model self-checks, `signoff run --only lock,design,bench` at both levels, the tile flow through placement with the floorplan check (and its check on a faulty input), and the early sign-off runs |
| `make sim-cdr_lane [TEST=...]`, `make sim-alkaid_cdr` | the benches in Verilator with the project's own cell and SRAM models |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make -f flow/Makefile.flow cdr_lane-place`, `alkaid_cdr-place` | the flow stages, each saving a database under `build/LEVEL/`; a stage runs again when the content of an input changes |
| `make -f flow/Makefile.flow cdr_lane-views` | the tile's LEF and its Liberty at SS, TT and FF, one corner a session |

`build/` is made by the first command that needs it; nothing under it is
committed. The tools are those installed on the machine: Yosys, OpenROAD and
OpenROAD-flow-scripts with the ASAP7 platform, Verilator, Icarus Verilog,
KLayout, Python 3 with numpy, and `signoff`, the sign-off tool that the
project needs and whose PASS alone signs off.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | specification (the plan, with floorplan and clocking), interface, design review table |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the self-checking benches; `tb/models/` holds the project's own simulation models of the clock-gate cell and the SRAM |
| `model/` | the bit-exact reference model, channel generator and case generator |
| `tests/cases/` | vectors generated by `model/gen_cases.py`, and the floorplan check's faulty input |
| `constraints/` | SDC for each level and mode |
| `flow/` | synthesis settings and the OpenROAD stage scripts |
| `signoff/` | sign-off configurations, locked limits, pending list |
| `scripts/` | the CI suite, the floorplan check |
| `runs/` | the runs table, run records, layout pictures |

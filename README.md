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

The design is **not signed off**, because requirement 8 of the customer's
requirements is not met and cannot be met by this architecture. Every
other target is met. For release 1.1, one `RELEASE=1 make signoff` on a
clean checkout of `33d0d4c`, with an empty build folder, built both levels
to GDS and the hand-off views and gave SIGNOFF PASS with the release bars at
both levels, `cdr_lane` (28 checks) and `alkaid_cdr` (30 checks). Every own
check of the project passed in the same run (`runs/release_1_1.rst`). The requirement-8
runs stand in the configurations `cdr_lane_lock` and `alkaid_cdr_lock`,
which stay open on their listed rows. Every open item is listed below with
its figure and cause.

**RTL freeze.** The RTL is frozen from the commit that declares it in this
README and in the specification (section RTL freeze). None of the runs since
called for an RTL change. Later RTL changes need a reason from a report, a
review finding or a failing test.

**Release 1.2 in preparation.** The tile now uses the cells below x1 drive,
which the platform bars, and the top's clock and hold repair were reworked
at the causes of its 2,208 hold delay cells: the ADC registers have a clock
root of their own ahead of the tile, the SRAMs are clocked ahead of their
drivers, the two clock trunks are spaced apart, and hold repair keeps extra
margin only where the tile's views or the port budgets need it. A record
build of both levels at `10857cf` (`runs/release_1_2.rst`, section Record
build) gave the tile 13.14 mW against 17.15 mW and the macro 133.8 mW
against 166.1 mW at SS, with 339 hold repair cells at the top against
2,208 (target 500). Sign-off passed every check at both levels (the top's
`drc` in a run of its own), and its figures are recorded in
`runs/signoff.csv`. `make flat-timing` missed its balance of the top's
registers to the tile's by 0.2 ps in one lane, and the tile's utilization
stays at 48.2% in the held outline. Release 1.2 has not been built as a
release yet, so the table below is release 1.1's.

## Targets and results

Figures come from the release 1.1 run (`runs/release_1_1.rst`): one
`RELEASE=1 make signoff` that built both levels from a clean checkout of
commit `33d0d4c` and ran sign-off and the project's own checks. The first
release 1.1 build, at `aa337e1`, gave the same databases and figures. Timing is
extracted, setup at SS and hold at FF, with 5% derates and the specification's
uncertainty. The SRAM has a typical view only, so every figure through it is
an estimate.

| Target | Required | Measured | Run |
|---|---|---|---|
| core clock, setup | 941 ps at SS | tile +10.0 ps; top +190.7 ps | `signoff run --release`, both levels |
| hold | 8 ps uncertainty, SS and FF | tile +7.8 ps; top +7.6 ps (at an SRAM input, estimate) | as above |
| flat timing, both loops single-cycle | met at SS | met in all eight lanes (decision +605.85 ps, integrator +156.08 ps, phase +62.89 ps); flat setup +10.0 ps, hold +28.9 ps (SS) and +7.4 ps (FF) | `make flat-timing` |
| clock insertion through the hierarchy | at most 595 ps | `clk` 552.4 ps, `ring_clk` 423.6 ps | `make flat-timing` |
| top registers balanced to the tile's (project's own limit) | within 10 ps | at most 8.8 ps for `clk` (lane 7, SS) and 2.3 ps for `ring_clk` | `make flat-timing` |
| port skew at the top | within 47.05 ps of the mean | 20.8 ps, 0 of 523 registers over | `signoff run --release alkaid_cdr` |
| clock slew | 60 ps at TT | tile 35.5 ps, top 47.6 ps | `signoff run --release`, both levels |
| SLVT share, routed | at most 28% | tile 1.2%, top 0.7%, macro 1.1% | `make physical-figures` |
| tile utilization | 58% | 57.9% routed | `signoff run`, `make physical-figures` |
| outline | 7:1, tiles in one row, channels at most 10 um | 994.896 x 142.02 um (141,295 um2, 7.005:1), channels 9.936 um | `make physical-figures` |
| static IR drop | 1% tile, 2% top | tile 0.23%; top 1.88% on VDD, 1.90% on VSS (sustained workload, 166.1 mW for the macro with each SRAM at its Liberty's 2.99 mW: an estimate) | `signoff run --only power,ir` on the release 1.1 build |
| tile cells | 38,300 planned (the requirements' estimate of 26,000, corrected at first synthesis), 52,000 ceiling | 38,298 synthesized, 37,986 placed | `signoff run cdr_lane` |
| top cells | 12,400 placed planned (the requirements' estimate of 10,000), 20,000 ceiling | 8,793 synthesized, 12,439 routed (2,208 hold delay cells) | `signoff run alkaid_cdr` |
| macro cells, placed | 316,000 planned (the requirements' estimate of 218,000) | 316,327 (8 x 37,986 + 12,439) | both levels' routed databases |
| loop latency | at most 16 cycles | 15, measured on the RTL | `make loop-latency` |
| lane throughput | 7.99 symbols per cycle | 7.992 (91,813 symbols in 11,488 cycles) | `cdr_lane` sustained run |
| macro throughput | 135.8 Gb/s | 135.88 Gb/s | `alkaid_cdr` sustained run |
| coverage, mutants | 90%; 26 of 30 and 14 of 20 | lines and branches 100% at both levels; tile 30/30 and 19/20, top 29/30 and 20/20 | `signoff run`, both levels |
| lock from +1,000 ppm with jitter, error-free within 40,000 cycles | error-free, gate level | locks at word 1,024, then 43,328 errors in 311,497 symbols, on the RTL and both netlists (**miss**) | `cdr_lane_lock` configuration |
| scan | full scan, every chain shifts | every flop on a chain; tile 806, 809, 807, 157; top 6,957, 6,985, 6,972, 1,738 | `make scan-shift` |
| no unknown control output after reset | four-state run | none at either level | `make four-state` |
| DRC, LVS, routing | clean | 0 violations at both levels | `signoff run --release` |

## Open items

`signoff/pending` lists every sign-off miss with its figure. In short:

- **Requirement 8.** With one free-running sample per symbol, the four-tap
  cubic interpolator leaves the eye open only within about 0.16 sample of a
  sample point. The loop locks from +1,000 ppm, but the decisions at other
  fractions are wrong. Three studies on the model, listed in
  `runs/lane_lock_study.rst`, found no channel, configuration or detector
  input that closes it. It needs a change of sampling (an ADC clock locked to
  the symbol rate, or two samples per symbol). The failing runs keep their
  error-free checks in the configurations `cdr_lane_lock` (lock, workload,
  jitter0, relock) and `alkaid_cdr_lock` (workload), on the RTL and both
  netlists; the gate-level lock simulation of exit criterion 2 is their
  gatesim, and it fails. Everywhere the outputs are compared, they equal the
  model's bit for bit.
- **Tile utilization.** With the cells below x1, the tile of release 1.2
  holds 4,012.7 um2 of cells, 48.2% of the outline that was fixed at RTL
  freeze and is held for the SoC, against the specification's 58% and the
  56% to 60% that `make physical-figures` checks. Restoring 58% needs a
  smaller tile and die.
- **Balance across the tile's edge.** On the release 1.2 record build,
  `make flat-timing` finds lane 4's top registers 10.2 ps after its tile's
  at SS, against the project's own 10 ps. The balance is made at SS on
  placement estimates, and the two corners now sit 8.7 ps apart, which
  leaves the trims about 1 ps on either side. Choosing the trims against
  both corners would remove that term.
- **Lock range.** From a zero preset the loop does not hold lock between
  about 150 and 650 ppm, for the same reason; the top's workload run shows
  lanes 1 to 4 slipping symbols. The sustained workloads run at 720 to
  1,000 ppm (`runs/lane_lock_study.rst`).
- **Mutant survivors.** Sign-off's mutant bars pass with one survivor at
  each level, and neither can be caught at the ports, so no test was added.
  `make mutant-survivors` repeats both analyses in about two minutes. At the
  top, mutant 1 inverts bit 2 of the linear term's carry-save sum in lane
  6's interpolator (`farrow_slot`). The carry word's three low bits are
  always 0 there, so the flip never carries into bit 11 and up, the only
  bits that the rounding keeps. A Yosys proof of `farrow_slot` against a
  copy with that bit inverted holds for 8 and 16 cycles from a zero state
  and by induction, where sign-off's own proof stopped at its time limit.
  In the tile, mutant 92 (`!rst_n` stuck at 0 in the integrator's
  clock-gate enable, `loop_filter`) clears the frequency register one edge
  later when a core reset starts with the lane active and no detector word
  valid. In every tile bench run and in a bench of 120 resets in traffic,
  built with and without the mutant, every output port was equal at every
  clock edge. The frequency register differed in 16 and 60 resets, each
  time for one cycle that ended by the reset's second edge.
  `make mutant-survivors-bad` shows both comparisons failing on nearby
  mutations (bits 5 and 11 of the same sum, the register held at its
  limit, `!lane_active` stuck at 0) and on altered traces.

## Using the repository

| Command | What it does |
|---|---|
| `make test` | the CI suite: model self-checks, `signoff run --only lock,design,bench,coverage,mutants` at both levels, the manifest check on faulty views, the four-state and loop latency checks and their faulty inputs, the tile flow through placement with the floorplan and scan check, and the early sign-off runs |
| `make` or `make views` | both levels to GDS and the hand-off views under `build/handoff/` (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC of each mode) with `build/handoff/MANIFEST` (each view's checksum, database and commit) |
| `make check-views` | reads the hand-off views as a user would: the top's LEF and Liberty linked in a fresh session, and the tile's Liberty timed against flat timing of the tile |
| `make signoff` | all of the above from a clean checkout, then `signoff run` on both levels' main and requirement-8 configurations and the project's own checks (`scripts/signoff.sh`; `RELEASE=1` adds `--release`, `RECORD=1` records the figures in a run without it); hours, outside CI |
| `make four-state`, `loop-latency`, `scan-shift`, `flat-timing`, `physical-figures`, `check-views`, `mutant-survivors` | the project's own checks; each has a `-bad` target that passes only when the check fails on its faulty input in `tests/cases/`, and `make manifest-bad` shows the manifest failing on a missing or empty view |
| `make sim-cdr_lane [TEST=...]`, `make sim-alkaid_cdr` | every run of both configurations of a level's bench in Verilator, with its plusargs and the project's own cell and SRAM models; `TEST=capture,ring_ns=2.5` runs one |
| `make power-report [LEVEL=...]` | power at SS and TT by class and by unit, cell mix by drive strength and Vt, and the top's hold delay cells by path class, from each level's routed database (or `TILE_DB`, `TOP_DB`) and the project's own activity of the sustained workload, under `build/power_report/`; `make power-report-bad` shows it stopping on a missing, short or unparsable activity file |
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
| `doc/` | specification (the plan, with floorplan and clocking), interface, integration notes, design review table, release notes |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the self-checking benches, the four-state, loop latency and scan shift benches; `tb/models/` holds the project's own simulation models of the clock-gate cell and the SRAM |
| `model/` | the bit-exact reference model, channel generator and case generator |
| `tests/cases/` | vectors generated by `model/gen_cases.py`, and the faulty inputs of the project's own checks |
| `constraints/` | SDC for each level and mode, and the additions for flat timing |
| `flow/` | synthesis settings and the OpenROAD stage scripts |
| `signoff/` | sign-off configurations, locked limits, pending list |
| `scripts/` | the CI suite, the sign-off run and the project's own checks |
| `runs/` | the runs table, run records, layout pictures, recorded sign-off figures |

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
requirements is not met and cannot be met by this architecture, because from
a zero frequency preset a lane loses symbols at most offsets between 0 and
+1,000 ppm (Open items, Lock range), and because the tile's utilization in
the held outline falls short of the specification's 58%. Every other target
is met. For release 1.2, one `RELEASE=1 make
signoff` on a clean checkout of `3dae40f`, with an empty build folder,
built both levels to GDS and the hand-off views and gave SIGNOFF PASS with
the release bars at both levels, `cdr_lane` (28 checks) and `alkaid_cdr`
(30 checks). Every own check of the project passed in the same run but
`physical-figures`, on the tile's utilization (`runs/release_1_2.rst`,
section Release build). The requirement-8 runs stand in the configurations
`cdr_lane_lock` and `alkaid_cdr_lock`, which stay open on their listed
rows. Each takes its netlists, constraints, port budgets and waivers, and at
the top the bump points, from a file that the main configuration of its level
includes too, so only its bench runs and power workload differ. Every open
item is listed below with its figure and cause.

**RTL freeze.** The RTL is frozen from the commit that declares it in this
README and in the specification (section RTL freeze). It has not changed
since. The lock-range runs call for a change of the loop, but none of the
changes tried on the model removes the fault (Open items, Lock range). Later
RTL changes need a reason from a report, a review finding or a failing test.

**Release 1.2** recovers power and area that closure spent in release 1.1,
with the function, the clocks and the outlines unchanged. The tile uses the
cells below x1 drive, which the platform bars, and the top's clock and hold
repair were reworked at the causes of its 2,208 hold delay cells: the ADC
registers have a clock root of their own ahead of the tile, the SRAMs are
clocked ahead of their drivers, the two clock trunks are spaced apart, hold
repair keeps extra margin only where the tile's views or the port budgets
need it, and the hold ECO sizes the balance trims again on the extracted
wires. The tile falls from 17.15 to 13.14 mW and the macro from 166.1 to
133.8 mW at SS, with 353 hold repair cells at the top.

## Targets and results

Figures come from the release 1.2 run (`runs/release_1_2.rst`, section
Release build): one `RELEASE=1 make signoff` that built both levels from a
clean checkout of commit `3dae40f` and ran sign-off and the project's own
checks. Power at TT comes from `make power-report` on the same databases.
Timing is extracted, setup at SS and hold at FF, with 5% derates and the
specification's uncertainty. The SRAM has a typical view only, so every
figure through it is an estimate.

| Target | Required | Measured | Run |
|---|---|---|---|
| core clock, setup | 941 ps at SS | tile +3.4 ps; top +187.9 ps | `signoff run --release`, both levels |
| hold | 8 ps uncertainty, SS and FF | tile +6.3 ps; top +4.6 ps (an ADC input of lane 5) | as above |
| flat timing, both loops single-cycle | met at SS | met in all eight lanes (decision +654.5 ps, integrator +198.2 ps, phase +85.2 ps); flat setup +3.4 ps, hold +10.4 ps (SS) and +5.5 ps (FF) | `make flat-timing` |
| clock insertion through the hierarchy | at most 595 ps | `clk` 512.1 ps, `ring_clk` 364.4 ps | `make flat-timing` |
| top registers balanced to the tile's (project's own limit) | within 10 ps | at most 6.5 ps for `clk` (lane 0, FF) and 3.9 ps for `ring_clk`; ADC registers 16.4 to 36.5 ps ahead, window -10 to 45 ps | `make flat-timing` |
| port skew at the top | within 47.05 ps of the mean | 44.0 ps (an ADC register of lane 7), 0 of 522 registers over | `signoff run --release alkaid_cdr` |
| clock slew | 60 ps at TT | tile 31.7 ps, top 41.8 ps | `signoff run --release`, both levels |
| SLVT share, routed | at most 28% | tile 1.1%, top 0.9%, macro 1.1% | `make physical-figures` |
| tile utilization | 58% | 48.2% routed (**miss**) | `make physical-figures` |
| outline | 7:1, tiles in one row, channels at most 10 um | 994.896 x 142.02 um (141,295 um2, 7.005:1), channels 9.936 um | `make physical-figures` |
| power at SS, sustained workload | tile at most 16.1 mW, macro at most 157.8 mW (release 1.2 targets) | tile 13.14 mW, macro 133.8 mW (15.92 and 156.9 mW at TT); each SRAM at its Liberty's 2.99 mW, an estimate | `signoff run --release`, `make power-report` |
| static IR drop | 1% tile, 2% top | tile 0.20% on VDD, 0.18% on VSS; top 1.44% on VDD, 1.45% on VSS (estimate, through the SRAMs) | `signoff run --release`, both levels |
| top hold delay cells | at most 500 (release 1.2 target) | 353 (ADC inputs 149, scan links 124, tile to capture and packer 33, ring 33, other 14), beside 384 HB4xp67 ADC port buffers | `make power-report` |
| tile cells | 38,300 planned (the requirements' estimate of 26,000, corrected at first synthesis), 52,000 ceiling | 35,984 synthesized, 36,332 placed | `signoff run cdr_lane` |
| top cells | 12,400 placed planned (the requirements' estimate of 10,000), 20,000 ceiling | 10,638 routed | `make physical-figures` |
| macro cells, placed | 316,000 planned (the requirements' estimate of 218,000) | 301,294 (8 x 36,332 + 10,638) | `make physical-figures` |
| loop latency | at most 16 cycles | 15, measured on the RTL | `make loop-latency` |
| lock range, every symbol delivered | 0 to +1,000 ppm, any sample phase | from a zero preset, without jitter, symbols lost at 0 ppm for sample phases 0.31 to 0.75 UI, at every phase from +10 to +300 ppm and at some phases up to +800 ppm (**miss**, Open items) | `cdr_lane_lock` `slip_*` runs, model |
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
- **Port skew of the ADC registers.** The ADC registers are clocked 35 ps
  ahead of the tile, and the earliest sits 44.0 ps from the mean arrival
  against the 47.05 ps limit. The hold ECO's balance moves the other
  registers of each lane without bounding the shift of that mean, so a
  build whose lanes all moved later by about 3 ps would fail port skew
  (design review, row 35). Sign-off judges each build.
- **Margins.** Closure spent margin that release 1.1 had: the tile's setup
  is +3.4 ps (release 1.1: +10.0 ps) and the top's hold +4.6 ps (+7.6 ps).
- **Lock range.** From a zero frequency preset a lane loses symbols at most
  offsets, for the same reason. While the slot fraction stays where the eye is
  closed, the detector's sum carries a bias, and the integrator runs to
  `FREQ_MAX` (+1,465 ppm), beyond the ADC's +1,000 ppm. In model runs of
  14,000 words over 16 sample phases and three seeds, without jitter, lanes
  lose symbols at 0 ppm for sample phases 0.31 to 0.75 UI, at every phase from
  +10 to +300 ppm, in 21 of 32 runs at +350 ppm falling to 2 of 48 at +500
  ppm, and in 1 or 2 runs at each of +550, +700, +720 and +800 ppm. With 0.2
  UIpp of jitter at 2 MHz they lose symbols at 0 ppm for phases 0.25 to 0.81
  UI, at nearly every phase from +10 to +650 ppm, in 36 of 48 runs at +700 ppm
  falling to 2 of 48 at +950 ppm, and in none at +1,000 ppm. A lane that
  relocks after dead input does the same (at 0 ppm it loses symbols for phases
  0.31 to 0.69 UI). The four `slip_*` runs of `cdr_lane_lock` fail on it. Five
  loop changes, two configurations and loops gated by the slicer's eye
  quality were tried on the model, and none removed it. The sustained
  workloads run at +720 to +1,000 ppm, at sample phases where every lane
  holds (`runs/lane_lock_study.rst`, section Lock range).
- **Capture poll after a core reset.** `CORE_RESET` reads 1 only while the
  core reset lasts, at least 4 ring cycles. A firmware poll slower than that
  can miss it after a reset that stopped a capture, and then reads
  `PENDING`, `BUSY` and `DONE` at 0 for good, so the poll of the integration
  notes (Capture SRAMs, step 2) does not end. No test covers it.
- **Release of `ring_rst_n`.** The first frame after a ring reset is taken
  at the third `ring_clk` edge only if the release reaches each
  synchronizer after the edge that launched it. The constraints bound the
  release path's maximum delay but give it no hold check, so a release
  taken at its own launching edge, which would move the first frame to the
  second edge, is not excluded by timing.
- **Rebuilds on another machine.** A rebuild of the release's sources on a
  replaced machine passed sign-off at both levels with figures that differ
  slightly from the release build's (tile setup +3.6 ps against +3.4 ps,
  top hold +4.8 ps against +4.6 ps, port skew 41.2 ps against 44.0 ps).
  Two builds of the tile on one machine gave the same final netlist. The
  stage where machines part was not found (`runs/release_1_2.rst`, section Rebuild on a
  replaced machine).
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
| `signoff/` | sign-off configurations, the tables that each level's main and requirement-8 configurations share (`*.common.toml`), locked limits, pending list |
| `scripts/` | the CI suite, the sign-off run and the project's own checks |
| `runs/` | the runs table, run records, layout pictures, recorded sign-off figures |

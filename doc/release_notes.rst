========================
Alkaid-CDR release notes
========================

Alkaid-CDR is an eight-lane PAM4 receive DSP with interpolating timing
recovery for 8.5 GBd camera links, hardened in ASAP7 at 1.0625 GHz (941 ps).
Each lane tile (``cdr_lane``) takes words of eight 6-bit samples from a
free-running ADC, interpolates them with a cubic Farrow interpolator whose
phase a Mueller-Muller loop sets, equalizes them with an FFE and a
speculative one-tap DFE, and emits 7 or 8 Gray-coded symbols per cycle. The
macro (``alkaid_cdr``) places the tile eight times in one row, with the ADC
input registers, eight 256 x 64 capture SRAMs, the packers that send 16-bit
words to the PCS, and a configuration ring on its own 100 MHz clock.

Each release below names the commit that it is built from. ``RELEASE=1 make
signoff`` on a clean checkout of that commit rebuilds it. The top's locked
limits changed after release 1.1 (each SRAM's power counted once), so
sign-off of an earlier release's checkout fails its lock check on that
file, while the flow builds the same views. The design is not signed off in
any release, because the customer's requirement 8 is not met and, from a
zero frequency preset, lanes lose symbols at most offsets between 0 and
+1,000 ppm.

Release 1.2
===========

Release 1.2 is the hand-off of both levels built from commit ``3dae40f``.
It recovers power and area that closure spent in release 1.1, with the
function, the clocks and the outlines unchanged. One ``RELEASE=1 make
signoff`` on a clean checkout of that commit built both levels from the
sources, passed ``signoff run --release`` at both levels and passed every
check of the project's own but the tile's utilization. The tile takes
13.14 mW and the macro 133.8 mW at SS on the sustained workload (release
1.1: 17.15 and 166.1 mW; targets 16.1 and 157.8 mW), 15.92 and 156.9 mW at
TT, and the top holds 353 hold repair cells (2,208; target 500). The
tile's utilization is 48.2% in the held outline, against the
specification's 58%, and stays listed with requirement 8. The changes:

* The tile may use the cells below x1 drive and the x1p5 sizes, which the
  platform bars to ease congestion. The tile routes clean with them, and a
  build from the sources passed every sign-off check but ``record``, whose
  figures moved, at 13.14 mW against 17.15 mW (setup +3.6 ps, hold
  +6.0 ps), with 4,012.7 um2 of cells
  against 4,825.6 um2. The outline is held, so the tile's utilization falls
  to 48.2%, below the specification's 58%, which stands as an open item.
* The tile has a hold ECO stage after detailed routing, and repairs slew
  10% inside the Liberty limit.
* At the top, hold repair keeps 15 ps of margin only on the paths where the
  tile's views are optimistic, each SRAM is clocked ahead of the registers
  that drive it, the ADC inputs' port buffers are delay cells, and the
  repair sessions measure the port budgets' mean clock arrival with the
  wires known. A trial build with them cut the top's hold repair cells
  from 2,208 to 608, against a target of 500, and the macro's power from
  166.1 to 133.8 mW at SS.
* The ADC input registers have a clock root of their own, balanced 35 ps
  at SS ahead of the tile, so that their input budget, which counts from
  the mean arrival, needs no delay cell beside the port buffer. The clock
  trunks keep three times the usual spacing from each other, the tree
  builder's spacing rule is off, the SRAMs' clock leaves are fed through a
  BUFx4, the registers that capture the ring inputs take 5 ps more hold
  margin in repair, and the top's hold ECO repairs slew on the extracted
  wires first. The balance allowance for ``clk`` is 20.3 ps.
* The top's hold ECO sizes each lane's balance trims and its tile tap's Vt
  again on the extracted wires, against SS and FF together, and reads the
  SDC again before it repairs hold. The tile's views give the internal
  latency at FF as well as at SS.
* ``RECORD=1 make signoff`` records the requirement-8 configurations too.
* The top's sign-off configurations name the tile's main run as the
  ``cdr_lane`` macro's report, so the top counts each tile at that run's
  power whatever other run of the tile lies in the build.
* The top's limits no longer add 3 mW to each SRAM, whose Liberty already
  carries 2.99 mW at SS on the sustained workload. The macro's power on the
  release 1.1 build is 166.1 mW (see release 1.1).
* ``make power-report`` breaks the power of each level down by class and by
  unit, with the cell mix and the top's hold delay cells by path class.
* ``make mutant-survivors`` repeats the analyses of both mutant survivors.
* The specification's planned sizes are corrected to the synthesized and
  placed counts (section Size).

Release 1.1
===========

Release 1.1 is the hand-off of both levels, built from commit ``33d0d4c``.
One ``RELEASE=1 make signoff`` on a clean checkout of that commit built
them from the sources, passed ``signoff run --release`` at both levels and
passed every check of the project's own. The figures below come from that
run, whose record is in the runs folder, and the misses stand in the
project's pending list with their figures.

Release 1.1 differs from 1.0 only in the top's clock balance. Each lane's
top registers are now balanced to its tile's with an allowance for the
placement estimate's bias, and flat timing's balance item, missed in 1.0
(15.6 ps against 10 ps), passes at SS and FF. The tile is unchanged.

The release run counted each SRAM twice in the macro's power, once from its
Liberty (2.99 mW at SS on the workload) and once as 3 mW added by the
limits, and gave 190.1 mW and a drop of 1.90% on VDD and 1.91% on VSS.
Sign-off of the same build with each SRAM counted once gives 166.1 mW and
1.88% and 1.90%, the figures below.

Figures
-------

Timing is extracted, setup at SS and hold at FF, with 5% derates and 28 ps
of setup and 8 ps of hold uncertainty. The SRAM has a typical view only, so
every figure through it is an estimate.

.. list-table::
   :header-rows: 1

   * - Target
     - Required
     - Measured
   * - core clock, setup
     - 941 ps at SS
     - tile +10.0 ps, top +190.7 ps
   * - hold
     - 0 ps with 8 ps uncertainty
     - tile +7.8 ps, top +7.6 ps
   * - both loops single-cycle, flat across the hierarchy
     - met at SS
     - met in all eight lanes; flat setup +10.0 ps, hold +28.9 ps at SS and
       +7.4 ps at FF
   * - clock insertion through the hierarchy
     - at most 595 ps
     - ``clk`` 552.4 ps, ``ring_clk`` 423.6 ps
   * - mean ``clk`` arrival at the macro's registers
     - the SoC balances to it
     - 433.5 ps at SS, 344.6 ps at TT, 295.9 ps at FF
   * - port skew at the top
     - at most 47.05 ps
     - 20.8 ps, 0 of 523 port registers over
   * - clock slew at TT
     - at most 60 ps
     - tile 35.5 ps, top 47.6 ps
   * - loop latency
     - at most 16 cycles
     - 15 cycles
   * - SLVT share, routed
     - at most 28%
     - tile 1.2%, top 0.7%, macro 1.1%
   * - tile utilization
     - 58%
     - 57.9%
   * - outline
     - 7:1, tiles in one row, channels at most 10 um
     - 994.896 x 142.02 um (141,295 um2, 7.005:1), channels 9.936 um
   * - static drop
     - 1% in the tile, 2% at the top
     - tile 0.23%, top 1.88% on VDD and 1.90% on VSS (estimate)
   * - power at SS, sustained workload
     -
     - macro 166.1 mW (estimate), tile 17.15 mW
   * - cells
     - tile 26,000 planned, top 10,000 planned
     - tile 38,298 synthesized; top 8,793 synthesized, 12,439 routed
       (2,208 of them hold delay cells)
   * - lane throughput
     - 7.99 symbols per cycle
     - 7.992 (91,813 symbols in 11,488 cycles)
   * - macro throughput
     - 135.8 Gb/s
     - 135.88 Gb/s
   * - coverage and mutants
     - 90%; 26 of 30 and 14 of 20
     - 100% of lines and branches at both levels; tile 30 of 30 and 19 of
       20, top 29 of 30 and 20 of 20
   * - lock from +1,000 ppm with jitter, error-free within 40,000 cycles
     - error-free at gate level
     - locks at word 1,024, then 43,328 decision errors in 311,497 symbols
       (miss)
   * - scan
     - full scan, every chain shifts
     - every flop on a chain; top 6,957, 6,985, 6,972 and 1,738 flops
   * - no unknown control output after reset
     - four-state run
     - none at either level
   * - DRC, LVS, routing
     - clean
     - 0 violations at both levels

Both levels pass ``signoff run`` with the release bars (SIGNOFF PASS). Exit
criterion 2, the gate-level
lock simulation of one tile on the final netlist, is the gatesim of the
``cdr_lane_lock`` configuration, and it is not met.

Open items
----------

* **Lock (the customer's requirements, item 8).** With one free-running
  sample per symbol, the cubic interpolator keeps the eye open only within
  about 0.16 sample of a sample point. The loop locks from +1,000 ppm, but
  decisions at other fractions are wrong. It needs an ADC clock locked to the
  symbol rate or two samples per symbol. The lock, workload, jitter and
  relock runs keep their error-free checks in the configurations
  ``cdr_lane_lock`` and ``alkaid_cdr_lock``, and fail there on the RTL and
  on both netlists, while their outputs equal the reference model's bit for
  bit.
* **Lock range.** From a zero frequency preset a lane loses symbols at most
  offsets, for the same reason: without jitter at 0 ppm for sample phases
  0.31 to 0.75 UI, at every phase from +10 to +300 ppm and at some phases up
  to +800 ppm. The RTL of every release so far has the same loop.
* **Tile size.** 38,298 cells against the planned 26,000.
* **Mutant survivors.** One drawn mutant survives at each level, and both
  bars pass (tile 30 of 30 and 19 of 20, top 29 of 30 and 20 of 20). At the
  top, a flipped low bit of a carry-save sum in lane 6's interpolator never
  reaches the bits that the rounding keeps, shown by an exhaustive model of
  the adder tree and a bounded proof. In the tile, a reset term of the
  integrator's clock-gate enable delays the frequency register's clear by
  one edge inside the reset, and simulation with and without it found every
  output equal in every cycle. No test can catch either at the ports.
* **Timing views.** The Liberty views are nominal, so the setup and hold
  constraints at the tile's inputs carry none of the 5% derate inside the
  tile (up to 14.8 ps, measured by ``make check-views``); hold repair at the
  top keeps 15 ps of margin for it.

Hand-off
--------

``make views`` writes each level's views to ``build/handoff/LEVEL/`` and
their manifest to ``build/handoff/MANIFEST``.

.. list-table::
   :header-rows: 1

   * - Item
     - ``alkaid_cdr``
     - ``cdr_lane``
   * - layout
     - ``alkaid_cdr.gds`` (SRAMs as empty cells)
     - ``cdr_lane.gds``
   * - abstract
     - ``alkaid_cdr.lef``
     - ``cdr_lane.lef``
   * - timing at SS, TT, FF
     - ``alkaid_cdr_slow.lib``, ``alkaid_cdr_typical.lib``,
       ``alkaid_cdr_fast.lib``
     - ``cdr_lane_slow.lib``, ``cdr_lane_typical.lib``,
       ``cdr_lane_fast.lib``
   * - netlist
     - ``alkaid_cdr.v``
     - ``cdr_lane.v``
   * - parasitics
     - ``alkaid_cdr.spef``
     - ``cdr_lane.spef``
   * - constraints
     - ``alkaid_cdr_func.sdc``, ``alkaid_cdr_shift.sdc``
     - ``cdr_lane_func.sdc``, ``cdr_lane_shift.sdc``

The manifest gives each file's size and SHA-256, the routed database that
it was written from, and the commit of the checkout with a note of any
uncommitted change. The documents that go with the views are the
specification, the interface, the integration notes, the design review table
and the runs table with its records.

Release 1.0
===========

Release 1.0 was the first hand-off of both levels, built from commit
``dcd09aa`` by ``make signoff`` on a clean checkout. It passed ``signoff run
--release`` at both levels (tile setup +10.0 ps and hold +7.8 ps, top setup
+185.2 ps and hold +4.0 ps at an SRAM input, an estimate). Flat timing
missed its balance item, with the top's registers up to 15.6 ps off the
tile's against 10 ps, which release 1.1 mends. The tile of release 1.1 is
the same as 1.0's.

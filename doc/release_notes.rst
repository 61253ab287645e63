============================
Alkaid-CDR 1.0 release notes
============================

Alkaid-CDR is an eight-lane PAM4 receive DSP with interpolating timing
recovery for 8.5 GBd camera links, hardened in ASAP7 at 1.0625 GHz (941 ps).
Each lane tile (``cdr_lane``) takes words of eight 6-bit samples from a
free-running ADC, interpolates them with a cubic Farrow interpolator whose
phase a Mueller-Muller loop sets, equalizes them with an FFE and a
speculative one-tap DFE, and emits 7 or 8 Gray-coded symbols per cycle. The
macro (``alkaid_cdr``) places the tile eight times in one row, with the ADC
input registers, eight 256 x 64 capture SRAMs, the packers that send 16-bit
words to the PCS, and a configuration ring on its own 100 MHz clock.

Release 1.0 is the hand-off of both levels from one recorded ``make
signoff``. The macro is not signed off: the misses below stand in the
project's pending list with their figures.

Figures
=======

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
     - tile +8.4 ps, top +100.1 ps
   * - hold
     - 0 ps with 8 ps uncertainty
     - tile +7.8 ps; top -30.5 ps at SS, -28.6 ps at FF (miss)
   * - both loops single-cycle, flat across the hierarchy
     - met at SS
     - met in all eight lanes, worst the phase loop at +68 ps; flat hold
       -83.2 ps at SS (miss)
   * - clock insertion through the hierarchy
     - at most 595 ps
     - ``clk`` 740.3 ps, ``ring_clk`` 619.1 ps (miss)
   * - mean ``clk`` arrival at the macro's registers
     - the SoC balances to it
     - 485.3 ps at SS, 363.6 ps at TT, 295.2 ps at FF
   * - port skew at the top
     - at most 47.05 ps
     - 49.8 ps at one of 521 port registers (miss)
   * - loop latency
     - at most 16 cycles
     - 15 cycles
   * - SLVT share, routed
     - at most 28%
     - tile 1.1%, top 0.0%, macro 1.0%
   * - tile utilization
     - 58%
     - 58.3%
   * - outline
     - 7:1, tiles in one row, channels at most 10 um
     - 994.896 x 142.02 um (141,295 um2, 7.005:1), channels 9.936 um
   * - static drop
     - 1% in the tile, 2% at the top
     - tile 0.23%; top VSS 2.07% (miss, estimate), VDD met
   * - power at SS
     -
     - macro 133.95 mW (estimate), tile 10.06 mW
   * - cells
     - tile 26,000 planned, top 10,000 planned
     - tile 38,298 synthesized; top 8,793 synthesized, 16,995 placed
   * - lane throughput
     - 7.99 symbols per cycle
     - 7.992 (91,813 symbols in 11,488 cycles)
   * - macro throughput
     - 135.8 Gb/s
     - 135.91 Gb/s
   * - lock from +1,000 ppm with jitter, error-free within 40,000 cycles
     - error-free at gate level
     - locks at word 1,024, then 43,328 decision errors in 311,497 symbols
       (miss)
   * - scan
     - full scan, every chain shifts
     - four chains a level; top 6,960, 6,960, 6,952 and 1,664 flops
   * - no unknown control output after reset
     - four-state run
     - none at either level over 7 reset sequences
   * - DRC, LVS, routing
     - clean
     - 0 violations at both levels

Open items
==========

* **Lock (the customer's requirements, item 8).** With one free-running
  sample per symbol, the cubic interpolator keeps the eye open only within
  about 0.16 sample of a sample point. The loop locks from +1,000 ppm, but
  decisions at other fractions are wrong. It needs an ADC clock locked to the
  symbol rate or two samples per symbol. The lock, workload, jitter and
  relock runs therefore fail at both levels, on the RTL and on the netlists,
  while their outputs equal the reference model's bit for bit. Because they
  fail, sign-off's coverage and mutant checks cannot run, and the throughput
  goals read no figure from them.
* **Clock trees at the top.** Insertion through the hierarchy is 740.3 ps
  for ``clk`` and 619.1 ps for ``ring_clk`` against 595 ps, the
  ``ring_clk`` leaves reach 220 ps of slew (337 of 2,020 clock pins over
  60 ps at TT, two clock-gate pins over 0.32 ns at SS), and one ADC input
  register lies 49.8 ps from the mean arrival.
* **Hold at the top.** -30.5 ps at SS and -28.6 ps at FF after hold repair,
  and -83.2 ps in flat timing where the tiles' registers meet the top's
  tree.
* **Static drop at the top.** VSS 2.07% against 2%, at lane 7's SRAM, with
  the earlier bump pattern whose ``VSS`` columns stopped short of the east
  end.
* **Equivalence at the top.** The 32 tile ``scan_in`` pins, which the top's
  scan stitching drives, count as differing macro inputs, because the
  sign-off tool's table of inserted ports names only the top's ports. The
  tile's own equivalence check and the scan shift simulation stand in.
* **Tile size.** 38,298 cells against the planned 26,000.
* **Timing views.** The Liberty views are nominal, so the setup and hold
  constraints at the tile's inputs carry none of the 5% derate inside the
  tile, and they declare ``VDD`` and ``VSS`` as signal inputs where the LEF
  has supply pins. ``make check-views`` measures both.

Hand-off
========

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

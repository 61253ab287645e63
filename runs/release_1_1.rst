=========================
Release 1.1 sign-off run
=========================

Release 1.1 was built from a fresh clone of commit ``c43e35c`` with an empty
build folder, at the balance allowance that the clock record derives
(``alkaid_cdr_clock.rst``). ``make views`` built both levels to GDS and the
hand-off views. The top's figures moved from the release 1.0 record, so
they were recorded in a run of their own (``signoff run
signoff/alkaid_cdr.toml --record --only slack,placement,routing,power``) and
committed with the removal of flat timing's row from the pending list
(``aa337e1``). The clone was brought to that commit, and ``RELEASE=1 make
signoff`` then found every stage up to date, wrote the views' manifest at
``aa337e1`` (clean) and ran the sign-off step. The build ran on 4 threads
(8 in detailed routing and the hold ECO).

Build
=====

.. list-table::
   :header-rows: 1

   * - Level
     - Stages
     - Time
   * - ``cdr_lane``
     - synthesis to GDS and the three timing views
     - 27 min (detailed routing 15 min)
   * - ``alkaid_cdr``
     - synthesis to GDS and the three timing views
     - 71 min (detailed routing 28 min, hold ECO 32 min)

The tile's netlist and views are those of release 1.0, byte for byte. The
top's placement is release 1.0's, and its databases from the clock stage
on equal those of the second balance trial, which started from that
placement with the same allowance. The hold ECO found 214 endpoints under
its 15 ps margin and routed 207 delay cells to 0 violations::

    [INFO RSZ-0046] Found 214 endpoints with hold violations.
    hold ECO: 207 buffers, 414 nets routed again
    [INFO DRT-0199]   Number of violations = 0.

Verdicts
========

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
   * - ``signoff run signoff/cdr_lane.toml --release``
     - SIGNOFF PASS, 28 checks passed
   * - ``signoff run signoff/alkaid_cdr.toml --release``
     - SIGNOFF PASS, 30 checks passed (63 minutes, DRC 3 of 3 items in
       3,782 s)
   * - ``signoff run signoff/cdr_lane_lock.toml``
     - SIGNOFF OPEN on its listed rows (bench, coverage, mutants, gatesim,
       power, IR, goals), 21 checks passed
   * - ``signoff run signoff/alkaid_cdr_lock.toml``
     - SIGNOFF OPEN on its listed rows (bench, coverage, mutants, gatesim,
       power, IR, levels, goals), 22 checks passed
   * - ``make four-state``, ``loop-latency``, ``scan-shift``,
       ``flat-timing``, ``physical-figures``, ``check-views``, their
       ``-bad`` targets and ``manifest-bad``
     - passed

``make flat-timing`` passes every item at SS and FF, the balance among
them, so its row is gone from the pending list. Every run above is a step
of the one ``make signoff``, whose sign-off step took 2 h 15 min and ended
with ``0 steps failed``.

Figures
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - top setup at SS
     - +185.2 ps
     - +190.7 ps
   * - top hold at FF
     - +4.0 ps
     - +7.6 ps (at an SRAM data input, an estimate)
   * - port skew at SS, ``clk``
     - 22.2 ps
     - 20.8 ps (at most 47.05 ps), 0 of 523 registers over
   * - clock slew at TT, top
     - 47.0 ps
     - 47.6 ps
   * - mean ``clk`` arrival at the port registers, SS, TT, FF
     - 419.6, 334.2, 287.5 ps
     - 433.5, 344.6, 295.9 ps
   * - mean ``ring_clk`` arrival at the port registers, SS, TT, FF
     - 369.4, 296.0, 256.4 ps
     - 378.9, 303.3, 262.5 ps
   * - power at SS, sustained workload
     - 190.1 mW
     - 190.1 mW with eight tiles and SRAMs at 3 mW each (estimate)
   * - static IR drop, top
     - VDD 1.90%, VSS 1.91%
     - VDD 1.90%, VSS 1.91% (estimate)
   * - top standard cells, routed
     - 12,437 (2,223 hold delay cells)
     - 12,439 (2,208 hold delay cells)
   * - SLVT share
     - tile 1.2%, top 0.7%, macro 1.1%
     - tile 1.2%, top 0.7%, macro 1.1%
   * - flat setup, hold at SS, hold at FF
     - +10.0, +28.9, +4.0 ps
     - +10.0, +28.9, +7.4 ps
   * - flat timing, loops
     - single-cycle in all lanes
     - single-cycle in all lanes (decision +605.8 ps, integrator +156.1 ps,
       phase +62.9 ps at SS)
   * - insertion ``clk``, ``ring_clk``
     - 546.2, 426.0 ps
     - 552.4, 423.6 ps
   * - balance ``clk`` at SS and FF, worst lane
     - 15.6 and 15.2 ps (miss)
     - -8.8 ps (lane 7) and 7.2 ps (lane 5)
   * - balance ``ring_clk`` at SS and FF, worst lane
     - 13.3 and 8.2 ps (miss)
     - -2.3 and -2.0 ps

The tile's figures are release 1.0's: setup +10.0 ps, hold +7.8 ps, 17.15
mW, IR drop 0.23%, 37,986 cells, coverage 100% and mutants 30 of 30 and 19
of 20. CI on a fresh clone of ``aa337e1`` passed, 10 steps in 1,214 s, while
the sign-off step ran beside it, and on ``27d99f7``, with this record, in
1,166 s.

Mutants
=======

Sign-off's mutant check passes at both levels with one survivor each, the
same two as in release 1.0. Each was examined outside the repository on the
tool's mutated netlist and on the RTL:

.. list-table::
   :header-rows: 1

   * - Survivor
     - Finding
   * - top, mutant 1: ``rtl/farrow_slot.sv:51``, bit 2 of the last
       compressor's sum in lane 6's linear term inverted
     - The carry word's bits 0 to 2 are always 0 there, so the flip stays in
       bit 2 of the total, and the rounding keeps bits 11 and up. An
       exhaustive model of the tree (2,097,152 inputs), a bounded Yosys
       proof of ``farrow_slot`` against a copy with the bit inverted
       (``sat -seq 8``, which fails as it should when bit 11 is inverted
       instead) and 20 million random cycles found no change of the
       sample. Every top run gives the same log with and without it.
   * - tile, mutant 92: ``rtl/loop_filter.sv:96``, ``!rst_n`` stuck at 0
       in the integrator's clock-gate enable
     - The frequency register clears one edge later when a core reset
       starts with the lane active and no detector word valid. The
       difference dies out within 13 edges, inside the reset, and reaches
       no valid bit, shadow or port. In all nine tile runs and in 120
       further resets in traffic, every output was equal in every cycle
       with and without it (16 and 60 resets activated it).

No test can catch either at the ports, so none was added.

Clean-checkout run
==================

``RELEASE=1 make signoff`` was then run as one command on a fresh clone of
``33d0d4c`` (the release 1.1 record, which changes no input of the flow)
with an empty build folder. It built both levels to GDS and the hand-off
views, ran sign-off at both levels and every check of the project's own,
and ended with ``0 steps failed``::

    signoff_cdr_lane: passed
    signoff_alkaid_cdr: passed
    signoff_cdr_lane_lock: passed
    signoff_alkaid_cdr_lock: passed
    0 steps failed

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - ``cdr_lane``, synthesis to GDS and the three timing views
     - 36 min (detailed routing 20 min)
   * - ``alkaid_cdr``, synthesis to GDS and the three timing views
     - 90 min (detailed routing 38 min, hold ECO 40 min)
   * - sign-off of the four configurations and the project's own checks
     - 2 h 14 min (``alkaid_cdr`` 71 min, DRC 3 of 3 items in 3,799 s)
   * - whole run
     - 4 h 20 min

The stages ran slower than in the first release 1.1 build, with the same
thread counts, but gave the same results. The hold ECO again found 214
endpoints and routed 207 delay cells to 0 violations. Every hand-off view
equals the first build's: the netlists, LEF and Liberty views byte for
byte, the SPEF files but for their date line, and the GDS files record for
record but for their date records. The verdicts and figures are those of
the tables above: ``cdr_lane`` SIGNOFF PASS with the release bars (28
checks), ``alkaid_cdr`` SIGNOFF PASS with the release bars (30 checks; setup
+190.7 ps, hold +7.6 ps, 190.1 mW), ``cdr_lane_lock`` SIGNOFF OPEN (21
passed) and ``alkaid_cdr_lock`` SIGNOFF OPEN (22 passed) on their
listed rows, and all 13 own-check steps passed, flat timing with the same
slacks, loop slacks and balance.

CI on a fresh clone of ``edc0cd4``, the commit of this section, passed 10
steps in 1,228 s.

Not done
========

The requirement-8 configurations stay open on their rows. The sign-off
command ran without ``--release`` on them, since an open row fails the
release bars by design.

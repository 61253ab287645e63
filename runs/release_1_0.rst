=========================
Release 1.0 sign-off run
=========================

Release 1.0 was built by ``make signoff`` in a fresh clone of commit
``89610ab`` with an empty build folder, with ``RELEASE=1 RECORD=1``. Before
any step read it, the clone was brought forward to ``dcd09aa``, which drops
the port-skew row from ``signoff/pending`` and changes nothing that the
flow reads; the manifest of the views names ``dcd09aa`` (clean). The build
ran on 4 threads (8 in detailed routing and the hold ECO).

Build
=====

.. list-table::
   :header-rows: 1

   * - Level
     - Stages
     - Time
   * - ``cdr_lane``
     - synthesis to GDS and the three timing views
     - 35 min (detailed routing 17 min)
   * - ``alkaid_cdr``
     - synthesis to GDS and the three timing views
     - 74 min (detailed routing 29 min, hold ECO 32 min)
   * - both
     - hand-off views and manifest
     - under 1 min

The tile's sign-off figures equal those recorded from the working build
before it. The top's hold ECO found 248 endpoints under its
15 ps margin (worst -1.0 ps), added 266 delay cells and routed them to 0
violations::

    [INFO RSZ-0046] Found 248 endpoints with hold violations.
    hold ECO: 266 buffers, 532 nets routed again
    [INFO DRT-0199]   Number of violations = 0.

Sign-off step
=============

The sign-off step of ``make signoff`` failed in five ways that were faults
of the project's scripts and lists, not of the layout. Each was fixed, and
the affected runs were repeated on the same build:

.. list-table::
   :header-rows: 1

   * - What failed
     - Cause
     - Fix
   * - both main configurations stopped at once
     - ``signoff`` refuses ``--release`` with ``--record``: "CI and releases
       compare figures with the record; write it in a run of your own"
     - ``RECORD=1`` only without ``RELEASE``; the figures were recorded by a
       run of their own and committed (``fc64111``) before the release runs
   * - ``alkaid_cdr_lock`` killed
     - the two top configurations ran side by side; the kernel ended the
       routing check's OpenROAD (7.3 GB) and the run itself out of memory
     - the two top runs go one after the other
   * - both requirement-8 configurations FAIL, not OPEN
     - coverage, mutants, power, IR drop and the throughput goal need a
       passing run, and the record had no rows for them
     - listed in ``signoff/pending`` with the main configurations' figures;
       recorded with ``--record``
   * - the top's power read 52.8 mW and ``levels`` failed in the record run
     - the top ran before the tile's own run existed, so each tile counted
       only its Liberty view, without the 17.15 mW of its own run
     - the top waits for the tile's run; power and IR drop recorded again
       after it (190.1 mW, 1.91%)
   * - ``make flat-timing-bad``
     - the faulty input added a source latency, which the insertion line no
       longer counts since it measures from the port
     - the faulty input doubles the clock paths' late delay instead, and the
       insertion line fails on it (1,040.4 ps)

``make flat-timing`` fails on its balance item, which is listed (see
``alkaid_cdr_clock.rst``). Every other own check passed in the run.

Verdicts
========

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Verdict
   * - ``signoff run signoff/cdr_lane.toml --release``
     - ``dcd09aa``
     - SIGNOFF PASS, 28 checks passed
   * - ``signoff run signoff/alkaid_cdr.toml --release``
     - ``fc64111``
     - SIGNOFF PASS, 30 checks passed (62 minutes, DRC 3 of 3 items in
       3,736 s)
   * - ``signoff run signoff/cdr_lane_lock.toml --record``
     - ``264fb8e``
     - SIGNOFF OPEN (bench, coverage, mutants, gatesim, power, IR, goals),
       20 checks passed
   * - ``signoff run signoff/alkaid_cdr_lock.toml --record``
     - ``264fb8e``
     - SIGNOFF FAIL on ``levels`` alone, which read the tile's
       requirement-8 report of the first, failed sign-off step; open on
       bench, coverage, mutants, gatesim, power, IR and goals; 21 checks
       passed
   * - ``make four-state``, ``loop-latency``, ``scan-shift``,
       ``physical-figures``, ``check-views``, and their ``-bad`` targets,
       ``manifest-bad``
     - ``dcd09aa``
     - passed
   * - ``make flat-timing``
     - ``dcd09aa``
     - failed on its balance item only (listed)
   * - ``make flat-timing-bad``
     - ``76bee1a``
     - passed, on the release build

Figures
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - ``cdr_lane``
     - ``alkaid_cdr``
   * - setup at SS
     - +10.0 ps
     - +185.2 ps
   * - hold at FF
     - +7.8 ps
     - +4.0 ps (at an SRAM data input, an estimate)
   * - port skew at SS, ``clk``
     -
     - 22.2 ps (at most 47.05 ps), 0 of 523 registers over
   * - clock slew at TT
     - 35.5 ps
     - 47.0 ps
   * - mean ``clk`` arrival at SS, TT, FF
     -
     - 419.6, 334.2, 287.5 ps
   * - power at SS, sustained workload
     - 17.15 mW
     - 190.1 mW with eight tiles and SRAMs at 3 mW each (estimate)
   * - static IR drop
     - 0.23%
     - VDD 1.90%, VSS 1.91% (estimate)
   * - standard cells, routed
     - 37,986
     - 12,437, of them 2,223 delay cells from hold repair
   * - SLVT share
     - 1.2%
     - 0.7% (macro 1.1%)
   * - coverage, mutants
     - 100%; 30 of 30 and 19 of 20
     - 100%; 29 of 30 and 20 of 20
   * - flat timing
     - loops single-cycle in all lanes (decision +605.85 ps, integrator
       +156.08 ps, phase +62.89 ps); setup +10.0 ps, hold +28.9 ps (SS) and
       +4.0 ps (FF); insertion ``clk`` 546.2 ps, ``ring_clk`` 426.0 ps
     -

After the release runs, both requirement-8 configurations ran again in
the order that ``scripts/signoff.sh`` now uses, tile first, on the same build
at ``f4ea52d``: ``cdr_lane_lock`` gave SIGNOFF OPEN with 21 checks passed and
``alkaid_cdr_lock`` SIGNOFF OPEN with 22 passed (open: bench, coverage,
mutants, gatesim, power, IR, levels, goals), so both now stand open only on
their listed rows. CI on a fresh clone of ``85f672c`` passed, 10 steps in
1,105 s.

Not done
========

``make signoff`` did not pass in one piece. Its build is the release build,
but its sign-off step was repeated by hand, run by run, on that build after
the fixes above, so no single ``make signoff`` has yet passed from start to
end. The scripts as committed now run the configurations in the order that
worked.

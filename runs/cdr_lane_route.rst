=========================================
cdr_lane: clock tree, routing and GDS
=========================================

Both runs take the tile from the scan netlist through the clock tree
(``cts.tcl``), global and detailed routing (``global_route.tcl``,
``detail_route.tcl``), Vt recovery (``vt_recovery.tcl``), extraction and
final timing (``final.tcl``) and the GDS (``gds.sh``), at 4 threads and 8 for
detailed routing. Timing is at SS for setup and FF for hold, with 5% derates
and the specification's uncertainty.

First routed tile, 119.232 x 86.4 um
====================================

The tree builder met the placed tile's timing after repair at both corners
(worst setup +2.6 ps, hold +9.0 ps). Global routing had no overflow (M2 at
48%, M5 at 2%), and repair on its parasitics ended at -5.0 ps. Detailed
routing converged in five iterations::

    [INFO DRT-0199]   Number of violations = 6889.
    [INFO DRT-0199]   Number of violations = 704.
    [INFO DRT-0199]   Number of violations = 363.
    [INFO DRT-0199]   Number of violations = 7.
    [INFO DRT-0199]   Number of violations = 0.

Extraction gave +19.0 ps of setup and +7.5 ps of hold. The first Vt recovery
read its slack without parasitics, because ``extract_parasitics`` alone does
not annotate the timer::

    worst setup slack before recovery: 95.46 ps
    returned to LVT: 6844 cells, SLVT now 41 of 38001 (0.1%)

and the final stage then saw ``wns max -99.68`` on the detector-to-phase
loop path. The stage now writes the extracted SPEF and reads it back, and
agrees with the final stage (+18.99 ps before recovery, +10.28 ps after,
6,421 cells returned).

Sign-off on this tile passed slack, clocks, corners, equivalence, routing,
DRC and LVS, and failed two items of its own:

- ``electrical``: ``slew/func/SS: 90 pins over; worst
  interpolate/slot[0].interpolate/_3262_/A2 0.7685 ns (at most 0.32)``. One
  TIELO cell drove 120 loads across all eight slots, because a constant
  crosses into the kept slot modules. ``place.tcl`` now gives each load a
  tie of its own (``repair_tie_fanout``).
- utilization 49.7% against the specification's 58%. The outline was
  derived again from this tile's 4,862 um2 of cells and 36.5 um2 of taps
  (the specification, section Floorplan).

Power and IR drop could not run, because the workload run fails on
requirement 8 on the final netlist too. They now take their activity from the
random-input run.

Tile at 58%, 113.184 x 77.76 um
================================

The slot regions shrank to 11.664 x 45.36 um, the centre channel to 6.4 um,
and the placement density rose to 0.66.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ps)
     - Hold (ps)
     - Other
   * - placement (ideal clocks)
     - -6.9
     - +15.7
     - 57.4% utilization
   * - clock tree and repair
     - -4.2
     - +6.3
     -
   * - global route and repair
     - -6.2
     - +9.1
     - no overflow, M2 at 55%
   * - detailed route
     -
     -
     - 0 violations in 1,130 s
   * - Vt recovery (extracted)
     - +8.3, then +8.4
     -
     - 6,400 of 6,818 SLVT cells returned to LVT
   * - final (extracted, SS and FF)
     - +8.4
     - +7.8
     - 418 SLVT cells (1.1%)

Sign-off (``signoff run signoff/cdr_lane.toml``) passed 22 checks, among
them slack, clocks, electrical, power, IR drop, routing, DRC and LVS. Its
figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup, hold slack
     - +8.4 ps, +7.8 ps
   * - utilization
     - 58.3% (4,859 um2 of cells in a 8,393 um2 core)
   * - clock latency, skew, port skew, clock slew
     - 188 ps, 30 ps, 11 ps, 30.5 ps
   * - power at SS (random-input run)
     - 10.06 mW, 0.45 mW of it leakage
   * - static IR drop
     - 0.23% (1.46 mV), limit 1%
   * - wire length
     - 152,104 um, 0 router violations, 0 DRC violations

Open at the tile: the bench runs, gate-level runs, coverage and mutants that
fail on requirement 8, and the throughput goal, whose figure is read only
from a passing workload run (all in ``signoff/pending``). The DRC deck ran on
36 of 96 windows, as sign-off draws them.

Rebuild with every flop on a chain
==================================

The tile was built again from its scan stage after the synchronizers' first
stages became scan flops stitched ahead of their second stages and the reset
synchronizers' first stages took a NAND2 scan gate. Its views now carry the
tile's mean register latency at SS (163.3 ps for ``clk``, 131.5 ps for
``ring_clk``) and declare VDD and VSS as supply pins. Vt recovery leaves
clock buffers alone.

The full ``signoff run`` gave SIGNOFF PASS, 27 checks::

    SIGNOFF PASS cdr_lane: 27 passed; not applicable: frozen, macros,
    antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - setup, hold
     - +8.4 ps, +7.8 ps
     - +10.0 ps, +7.8 ps
   * - utilization, SLVT
     - 58.3%, 1.1%
     - 57.9%, 1.2%
   * - clock latency, skew, slew at TT
     - 188 ps, 30 ps, not recorded
     - 187.4 ps, 28.5 ps, 35.5 ps
   * - power, IR drop
     - 10.06 mW, 0.23% (random input)
     - 17.15 mW, 0.23% (sustained workload)
   * - coverage, mutants
     - could not run
     - 100% of lines and branches; 30 of 30 and 19 of 20
   * - lane throughput
     - no figure
     - 7.992 symbols per cycle

The requirement-8 runs of the tile (``cdr_lane_lock``) were run on the RTL
and both netlists with ``--only lock,design,bench,gatesim``: bench and
gatesim stay open on their pending rows, with the same error counts as the
model. A full run of that configuration was not made.

====================================
Release 1.2: power and area recovery
====================================

Release 1.2 takes back power and area that closure spent in release 1.1,
with the function, the clocks, the outlines and the release 1.1 bars
unchanged. This record keeps the runs that decided it, in order.

Power figure with each SRAM counted once
========================================

The top's locked limits no longer add 3 mW to each SRAM, because the
SRAM's Liberty already gives 2.99 mW an instance at SS on the sustained
workload (2.86 mW internal, 0.13 mW leakage). Release 1.1's 190.1 mW had
counted the SRAMs twice. Both top configurations now name the tile's main
run (``build/signoff/cdr_lane/report.json``) as the ``cdr_lane`` macro's
report, because the power and ``levels`` checks otherwise read whichever
tile run they find, and after ``cdr_lane_lock`` has finished that is its
OPEN report, which counts each tile at 0 mW.

The run below was started on the release 1.1 build after both tile runs
had finished (``cdr_lane`` at 20:14, ``cdr_lane_lock`` at 20:28), with the
new limits::

    signoff run signoff/alkaid_cdr.toml --only power,ir,levels -j 4 --out build/signoff/alkaid_cdr_power

    PASS  power        4 of 4 items passed, 70 s
            note: each cdr_lane counts with the 17.15 mW of its own run
    PASS  ir           2 of 2 items passed, 394 s
    PASS  levels       1 of 1 items passed, 0 s
    figures: power_mw=166.11

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 as recorded
     - Release 1.1 build, SRAMs counted once
   * - macro power at SS, sustained workload
     - 190.1 mW
     - 166.1 mW (estimate)
   * - static drop at the top, VDD and VSS
     - 1.90%, 1.91%
     - 1.88% (11.8 mV), 1.90% (11.9 mV)
   * - current per rail
     - 302 mA
     - 264 mA

Of the 166.1 mW, 161.1 mW are macros (eight tiles at 17.15 mW and eight
SRAMs at 2.99 mW) and 5.0 mW the top's own cells. ``runs/signoff.csv``
still holds 190.1 mW for the top, so a run with the release bars compares
against it until the figures are recorded again.

Where the power goes in release 1.1
===================================

``make power-report`` on the release 1.1 build, with the project's own
activity from the sustained workload on the final netlists (SS):

.. list-table::
   :header-rows: 1

   * - Part
     - Power
   * - one tile
     - 17.22 mW: combinational 11.14, registers 4.71, clock network 1.37;
       leakage 0.41 of it
   * - tile units
     - interpolator 8.80, FFE 2.92, detector 1.30, slicer 1.30, phase loop
       0.62, input registers 0.33, loop filter 0.22, clock tree 1.36 mW
   * - top standard cells
     - 4.99 mW: clock trunks 1.35, leaf trees 0.97, ADC input registers
       0.95, packers 0.66, capture control 0.40, hold delay cells 0.30
       (2,208 cells), port buffers 0.18, ring nodes 0.08 mW
   * - macro
     - 166.7 mW with eight tiles at 17.22 mW and eight SRAMs at 2.99 mW
   * - at TT
     - tile 20.63 mW, macro 194.8 mW

The sign-off tool's own run gives 17.15 mW for the tile on the same
netlist. The report's activity window starts after both resets, and over
the whole simulation the same flow gives 17.155 mW. In the tile, the
scan flops (2,575 SDFHx1, 4.70 mW), the carry-save compressors' XNOR2x2
(5,256 cells, 2.56 mW) and MAJx2 (3,282 cells, 1.24 mW) take half the
power. Synthesis picks the x2 XNOR because the x1 is the larger cell, and
the platform's list bars every smaller one.

The tile's datapath registers change on 40 to 48% of cycles in the
sustained workload (Q toggles per cycle over each unit's registers: input
registers 0.48, slicer 0.47, detector 0.48, interpolator 0.40, FFE 0.41,
phase loop 0.20, loop filter 0.23). The 221 configuration registers sit
behind their clock gates, whose enables are on 0.3 to 0.7% of the time, and the
116 loop registers behind gates that are on in 99.9%. Only about 90
datapath registers of 2,238 hold their value (constant bits of narrow
words), so clock gating has no register group to take, and the RTL stays
as it is.

The top's 2,208 hold delay cells, by the class of path that each sits on
(``build/power_report/alkaid_cdr_SS.hold.txt``). Slack before repair is
taken with the cells removed and placement estimates, which put the clock
arrivals later than extraction does, so those figures are pessimistic:

.. list-table::
   :header-rows: 1

   * - Class
     - Cells
     - Worst hold at FF before repair
     - Cause
   * - ADC port to ADC input register
     - 773
     - -94.4 ps, all 384 below 0
     - The budget starts at the mean clock arrival over the top's
       registers, while the ADC registers are balanced to the tile's
       internal latency, 53 ps later at FF with the late derate, and the
       port-to-register path is 12 ps
   * - ADC register to tile and SRAM data
     - 282
     - -19.1 ps, 146 below 0
     - the SRAM's 50 ps hold time at its data pins, whose clock was taken
       from the ADC registers' own leaf
   * - scan links
     - 600
     - -96.8 ps, 238 below 0
     - flop-to-flop links between leaves of different roots (gated and
       ungated capture registers, lane to lane), and the 15 ps margin on
       every path
   * - SRAM address and enable
     - 145
     - -97.1 ps, 143 below 0
     - the SRAM's 50 ps hold time, with its clock no earlier than the
       capture registers that drive it
   * - tile to capture and packer
     - 34
     - -38.9 ps, 23 below 0
     - tile outputs launched from the tile's late leaves into strip
       registers, plus the 15 ps view margin
   * - ring
     - 37
     - -49.7 ps, 28 below 0
     - ``ring_clk`` arrival spread along the die
   * - capture control, other
     - 337
     - -97.1 ps, 206 below 0
     - as for the SRAM and scan classes, inside the capture control

With the cells in place every class is positive at FF and SS on the
extracted parasitics (worst +10.8 ps, an SRAM input). Before repair 1,168
endpoints missed hold at FF, and repair gave them 2,208 cells, with the
15 ps margin on every path.

Tile cell choice
================

The platform's list bars every cell below x1 and the x1p5 sizes (``*xp*``,
``*x1p*``), with the reason "to ease congestion". Four runs of the tile
tested that reason and the alternatives.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - A
     - small cells allowed in synthesis and in every stage
     - 35,984 cells and 3,746 um2 from synthesis (38,298 and 4,643 in
       release 1.1); placed 3,940 um2, 47.3% of the unchanged core; global
       route without overflow, 186 mm of wire against 204, WNS -39.8 ps
       on the estimate; detailed route 0 violations in 1,022 s; after
       extraction setup +4.6 ps, and Vt recovery returned 12,306 SLVT cells
       (1.1% left). Sign-off ``--only power,slack``: 13.14 mW, setup
       +4.7 ps, hold -2.9 ps at one ring-domain scan input at FF
   * - B
     - A, with ``repair_timing -recover_power 100`` after setup repair at
       the clock tree and at global route
     - WNS -56.7 ps and TNS -12.5 ns at global route; stopped there
   * - C
     - release 1.1's synthesis, small cells allowed to the resizer, power
       recovery as in B
     - 3,931 cells downsized, WNS -65 ps at the start of global route and
       -39.9 ps after repair; after detailed routing -9.2 ps. Sign-off:
       17.03 mW (-0.7%), setup -9.2 ps
   * - D
     - A in a core shrunk to 100.2 x 69.1 um, so that the small cells sit
       at 57.2%, the specification's density
     - global route without overflow (M2 59.8% used), detailed route
       0 violations in 1,143 s

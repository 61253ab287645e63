=====================================
alkaid_cdr: clock trees and routing
=====================================

The top runs on the routed tile's views (113.184 x 77.76 um): its LEF, and
Liberty for SS, TT and FF written one corner a session from the routed tile
with its SPEF. The die is 994.896 x 142.02 um. Stages after placement are
the clk trunk (``top_clock_trunk.tcl``), the trees under its taps with the
balancing chains and repair (``top_cts.tcl``), then the stages that the tile
uses.

Trunk and trees
===============

The trunk is a binary tree of BUFx12 buffers 2.7 um under the tile row, seven
hops of 61.56 um from the root at the middle channel to each tap at a tile
centre. Building the trees under the taps in the same session as the trunk
failed, because the tree builder did not find the new tap nets (the timer's
clock network is not updated for nets made in the session), so the trunk is
a stage of its own.

On the placed tile's views the tile's clock pin carried 1.08 pF (no tree in
the tile yet) and the tree put the tile pins at 1,352 ps. With the routed
views the pin is 10 fF, and the tile's Liberty gives 180 to 196 ps of
internal clock-tree path delay. The tree builder then left the lane's
registers later than the tiles' registers, not earlier::

    balance clk_0: 0 buffers, registers 510.0 ps, tiles 431.6 ps

so the balancing step delays whichever side is earlier. A first version put
its chain ahead of the whole tap net, which delayed the registers with the
tile, because the tile's branch and the registers' branches share their
first buffer; it now splits where the tile's path branches off. The final
balance at the slow corner:

.. list-table::
   :header-rows: 1

   * - Clock
     - Chain
     - Registers (ps)
     - Tiles (ps)
   * - ``clk``, lanes 0 to 7
     - one BUFx4 ahead of each tile
     - 497.5 to 501.9
     - 489.6 to 497.6
   * - ``ring_clk``
     - two BUFx4 ahead of each tile
     - 408.5
     - 405.5

Hold repair after the tree found 1,693 endpoints, worst -164.8 ps at scan
inputs of the ring nodes, and at the usual limit of 20% of the cells it
stopped with 4,477 buffers (RSZ-0060). With the limit raised it added 6,320
buffers, +0.6% of the area, and the tree stage ended at +11.1 ps setup and
+8.5 ps hold on placement estimates.

Clock layers
============

With clock nets free on M4 to M7, global routing had no overflow but put
most clock wire on M4 (2,044 of 4,199 guide units), the trunk's hops among
them, against the M6 resistance that the trees were built for::

    worst slack max -183.17
    worst slack min -151.49

and repair ended at -18.8 ps setup and -21.0 ps hold, with two ``ring_clk``
leaf buffers over the 320 ps slew limit. The clock nets now stay on M6 and
M7. The next run's global routing read -152.1 ps setup and -80.8 ps hold
before repair and -15.9 ps and -46.0 ps after it; its worst setup paths are
the flow's own ``scan_en`` paths, which sign-off holds by case analysis.

Routing and sign-off
====================

Detailed routing took about 40 minutes at 8 threads and converged to no
violation::

    [INFO DRT-0199]   Number of violations = 2749.
    [INFO DRT-0199]   Number of violations = 151.
    [INFO DRT-0199]   Number of violations = 57.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.

Vt recovery returned all 1,802 SLVT cells of the top to LVT. Sign-off
(``signoff run signoff/alkaid_cdr.toml``) passed 16 checks, among them
placement, macros, grid, crossings, constraints, exceptions, routing, DRC
(0 violations on 300 of 1,500 windows) and LVS.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack (SS, TT, FF)
     - +100.1, +205.4, +264.3 ps
   * - hold slack (SS, TT, FF)
     - -30.5, -26.4, -28.6 ps (21, 42 and 138 of 5,034 endpoints)
   * - clock latency, skew, slew
     - 485 ps, 256 ps, 220 ps
   * - port skew
     - 49.8 ps against 47.05 ps at one of 521 port registers
   * - placed cells, cell area
     - 16,995, 1,993 um2 (of them about 7,000 hold buffers)
   * - wire length, vias
     - 172,574 um, 129,783

Its misses, each in ``signoff/pending``: hold, the clock slew of the
``ring_clk`` leaves (337 of 2,020 pins over 60 ps at TT, two clock-gate pins
over the 0.32 ns limit), the port skew of one ADC register, and the tiles'
``scan_in`` pins in the equivalence checks, which the ``[[inserted]]`` table
cannot name. The first run named the power workload by a shortened run
name, and the second ran its ring at 2.5 ns against the 10 ns that mode func
signs off, so power and IR drop failed to run in both; the third setting,
``+test=capture +ring_ns=10``, ran them alone
(``signoff run signoff/alkaid_cdr.toml --only power,ir``)::

    PASS  power        4 of 4 items passed, 85 s
    FAIL  ir           1 of 2 items passed, 495 s
            fail drop/VSS: 2.0675 % (at most 2), 13 mV at lanes[7].memory/memory (976.472, 22.944)
    figures: power_mw=133.95

The bump columns alternate from the west edge, so VSS has one column fewer
than VDD (114 feed points against 120) and none over the east end, where
lane 7's SRAM sits. Power counts each tile with its own run's 10.06 mW and
each SRAM at 3 mW, so both figures are estimates.

The project's own checks on the routed top: ``make scan-shift`` passes on all
four chains (6,960, 6,960, 6,952 and 1,664 flops through the eight tiles),
``make physical-figures`` passes (SLVT 0.0% at the top, 1.1% in the tile,
1.0% over the macro; channels 9.936 um; 7.005:1). ``make flat-timing``
shows both loops single-cycle in every lane at SS (worst setup slack 68 ps,
on the phase loop) and FF, and fails on hold (-83.2 ps at SS where the tiles'
own registers meet the top's tree) and on insertion: 740.3 ps for ``clk``
and 619.1 ps for ``ring_clk`` against 595 ps. The trunk's hops take about
45 ps each, twice the estimate, and the balancing buffer ahead of each tile
drives 25 fF at 92 ps of slew.

A hold ECO on the routed database (``flow/scripts/eco_hold.tcl``) found
-30.6 ps with extracted parasitics and added 256 buffers on 511 nets, but its
detailed routing had not finished when the session's time ran out, with the
sign-off DRC taking every core; it is not yet a stage of the flow.

Next steps, from these figures: a VSS bump column over the east end,
shorter trunk hops with the trunk's wires
held to M6 and M7 by rule, the balancing buffer placed next to the tile's
clock pin, ``ring_clk`` clusters bounded to one lane, and the hold ECO as a
stage after detailed routing.

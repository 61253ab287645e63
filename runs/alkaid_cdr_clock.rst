alkaid_cdr: clock trees rebuilt
===============================

The first routed top missed clock insertion through the hierarchy (``clk``
740.3 ps, ``ring_clk`` 619.1 ps against 595 ps), hold (-30.5 ps at SS after
about 7,000 hold buffers, -83.2 ps in flat timing), clock slew (220 ps at TT
against 60 ps) and port skew (48.6 ps against 47.05 ps). This record covers
the rebuild of both clocks' structure, judged at global route and then routed
to GDS on the rebuilt tile (synchronizer and reset flops on the chains, the
tile's views carrying its mean register latency).

Trunk
=====

The first trunk's hop was an LVT BUFx12 every half lane pitch (61.56 um),
about 45 ps a hop and 330 ps from the root to a tap. A hop's wire on M6 over
a whole pitch has about 18 ps of its own delay, so most of the hop was the
buffer. The new trunk takes whole-pitch hops of SLVT BUFx16f, four buffers
from the root to each tile centre, one trunk for each clock. Extracted, at
SS with the late derate::

    clock_trunk_root/Y (BUFx16f_ASAP7_75t_SL)        27.4   45.0
    clock_trunk_west_1/Y (BUFx16f_ASAP7_75t_SL)      61.8  106.8
    clock_trunk_west_2/Y (BUFx16f_ASAP7_75t_SL)      60.2  167.0
    clock_trunk_branch_m3/Y (BUFx16f_ASAP7_75t_SL)   65.9  232.8

The tiles' clock pins, each driven by a tap buffer of its own, sit at 257.7
to 266.3 ps (SS, mean of early and late), against about 532 ps behind the
first layout's tap trees and balancing buffers.

Trees under the lanes
=====================

Each lane has a register root in the south strip and one in the north strip
for the packers, whose tree from the south had reached them over the tiles
with up to 278 ps of slew at TT at global route. The tree builder's nets
whose loads spread over more than 30 um are split in two, and its leaves are
BUFx12; each SRAM has a leaf buffer of its own. At global route 6 clock pins
remained over 60 ps at TT (60.3 to 60.4 ps), against 218 with one root a lane.

The balance step reads the tile's mean register latency from its views (163.3
ps for ``clk``, 131.5 ps for ``ring_clk``) and delays each root until its
registers' mean matches the tile's pin plus that latency; 23 BUFx4 and one
trimmed buffer a root left every lane within 3.7 ps on placement estimates.

Hold repair used the kit's HB delay cells: 1,406 cells after the tree, 171 at
global route and 292 in the hold ECO on the routed database, which keeps
15 ps of margin for the tiles' views (their one clock-to-output table reads
10 to 14 ps later than flat timing's earliest). The top has 12,048 standard
cells against 16,995.

Results
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - First layout
     - Rebuilt trees
   * - flat insertion, ``clk`` / ``ring_clk`` (SS, late derate)
     - 740.3 / 619.1 ps
     - 570.0 / 438.7 ps
   * - flat hold, SS / FF
     - -83.2 / -63.5 ps
     - +21.8 / +7.4 ps
   * - flat setup, SS
     - +6.4 ps
     - +10.0 ps
   * - sign-off hold at the top, all corners
     - -30.5 ps
     - met
   * - clock pins over 60 ps at TT
     - 337 (``ring_clk``) and 131 (``clk``)
     - none
   * - port skew, ``clk`` at SS
     - 48.6 ps at one of 521 registers
     - 51.5 ps at 20 of 523 registers (**miss**)
   * - top standard cells (hold cells)
     - 16,995 (about 7,000)
     - 12,048 (1,869)
   * - SLVT share at the top
     - 0.0%
     - 0.5%

Port skew
=========

The port registers must lie within 5% of the period (47.05 ps) of the mean
arrival over the top's registers. The ADC registers sit at 362.6 to 405.3 ps
and the PCS registers at 371.3 to 433.2 ps against a mean of 414.0 ps. Two
causes add up. The clock gates' registers (capture and ring results, about
a third of the top's ``clk`` registers) come 30 to 60 ps after the ungated
ones, because the tree builder does not balance gated branches, and they pull
the mean away from the ADC registers. The lanes' trees, balanced within 4 ps
on placement estimates, spread by 31 ps once extracted (ADC register means
from 370.8 ps in lane 0 to 402.0 ps in lane 4).

The next layout gives each lane's clock gates a root of their own, so that
the registers behind them are balanced to the tile apart from the others.
On placement estimates it leaves every root within 17 ps of its tile, the
gated roots of lanes 0, 3 and 5 later than the tile by 17.0, 6.8 and
11.2 ps. Routed (0 violations) and extracted, before its hold ECO, the port
registers lie within 22.3 ps of the mean arrival at SS, measured with the
same mean as sign-off's (``::clock_arrival::latencies``)::

    PORTSKEW SS mean 419.5 worst 22.3 at lanes[5].packer/pcs_data[8], 0 of 520 over 47.05
    PORTSKEW TT mean 334.1 worst 22.1 at lanes[5].packer/pcs_data[8], 0 of 520 over 47.05
    PORTSKEW FF mean 287.4 worst 20.9 at lanes[5].packer/pcs_data[8], 0 of 520 over 47.05

The same measurement on the recorded layout gave 51.5 ps with 20 registers
over, as sign-off did.

The layout with gate roots was built again from the sources by the release
build (``release_1_0.rst``, commit ``dcd09aa``) and signed off. Sign-off's
port skew agrees with the measurement before the ECO, and every other clock
figure holds or improves:

.. list-table::
   :header-rows: 1

   * - Figure
     - Without gate roots (``c7fd2de``)
     - With gate roots (``dcd09aa``)
   * - port skew at SS, ``clk``
     - 51.5 ps, 20 of 523 registers over (miss)
     - 22.2 ps, 0 of 523 over
   * - port skew at FF, ``clk``
     -
     - 20.8 ps
   * - mean ``clk`` arrival at SS, TT, FF
     - 414.0, 329.7, 283.7 ps
     - 419.6, 334.2, 287.5 ps
   * - mean ``ring_clk`` arrival at SS, TT, FF
     - 376.3, 302.0, 262.0 ps
     - 369.4, 296.0, 256.4 ps
   * - clock slew at TT
     - 46.9 ps
     - 47.0 ps
   * - hold at FF (sign-off)
     - +6.3 ps
     - +4.0 ps, at an SRAM data input (estimate)
   * - flat insertion, ``clk`` and ``ring_clk``
     - 570.0 and 438.7 ps
     - 546.2 and 426.0 ps
   * - flat balance, ``clk`` and ``ring_clk`` (limit 10 ps)
     - 17.7 ps (lane 0) and 10.4 ps (lane 6)
     - 15.6 ps (lane 3) and 13.3 ps (lane 1)
   * - hold cells in the final netlist
     - 1,869
     - 2,223

Flat timing's balance item, which holds each lane's mean arrival at its top
registers within 10 ps of the tile's, still misses. Its report now lists
every lane (``make flat-timing`` on the release build, mean of early and
late arrival, in ps):

.. list-table::
   :header-rows: 1

   * - Lane
     - ``clk`` at SS, tile minus top
     - ``clk`` at FF
     - ``ring_clk`` at SS
     - ``ring_clk`` at FF
   * - 0
     - 8.7
     - 12.8
     - 5.8
     - 3.5
   * - 1
     - 13.0
     - 13.4
     - 13.3
     - 8.2
   * - 2
     - 12.5
     - 12.0
     - 11.2
     - 6.4
   * - 3
     - 15.6
     - 15.2
     - 11.4
     - 6.4
   * - 4
     - 11.2
     - 12.3
     - 11.3
     - 6.5
   * - 5
     - 9.0
     - 11.4
     - 5.3
     - 3.2
   * - 6
     - 10.2
     - 10.4
     - 6.2
     - 3.9
   * - 7
     - 11.7
     - 11.8
     - 13.1
     - 8.1

In every lane the top's registers come early, by 11.5 ps on average for
``clk`` at SS, and the lanes lie within 4 ps of that mean. The miss is
therefore mostly a common offset, not a spread between lanes. The tile's
side was read first: in flat timing the loads of each tile's clock pin
see 262 to 278 ps and the tile's registers 424 to 439 ps, so the tile's own
tree takes 161 to 164 ps in place, as its views state (163.3 ps). The
offset is on the top's side. Timed at the top with its extracted
parasitics, each lane's registers arrive 150.5 to 157.4 ps after its tile's
pin, against the 163.3 ps that the balance step aimed at on placement
estimates. The balance step also left residuals on placement estimates of
up to 9.7 ps early on register roots and up to 17 ps late on three
clock-gate roots (``6_cts.log``), because its smallest trim is a whole
buffer of about 9 ps and a late root only delays the tile's tap beyond half
a BUFx4. A third attempt would balance to the extracted relation between
the tile's pin and the top's registers, measured after routing, and not to
the placement estimate. It has not been run, so the item stays open in the
pending list with these figures.

Third attempt: an allowance on the balance target
=================================================

The balance step now aims each lane's roots at the tile's latency plus an
allowance for the placement estimate's bias (``clock_balance_allowance`` in
``flow/alkaid_cdr.tcl``). A first trial took the release build's placed
database, set the allowance to the release's mean offsets (11.5 ps for
``clk``, 9.7 ps for ``ring_clk``) and ran the top from its clock trunk to the
final stage (hold ECO: 207 endpoints, 205 delay cells, 0 routing
violations). ``make flat-timing`` on it, against the release tile:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release build
     - First trial
   * - balance ``clk``, SS (worst lane)
     - 15.6 ps (lane 3)
     - 7.0 ps (lane 3), lanes from -1.4 to 7.0 ps
   * - balance ``clk``, FF (worst lane)
     - 15.2 ps (lane 3)
     - 11.6 ps (lane 0, miss), lanes from 3.6 to 11.6 ps
   * - balance ``ring_clk``, SS and FF
     - 13.3 and 8.2 ps
     - -5.4 and -2.9 ps
   * - flat setup, hold at SS, hold at FF
     - +10.0, +28.9, +4.0 ps
     - +10.0, +28.9, +7.4 ps
   * - insertion ``clk``, ``ring_clk``
     - 546.2, 426.0 ps
     - 548.4, 428.1 ps

Sign-off's timing checks on the trial (``--only clocks,slack,electrical,corners``,
not a sign-off) passed: setup +156.1 ps, hold +7.6 ps, port skew 22.2 ps
before and 29.1 ps now, clock slew 47.7 ps at TT. The trial has 2,300 hold
delay cells against the release's 2,223.

At SS the balance now passes, and at FF it misses by 1.6 ps in lane 0: the
offset is about 4.5 ps larger at FF than at SS. The LVT BUFx4 delay chains
ahead of the roots may speed up more from SS to FF than the paths to the
tile's registers do; this was not checked path by path.
The committed allowance is therefore the release's offset plus the mean of
the trial's two corners (16.8 ps for ``clk``, 7.1 ps for ``ring_clk``).

A second trial ran the committed allowance the same way, from the release
build's placed database through the final stage (hold ECO: 207 delay cells,
0 routing violations), and ``make flat-timing`` against the release tile
passed every item at both corners:

.. list-table::
   :header-rows: 1

   * - Figure
     - First trial
     - Second trial
   * - balance ``clk``, SS
     - -1.4 to 7.0 ps
     - -8.8 (lane 7) to 1.9 ps
   * - balance ``clk``, FF
     - 3.6 to 11.6 ps (miss)
     - -1.0 to 7.2 ps (lanes 0 and 5)
   * - balance ``ring_clk``, SS and FF
     - -5.4 and -2.9 ps
     - -2.3 and -2.0 ps
   * - flat setup, hold at SS, hold at FF
     - +10.0, +28.9, +7.4 ps
     - +10.0, +28.9, +7.4 ps
   * - insertion ``clk``, ``ring_clk``
     - 548.4, 428.1 ps
     - 552.4, 423.6 ps

Lane 7's top registers, at the east end of the trunk, are the latest at SS
(-8.8 ps), so the allowance leaves 1.2 ps at SS and 2.8 ps at FF. The trial
is not a sign-off: its placement is the release build's, and the
clean-checkout build at the committed flow is judged in
``release_1_1.rst``.

make signoff from a clean checkout
==================================

``make signoff`` ran once from a fresh clone at ``b139350`` with an empty
build folder. Both levels were rebuilt from the sources through the top's
detailed routing, identical to the working build stage by stage (the hold
ECO added the same 292 delay cells), and the hold ECO then failed::

    Completing 100% with 256709 violations.
    Error: checkConnectivity break, net scan_en

The ECO had extracted parasitics in its own session, which drops the
router's patches from the database that it writes, so its detailed routing
had to mend every patch of the design. Extraction now runs in a child
session (``flow/scripts/extract.tcl``), and the working build's ECO routed
its 292 cells to 0 violations. The next clean-checkout run, for release
1.0, built both levels to GDS (``release_1_0.rst``).

Sign-off
========

The full ``signoff run`` of the routed top gave SIGNOFF FAIL with 24 checks
passed, DRC (3 of 3 items, 41 minutes), LVS, routing, equivalence,
crossings, bench, coverage, mutants and gatesim among them. It failed on
three rows of ``signoff/pending`` under which nothing failed any more
(hold, clock slew, electrical slew), on port skew, on IR drop with the bump
rows 50 um apart (VDD 2.68%, VSS 2.07%) and on ``levels``, which read a
partial run of the tile from a scratch folder. With those rows removed, the
bump rows 25 um apart and the scratch folder gone, the affected checks ran
again: lock, levels, power, IR drop (1.91%), slack, electrical and clocks
pass, and port skew stays open on its row::

    SIGNOFF PARTIAL alkaid_cdr (not signed off): 6 passed; open: clocks

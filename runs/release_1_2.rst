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

The platform's reason does not hold for this tile: with the small cells it
routes clean both in its outline (A) and in a core shrunk to the
specification's density (D), on M2 to M5, where the release 1.1 tile took
1,177 s of detailed routing and these took 1,022 and 1,143 s. Downsizing by
slack with the resizer (B, C) loses setup faster than it saves power, since
the estimates before routing leave no slack to take. The cell choice at
synthesis is the lever: the XNOR2xp5, XOR2xp5 and MAJIxp5 of the
compressor trees and the xp33 NAND and NOR gates carry less input
capacitance and internal energy than the x1 and x2 cells that replaced
them. Run A's combinational power fell from 11.08 to 7.21 mW, the
registers' from 4.70 to 4.58 mW.

Run A missed hold by 2.9 ps at one ring-domain scan input, which the tile
flow had no stage to mend after routing. The tile now has the top's hold
ECO stage (repair on the extracted database with 5 ps of margin, only new
buffers placed and routed), which added one HB4xp67 there. Its first build
then failed sign-off's ``electrical`` check: the scan enable's leaves read
up to 329.1 ps of slew at SS against the 320 ps limit (26 pins, a BUFx8
driving 67 scan inputs), where the global-route estimate had them inside
it. Slew is now repaired 10% inside the limit at placement, clock tree and
global route in the tile.

The tile with both changes, ``signoff run signoff/cdr_lane.toml`` on a
build from the sources (4 threads, 8 in detailed routing):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Small cells, hold ECO, slew margin
   * - power at SS, sustained workload
     - 17.15 mW
     - 13.14 mW (-23.4%); 15.92 mW at TT by ``make power-report``
   * - setup at SS, hold at FF
     - +10.0 ps, +7.8 ps
     - +3.6 ps, +6.0 ps
   * - cells synthesized, placed
     - 38,298, 37,986
     - 35,984, 36,332
   * - cell area
     - 4,825.6 um2
     - 4,012.7 um2
   * - routed utilization
     - 57.9%
     - 48.2%, in the held outline
   * - SLVT after Vt recovery
     - 1.2%
     - 1.2% (12,300 of 12,721 returned to LVT)
   * - clock slew at TT, IR drop
     - 35.5 ps, 0.23%
     - 31.8 ps, 0.20%
   * - wire length, DRC
     - 151 mm, 0
     - 138 mm, 0

Every check passed except ``record``, whose figures moved (power, cell
area, synthesized cells, wire length) and are recorded again in the release
run. The project's own utilization check (``make physical-figures``) holds
the tile between 56% and 60% and now fails at 48.2%: the outline is held
for the SoC, and a tile shrunk back to 58% would change it. The miss is
listed in the pending list.

Top hold delay cells
====================

Three changes went into a first top build on the new tile's views, each at
a cause in the table of hold classes above:

* Hold repair kept 5 ps of margin in place of 15 ps, and the 15 ps went
  only where the tile's views are optimistic: as hold uncertainty at the
  tiles' clock pins, and at the clock pins of the 798 registers that a
  tile's output reaches.
* Each SRAM's clock leaf takes its input from the net that starts its
  lane's register root, ahead of the buffers that delay the root to the
  tile's latency, so the SRAM clocks before the registers that drive it.
* The 384 ADC inputs' port buffers are HB4xp67 delay cells in place of
  BUFx2, which gives each input part of its hold delay without a cell.

.. list-table::
   :header-rows: 1

   * - Stage
     - Release 1.1
     - First build
   * - hold repair at the clock tree
     - 1,330 endpoints, 1,920 cells
     - 1,041 endpoints, 1,042 cells
   * - at global route
     - 81 cells
     - 27 cells
   * - hold ECO on the routed database
     - 214 endpoints, 207 cells
     - 115 endpoints, 95 cells
   * - delay cells added by hold repair
     - 2,208
     - 1,164, and 384 port buffers that are delay cells

By class (``make power-report`` on the routed top): ADC inputs 371 cells
beside the 384 port buffers, scan links 708, tile to capture and packer 43,
ring 27, other 15, and SRAM pins none, where release 1.1 had 427 cells on
the SRAMs' inputs and the ADC registers' paths to them. Setup after
detailed routing stayed where it was (+114.0 ps in the ECO's session before
repair, +109.1 ps in release 1.1's).

Timing of the routed build, one corner a session as sign-off times it,
found hold at FF short by 5.5 ps at four PCS outputs of lane 2 and by
1.0 ps at one ADC input. The ECO had seen neither, for a reason that
release 1.1's 15 ps had hidden: the SDC measures the mean clock arrival,
from which every port budget counts, when it is read, and every repair
session read it before the wires were estimated or extracted. Read after
the parasitics, the PCS outputs' required time at FF moves by 38 ps. The
top's clock-tree, global-route and ECO sessions now read the SDC again once
the wires are known.

Of the first build's 1,164 hold repair cells, 658 end at
the registers that the second margin reached, 624 of them at their scan
inputs: a capture register fed by a tile also captures the scan chain, and
the pin's uncertainty served both. The margin for tile
outputs is therefore an early derate on the tiles' own arcs, 5% more than
the SDC's, which matches the views' 4.5% and reaches only paths that a
tile launches.

A second top build started from the first build's clock trunk database,
with the flow as committed (the tile margin as early derate, the SDC read
again once the wires are known), on the same tile views:

.. list-table::
   :header-rows: 1

   * - Stage
     - Release 1.1
     - First build
     - Second build
   * - hold repair at the clock tree
     - 1,920
     - 1,042
     - 506
   * - at global route
     - 81
     - 27
     - 42
   * - hold ECO
     - 207
     - 95
     - 60
   * - delay cells added by hold repair
     - 2,208
     - 1,164
     - 608
   * - top standard cells, routed
     - 12,439
     - 11,411
     - 10,838

By class (``make power-report``): 399 of the 608 sit on the ADC inputs,
beside the 384 port buffers that are delay cells, 126 on scan links, 43
between the tiles and the capture and packer registers, 25 on the ring and
15 elsewhere. The target of 500 is missed by the ADC class. Its cause is the one that the class table gives: the
ADC registers are balanced to the tile's internal latency, while the input
budget counts from the mean over all of the top's registers, which the
earlier gated capture registers pull down; the late derate on the ADC
registers' clock adds about 30 ps at FF. The next step is to clock the ADC
registers from a root of their own at the mean arrival, which their paths
into the tile (62 ps of hold slack at FF in release 1.1) and into the SRAM
(now clocked earlier) allow.

Sign-off of the second build, every check but ``drc`` (not run, for time)
and ``record``::

    signoff run signoff/alkaid_cdr.toml --only lock,design,bench,coverage,mutants,gatesim,size,equiv,rtl,structure,crossings,frozen,placement,macros,grid,routing,antenna,power,ir,lvs,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,rebuilt,levels,goals
    FAIL  levels       0 of 1 items passed, 0 s
            fail cdr_lane: build/signoff/cdr_lane/report.json says FAIL
    figures: ... power_mw=133.79 ... setup_slack_ns=0.19986 hold_slack_ns=3e-06 ...
    SIGNOFF FAIL alkaid_cdr (not signed off): 27 passed; failed: levels; not applicable: frozen, antenna, rebuilt; not run: drc, faults, record

``levels`` failed because the tile under this top is the build before the
slew margin, whose own run failed ``electrical``; the tile with the margin
passed it (above) and has the same views' interface. Every other check
passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Second build
   * - macro power at SS, sustained workload
     - 166.1 mW
     - 133.8 mW (-19.5%; tiles 8 x 13.14, SRAMs 23.9, top cells 4.8 mW);
       ``make power-report``: 134.2 mW at SS, 156.9 mW at TT (release 1.1
       build: 166.7 and 194.8 mW)
   * - setup at SS
     - +190.7 ps
     - +199.9 ps
   * - hold at FF
     - +7.6 ps
     - +0.0 ps at ``ring_in_data[2]`` into lane 0's node, +3.5 ps at the
       ADC inputs
   * - port skew, clock slew at TT
     - 20.8 ps, 47.6 ps
     - 29.3 ps, 42.9 ps
   * - static drop at the top
     - 1.90% (VSS)
     - 1.45%
   * - flat timing (``make flat-timing``)
     - setup +10.0 ps; hold +28.9 ps SS, +7.4 ps FF; insertion 552.4 and
       423.6 ps; balance 8.8 ps
     - setup +4.8 ps; hold +1.4 ps SS and +0.6 ps FF (``ring_clk``); loops
       single-cycle; insertion 570.0 and 431.2 ps; balance 8.5 ps
   * - SLVT share (``make physical-figures``)
     - tile 1.2%, top 0.7%, macro 1.1%
     - tile 1.2%, top 0.7%, macro 1.1%
   * - macro standard cells, placed
     - 316,327
     - 301,494

The hold ECO keeps 5 ps, and sign-off found the ring input at 0.0 ps, so
the step from the ECO's session to sign-off still takes about 5 ps on the
ring ports. The release build will judge whether the ECO needs more there.

Top hold delay cells, third attempt
===================================

Timing of the second build at FF, one corner a session with the SDC read
after the SPEF as sign-off reads it, found the ADC inputs' cause in two
parts. Every input carried one delay cell beside its HB4xp67 port buffer
(39 to 62 a lane), and with it the slack was 3.5 to 40.7 ps. The input
budget counts from a register at the mean arrival, the capturing register
takes the late derate and the reference the early one, and OpenSTA gives no
credit for the trunk that both share::

       0.00  318.68 ^ lanes[5].capture/decision_count[2]$_DFF_P_/CLK  (reference, early)
      44.48  364.21 v input1044/Y (HB4xp67_ASAP7_75t_L)
       3.10  311.69 ^ lanes[0].adc_register/adc_word[14]$_DFF_P_/CLK  (capture, late)
       0.00  319.69   clock reconvergence pessimism
              43.88   slack (MET)

The 5% derates on about 300 ps of clock path cost about 30 ps there. The
ADC registers' paths into the tile kept at least 63 ps of hold slack at FF
and 152 ps at SS, so the registers can be clocked earlier.

Lanes 4 and 5 also clocked about 20 ps later at SS than the other lanes.
The branch buffer that drives them took 46 ps to receive its edge against
29 ps on the west side, and the extracted spine net held 54 fF against
44 fF: the router had put the ``ring_clk`` trunk on the neighbouring M6
tracks, with 42 fF of coupling on the east spine (``clock_trunk_east_2_net``
to ``ring_trunk_east_1_net`` and ``ring_trunk_east_2_net``). The same
coupling carries the asynchronous ring clock's edges into ``clk``.

Three changes followed, each judged at global route:

* The ADC registers of each lane get a clock root of their own, balanced
  35 ps at SS ahead of the tile's target. The port skew limit bounds the
  advance (47 ps from the mean), and the lane's other registers stay
  balanced to the tile. Flat timing holds the ADC registers to a window of
  10 ps behind the tile to 45 ps ahead.
* The trunk nets keep three times the usual spacing on M5 to M7. Five and
  eight times stopped global routing (GRT-0229, GRT-0228, edge usage over
  its limit).
* The registers that capture the ring inputs take 5 ps more hold
  uncertainty in repair. In the second build a ring input's hold at FF came
  out 5 ps below what the ECO had left (the ADC inputs' 1.5 ps), because
  sign-off measures the mean arrival one corner a session.

.. list-table::
   :header-rows: 1

   * - Build (global route)
     - Hold cells at the clock tree and global route
     - On the ADC inputs
   * - second build
     - 506 + 42 = 548 (534 named as repair cells)
     - about 350
   * - advance 40 ps, trunk spacing three times, no port margin (from the
       second build's placement)
     - 217 + 52 = 269 (256)
     - 69
   * - advance 30 ps, 5 ps more margin on every input port
     - 374 + 71 = 445 (431)
     - 239
   * - advance 35 ps, 5 ps more margin on the ring inputs only
     - 210 + 43 = 253 (239)
     - 53

At global route the 40 ps advance put the earliest ADC register 44 ps ahead
of the mean at SS, too near the limit; 30 ps put it 31.5 ps ahead.

The same flow was then built on the tile that the committed flow makes
(the tile's hold ECO now reads the SDC again after the SPEF, which moved
its Vt recovery by a few cells: 13.136 mW, setup +3.4 ps, hold +6.3 ps,
every sign-off check passed). Two faults of the flow showed only in a
build from an empty folder:

* Global routing stopped writing its congestion markers (ODB-0269): the
  stage had no ``reports`` folder of its own. It now makes it.
* The incremental global route then stopped on congestion (GRT-0232) at
  lane 1's gated capture root, with 200 tracks of use counted in one
  gcell of 15. The router had dropped the tree builder's spacing rule on
  such roots in every build (GRT-0273), so the trees are now built without
  it. The trunks keep their own rule.

That build (detailed route 0 violations) gave:

.. list-table::
   :header-rows: 1

   * - Figure
     - Second build
     - Third build
   * - hold repair cells at the clock tree, global route, ECO
     - 506, 42, 60 (608)
     - 216, 101, 38 (355; 334 left in the routed database)
   * - on the ADC inputs, in the routed database
     - 399
     - 136, beside the 384 HB4xp67 port buffers (all still in place)
   * - tiles' clock pins at SS, latest minus earliest lane
     - 272.8 to 302.8 ps (30.0 ps)
     - 216.5 to 232.0 ps (15.5 ps)
   * - east spine (``clock_trunk_east_2_net``), total and to the ring trunk
     - 54.1 fF, 42 fF
     - 28.4 fF, 4.3 fF
   * - sign-off hold at FF, setup at SS
     - +0.0 ps (ring input), +199.9 ps
     - +3.1 ps (scan link into an ADC register), +180.3 ps
   * - port skew at SS
     - 29.3 ps (a PCS register)
     - 40.0 ps (an ADC register), against 47.05 ps

Sign-off's timing checks (``--only`` slack, clocks, electrical, corners,
parasitics, sdc, constrained, exceptions, placement, grid, macros) passed
on it. ``make flat-timing`` passed every item but one: at FF lane 3's
registers sat 10.3 ps ahead of its tile's against the 10 ps limit. Over
the lanes the top's registers read 0.6 ps late at SS and 6.0 ps early at
FF, because the faster trunk changed how the two corners scale. The
balance allowance for ``clk`` is therefore 20.3 ps in place of 16.8 ps,
which moves FF by about 2.4 ps and keeps SS within about 8 ps.

The build with the new allowance held 531 hold cells (412 at the clock
tree, 74 at global route, 76 in the ECO). 192 of them sat on the SRAMs'
read data in lanes 2, 4 and 6, one on each of the 64 bits. The SRAM's view
is typical only, so its clock-to-output (196 ps with the early derate) does
not slow at SS while the tree does, and with the SRAM clocked from its
root's input alone the read data reached the capture registers with about
11 ps of hold slack at SS in the build before (sign-off's worst hold at SS,
``lanes[4].memory/memory/rd_out[63]``). The gated capture registers of
those lanes came out a few ps later in the new balance, and the clock-tree
stage's repair, at 5 ps of margin, gave every bit a cell; at FF the same
paths then had 110 ps. The SRAM's leaf buffer is now fed through one BUFx4,
which clocks it about 25 ps later at SS and 16 ps at FF. Its inputs, which
bind at FF, had at least 43 ps of hold slack there.

With the SRAM clock moved, sign-off (every check but ``drc``) failed only
``electrical``: one leaf of the scan enable in lane 1 read 342 ps of slew
at SS at two clones that global-route repair had added, and 331 ps at 12
scan enables of lane 1's ring node, against the 320 ps limit::

    fail slew/func/SS: 14 pins over; worst clone2018/A 0.3421 ns (at most 0.32), clone2019/A 0.3421 ns (at most 0.32)

The global-route estimate had kept the net inside the limit. The hold ECO
on the routed database now repairs slew on the extracted wires before its
hold repair, and legalizes and routes again the cells that it resizes
along with the new ones. It ran again on the same routed database.

Record build
============

Both levels of the committed flow at ``10857cf``: the tile from the
sources (``make -f flow/Makefile.flow cdr_lane-views``), the top on that
tile's views from synthesis to its clock trunk, and the top's stages from
the clock tree on, by the same stage scripts, after the two fixes above.
Sign-off ran with ``--record`` on both main configurations and on both
requirement-8 configurations, every check but ``drc`` at the top
(``drc`` in a run of its own, which passed, 3 of 3 items), and wrote
``runs/signoff.csv``::

    SIGNOFF PASS cdr_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    figures: ... cell_area_um2=4012.7 wire_length_um=1.3846e+05 power_mw=13.136 ... setup_slack_ns=0.003383 hold_slack_ns=0.00633 ...
    SIGNOFF PARTIAL alkaid_cdr (not signed off): 28 passed; not applicable: frozen, antenna, rebuilt, record; not run: drc, faults
    figures: ... cell_area_um2=1591.3 wire_length_um=1.6383e+05 power_mw=133.79 ... setup_slack_ns=0.18788 hold_slack_ns=0.004966 ...

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Record build
   * - tile power at SS, sustained workload
     - 17.15 mW
     - 13.14 mW (-23.4%)
   * - macro power at SS
     - 166.1 mW
     - 133.8 mW (-19.5%; SRAMs 23.9 mW from their typical view, an estimate)
   * - power at TT (``make power-report``), tile and macro
     - 20.63 mW, 194.8 mW
     - 15.92 mW, 156.9 mW (134.2 mW at SS by the same report)
   * - tile setup at SS, hold at FF
     - +10.0 ps, +7.8 ps
     - +3.4 ps, +6.3 ps
   * - top setup at SS, hold at FF
     - +190.7 ps, +7.6 ps
     - +187.9 ps, +5.0 ps (a scan link in lane 6's capture control)
   * - top hold delay cells
     - 2,208
     - 339 added by repair (219 at the clock tree, 70 at global route, 50
       in the ECO), 325 left in the routed database, beside the 384
       HB4xp67 port buffers
   * - hold cells by class, routed (``make power-report``)
     - ADC inputs 773, scan links 600, SRAM 427, capture and packer 34,
       ring 37, other 337
     - ADC inputs 141, scan links 118, tile to capture and packer 33,
       ring 33, SRAM 0, other 14
   * - cells: tile synthesized and placed, top placed, macro placed
     - 38,298, 37,986, 12,439, 316,327
     - 35,984, 36,332, 10,624, 301,280
   * - flat timing: setup, hold at SS and FF
     - +10.0, +28.9, +7.4 ps
     - +3.4, +10.8, +5.0 ps
   * - clock insertion through the hierarchy, ``clk`` and ``ring_clk``
     - 552.4, 423.6 ps
     - 511.8, 358.7 ps
   * - port skew at SS, clock slew at TT
     - 20.8 ps, 47.6 ps
     - 45.2 ps (an ADC register, limit 47.05 ps), 41.8 ps
   * - static drop at the top, VDD and VSS
     - 1.88%, 1.90%
     - 1.44%, 1.45%

``make flat-timing`` passed every item but one, the balance of ``clk`` at
SS in lane 4, where the top's registers sit 10.2 ps after the tile's
against the project's 10 ps. Across the lanes the top's registers read
5.7 ps late at SS and 3.0 ps early at FF: the allowance of 20.3 ps split
the two corners as intended, but the corners sit 8.7 ps apart, and the
balance trims leave each root up to about 9 ps from its target, so the
10 ps window holds only about 1 ps of trim on either side. The miss is
listed in the pending list. The balance is made at SS alone, on placement
estimates; choosing each root's trim against both corners would remove
the corner term. The ADC registers sat 25.3 to 36.5 ps ahead of their
tiles at SS, inside their window.

Port skew passed with 1.9 ps to spare at an ADC register of lane 7, which
sits 45.2 ps ahead of the mean. The advance of 35 ps with the lane's
15 ps spread of ADC leaves is therefore at its bound, and a smaller advance
or a balance of the ADC root by its earliest register would give margin
back.

CI (``.ci/run`` with an empty home folder) on a fresh clone of ``a9f76c0``,
which holds every flow change of the record build, passed its 10 steps in
951 s.

``runs/alkaid_cdr_routed_1_2_record.png`` is the routed top of this build,
drawn by ``flow/scripts/top_image.tcl`` (the ``alkaid_cdr-image`` stage) as
the README's picture of release 1.1 is.

The other project checks passed on this build: ``four-state``,
``loop-latency``, ``scan-shift``, ``flat-timing-bad`` (with the new case in
which the ADC registers' late tree fails their window), ``check-views``,
``manifest-bad`` and ``mutant-survivors``, each with its faulty inputs. ``physical-figures`` failed
on the tile's utilization alone, as listed.

Clock balance on the extracted wires
====================================

The balance of the top's registers to the tile's is made in the clock tree
stage, root by root, at SS on placement estimates. The list of trims left
single roots up to 9.5 ps from their target there (``6_cts.log`` of the
record build)::

    balance clk: 77 buffers; tile minus registers in ps: 0/lane 0.7, 0/north 0.6, 0/gate 2.1, ...
      2/lane -1.4, 2/north 9.5, 2/gate -4.6, ... 4/lane 0.5, 4/north 7.7, 4/gate -5.8, ...

Routed, the lanes spread from -0.7 to -10.2 ps at SS and from -1.1 to
+8.0 ps at FF. The corners differ by 6.2 to 10.2 ps in each lane, so no
single SS target holds every lane inside 10 ps at both corners. The hold ECO
now sizes the trims again on the extracted wires. For each lane it tries
every size of the trim list on the lane's lane, north and gate trims
together and both Vt of the tile's tap, and keeps the choice with the
smallest larger difference of the two corners (``flow/scripts/balance_trims.tcl``).
The tile's views now write the internal latency at FF as well. Flat timing
read the tile's registers later than the tile pin's arrival plus the views'
internal latency by 3.4 to 4.2 ps at SS and 0.9 to 1.6 ps at FF for ``clk``
(3.2 to 5.1 and 1.5 to 3.1 ps for ``ring_clk``) on the record build, and the
means of those are added to the tile's side.

Both trials ran the top's stages from the hold ECO on, by the stage
scripts, on the record build's detailed-route database, with the record
build's tile. In the first (``0f8c5cd``) hold repair still counted the port
budgets from the register nearest the mean before the balance, and added
105 delay cells in the ECO against 50, most at the ADC inputs. The second
(``3dae40f``) reads the SDC again after the balance and added 64. Its ECO
log::

    balance trims clk, tile minus top registers in ps at slow/fast, as built: 0 -1.1/7.8, 1 -4.4/2.5, 2 -8.9/0.1, 3 -4.0/4.0, 4 -10.2/-1.1, 5 -5.0/5.3, 6 -8.4/-0.0, 7 -3.1/3.0
    balance trims clk, chosen: 0 -4.0/6.2, 1 -3.0/3.0, 2 -2.1/2.0, 3 -3.1/3.1, 4 -1.9/1.8, 5 -5.0/5.3, 6 -1.8/1.8, 7 -3.1/3.0
    balance trims ring_clk, chosen: 0 -0.1/0.1, 1 -0.1/0.2, 2 0.8/-0.5, 3 0.5/-0.4, 4 4.6/2.7, 5 0.0/0.1, 6 -0.1/0.2, 7 -0.8/-0.7

.. list-table::
   :header-rows: 1

   * - Figure
     - Record build
     - Second trial
   * - flat balance ``clk``, worst lane at SS and FF
     - -10.2 ps (lane 4), +8.0 ps (lane 0)
     - -5.1 ps (lane 5), +6.5 ps (lane 0)
   * - flat balance ``ring_clk``, worst lane
     - +5.6 ps
     - +3.9 ps
   * - flat setup, hold at SS and FF
     - +3.4, +10.8, +5.0 ps
     - +3.4, +10.4, +5.5 ps
   * - sign-off setup at SS, hold at FF
     - +187.9 ps, +5.0 ps
     - +187.9 ps, +4.6 ps (an ADC input of lane 5)
   * - port skew at SS
     - 45.2 ps
     - 44.0 ps (limit 47.05 ps)
   * - hold delay cells inserted by repair (ADC inputs)
     - 339 (141)
     - 353 (149)
   * - macro power at SS
     - 133.8 mW
     - 133.8 mW

The first trial also ran every sign-off check at the top. All passed but
those that read the synthesized netlist, which the trial folder did not
hold (``size``, ``equiv``, the synthesized-netlist run of ``gatesim`` and
the record's ``synth_cells``), and every recorded figure lay within 2% of
``runs/signoff.csv``. The second ran ``placement``, ``slack``, ``clocks``,
``routing``, ``power`` and ``lvs``, which passed. The search does not bound
the shift of the mean over all the top's registers, which sets the port
skew of the ADC registers (design review, row 35).

Release build
=============

``RELEASE=1 make signoff`` ran as one command on a fresh clone of
``3dae40f`` with an empty build folder, in 2 h 54 min on 4 threads (8 in
detailed routing and the hold ECO). It built both levels to GDS and the
hand-off views, ran sign-off with the release bars on both main
configurations and without them on the requirement-8 configurations, and
ran every check of the project's own. It ended with one failed step,
``physical_figures``, on the tile's utilization alone (48.2%, listed)::

    SIGNOFF PASS cdr_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS alkaid_cdr: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF OPEN cdr_lane_lock (not signed off): 21 passed; open: bench, coverage, mutants, gatesim, power, ir, goals; ...
    SIGNOFF OPEN alkaid_cdr_lock (not signed off): 23 passed; open: bench, coverage, mutants, gatesim, power, ir, goals; ...
    FAIL utilization cdr_lane     48.2% (4012.7 um2 of cells and 32.8 um2 of taps over a 8393.4 um2 core), required 58%, met within 56% to 60%
    physical_figures: FAILED, see build/signoff_logs/physical_figures.log
    1 steps failed

Every other step passed: ``four_state``, ``loop_latency``, ``scan_shift``,
``flat_timing``, ``check_views``, ``manifest_bad`` and ``mutant_survivors``
with their faulty inputs, and ``physical_figures_bad``. The requirement-8
configurations are open only on their listed rows.

CI (``.ci/run`` with an empty home folder) on a fresh clone of ``498db60``,
which holds the release's flow, passed its 10 steps in 932 s.

Two earlier starts were stopped. The first, on ``51e5a9a``, had passed
``signoff run --release cdr_lane`` (``record`` 20 of 20) and reproduced the
record build's flat timing to the tenth of a ps, lane 4's 10.2 ps miss
included, when the balance of the hold ECO was ready. The second, on
``0f8c5cd``, was stopped in the tile's routing for the second read of the
SDC. The top's figures of this run lie within the record's 2%, so the
record was not written again.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (``33d0d4c``)
     - Release 1.2 (``3dae40f``)
   * - tile power at SS, sustained workload (target 16.1 mW)
     - 17.15 mW
     - 13.14 mW (-23.4%)
   * - macro power at SS (target 157.8 mW)
     - 166.1 mW
     - 133.8 mW (-19.4%; SRAMs 23.9 mW from their typical view, an estimate)
   * - power at TT (``make power-report``), tile and macro
     - 20.63 mW, 194.8 mW
     - 15.92 mW, 156.9 mW
   * - top hold delay cells (target 500)
     - 2,208
     - 353 (219 at the clock tree, 70 at global route, 64 in the ECO): ADC
       inputs 149, scan links 124, tile to capture and packer 33, ring 33,
       SRAM 0, other 14, beside 384 HB4xp67 ADC port buffers
   * - cells: tile synthesized and placed, top routed, macro placed
     - 38,298, 37,986, 12,439, 316,327
     - 35,984, 36,332, 10,638, 301,294
   * - tile setup at SS, hold at FF
     - +10.0 ps, +7.8 ps
     - +3.4 ps, +6.3 ps
   * - top setup at SS, hold at FF
     - +190.7 ps, +7.6 ps
     - +187.9 ps, +4.6 ps (an ADC input of lane 5)
   * - flat timing: setup, hold at SS and FF
     - +10.0, +28.9, +7.4 ps
     - +3.4, +10.4, +5.5 ps
   * - flat balance, ``clk`` and ``ring_clk``, worst lane
     - 8.8 ps, 2.3 ps
     - 6.5 ps, 3.9 ps
   * - clock insertion through the hierarchy, ``clk`` and ``ring_clk``
     - 552.4, 423.6 ps
     - 512.1, 364.4 ps
   * - port skew at SS, clock slew at TT (tile, top)
     - 20.8 ps; 35.5, 47.6 ps
     - 44.0 ps (an ADC register of lane 7, limit 47.05 ps); 31.7, 41.8 ps
   * - static drop, tile and top (VDD, VSS)
     - 0.23%; 1.88%, 1.90%
     - 0.20%, 0.18%; 1.44%, 1.45%
   * - SLVT share, tile, top, macro
     - 1.2%, 0.7%, 1.1%
     - 1.1%, 0.9%, 1.1%
   * - tile utilization (specification 58%)
     - 57.9%
     - 48.2% (miss, listed)

``runs/alkaid_cdr_routed.png``, the README's picture, is the routed top of
this run, drawn by ``flow/scripts/top_image.tcl`` on its database.

The function is unchanged: the throughput figures (7.992 symbols per cycle
in the tile, 135.88 Gb/s for the macro), coverage (100% of lines and
branches at both levels) and the mutant bars (tile 30 of 30 and 19 of 20,
top 29 of 30 and 20 of 20, with the survivors of release 1.1) are those of
release 1.1. The release 1.1 power figure at TT is the power report's on
the release 1.1 build.

Not done
========

* The tile's utilization stays at 48.2% in the held outline (listed).
  Restoring 58% needs a smaller tile and die, which the held outline rules
  out.
* Margins fell where closure had spent them: the top's hold at FF is
  +4.6 ps in sign-off and +5.5 ps in flat timing (release 1.1: +7.6 and
  +7.4 ps), and the tile's setup is +3.4 ps (+10.0 ps). The tile's setup was
  below the Vt recovery stage's 10 ps floor before that stage, so the stage
  held the worst slack where it stood.
* The hold ECO's balance does not bound the shift of the mean arrival over
  the top's registers, which sets the ADC registers' port skew (44.0 ps
  against 47.05 ps; design review, row 35). The offsets of the tile's side
  come from one build, and an LVT tap's slower edge is not in them (row 37).
* ``make power-report``'s hold study stopped in the resizer's
  ``remove_buffers`` on the top's global-route database, so the top's hold
  classes were read only from routed databases. The hold classes of the
  trial builds of the third attempt were counted on their routed
  databases by walking each delay cell to its source and sink, outside the
  repository; those of the record and release builds come from ``make
  power-report``.
* ``make mutant-survivors`` does not repeat the exhaustive model of the
  compressor tree and the 20 million random cycles of release 1.1's
  analysis; its induction proof covers every input of ``farrow_slot``.

Rebuild on a replaced machine
=============================

The build machine was replaced after the release, so its build folder was
empty. ``make views`` rebuilt both levels from commit ``96aeace`` (the
release's flow and RTL, with later documents) in 1 h 48 min, and ``make
signoff`` then ran on that build at commit ``fae96e5``, which changes only
documents, cases and sign-off configurations. The main configurations passed
as in the release, with slightly different figures:

::

    SIGNOFF PASS cdr_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS alkaid_cdr: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF OPEN cdr_lane_lock (not signed off): 21 passed; open: bench, coverage, mutants, gatesim, power, ir, goals; ...
    SIGNOFF OPEN alkaid_cdr_lock (not signed off): 23 passed; open: bench, coverage, mutants, gatesim, power, ir, goals; ...
    physical_figures: FAILED, see build/signoff_logs/physical_figures.log
    1 steps failed

Every other step of the project's own passed, and the requirement-8
configurations are open only on their listed rows, ``alkaid_cdr_lock`` now
with the main configuration's bump points and inserted ports.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release build
     - Rebuild
   * - tile setup, hold (sign-off)
     - +3.4 ps, +6.3 ps
     - +3.6 ps, +6.0 ps
   * - tile power at SS, cell area
     - 13.14 mW, 4,012.7 um2
     - 13.14 mW, 4,012.7 um2
   * - top setup, hold (sign-off)
     - +187.9 ps, +4.6 ps
     - +189.5 ps, +4.8 ps
   * - top cells, power at SS
     - 10,638, 133.8 mW
     - 10,613, 133.8 mW
   * - port skew at SS, top clock slew at TT
     - 44.0 ps, 41.8 ps
     - 41.2 ps, 45.1 ps
   * - flat timing: setup, hold at FF, ``clk`` insertion, ``clk`` balance
     - +3.4 ps, +5.5 ps, 512.1 ps, 6.5 ps
     - +3.6 ps, +4.9 ps, 507.8 ps, 6.9 ps
   * - SLVT share: tile, top, macro
     - 1.1%, 0.9%, 1.1%
     - 1.2%, 0.9%, 1.2%

The synthesized tile netlist has the same 35,984 cells, and the record check
passed at both levels, so every difference lies within its 2%. A second
build of the tile from a fresh clone on the same machine gave the same
placement DEF, the same clock tree, routing and hold ECO logs, the same
database after the hold ECO byte for byte and the same final netlist. The
flow therefore repeats on one machine, and the difference from the release
build arises between machines, in a stage that was not found. The top was
not built twice.
The README, the integration notes and the specification keep the release
build's figures, which this run does not replace.


====
Runs
====

One row per run that reached a stage. Timing is at the slow corner (SS) with
5% derates and 28 ps setup and 8 ps hold uncertainty. Up to placement the
clocks are ideal and hold is the worst hold slack at SS; from the clock tree
on the clocks are propagated, setup is judged at SS and hold at the fast
corner (FF), with extracted parasitics once routed. Overflow and DRC are
empty until global and detailed routing run. Area is standard-cell area
without taps, fill and decap.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - synthesis, ``FFE_TAPS`` 2, 3, 4
     - ``cdr_lane``
     - synthesis
     -
     -
     -
     -
     -
     - 4,397 / 4,643 / 4,940
     - ``ffe_taps.rst``
   * - first placement on the real RTL
     - ``cdr_lane``
     - placement
     - -6.0
     - -11.7
     - -3.4
     -
     -
     - 4,741
     - ``cdr_lane_place.rst``
   * - placement after the lane-active register
     - ``cdr_lane``
     - placement
     - -3.2
     - -6.3
     - -4.3
     -
     -
     - 4,776
     - ``cdr_lane_place.rst``
   * - placement on the tile's first abstract (121.392 x 88.56 um)
     - ``alkaid_cdr``
     - placement
     - 0 (worst +48.0)
     - 0
     - +11.3
     -
     -
     - 93,007 with macros
     - ``alkaid_cdr_place.rst``
   * - placement on the final tile abstract (119.232 x 86.4 um)
     - ``alkaid_cdr``
     - placement
     - -26.9
     - -26.9
     - +9.5
     -
     -
     - 89,420 with macros
     - ``alkaid_cdr_place.rst``
   * - as above, ``ring_rst_n`` bound to half a ring period
     - ``alkaid_cdr``
     - placement
     - 0 (worst +93.7)
     - 0
     - +10.1
     -
     -
     - 89,422 with macros
     - ``alkaid_cdr_place.rst``
   * - first routed tile (119.232 x 86.4 um)
     - ``cdr_lane``
     - GDS
     - +10.3
     - 0
     - +7.5
     - 0
     - 0
     - 4,862
     - ``cdr_lane_route.rst``
   * - tile at 58% (113.184 x 77.76 um), signed off OPEN
     - ``cdr_lane``
     - GDS
     - +8.4
     - 0
     - +7.8
     - 0
     - 0
     - 4,859
     - ``cdr_lane_route.rst``
   * - top on the routed tile, clock nets free on M4 to M7
     - ``alkaid_cdr``
     - global route
     - -18.8
     - -363.2
     - -21.0
     - 0
     -
     -
     - ``alkaid_cdr_route.rst``
   * - top with clock nets on M6 and M7
     - ``alkaid_cdr``
     - GDS, full sign-off
     - +100.1
     - 0
     - -30.5 (SS), -28.6 (FF)
     - 0
     - 0
     - 1,993 own cells, 141,295 die
     - ``alkaid_cdr_route.rst``
   * - tile with every flop on a chain, views with its mean register latency, signed off PASS
     - ``cdr_lane``
     - GDS, full sign-off
     - +10.0
     - 0
     - +7.8
     - 0
     - 0
     - 4,826
     - ``cdr_lane_route.rst``
   * - top, SLVT trunks of whole-pitch hops, one register root a lane
     - ``alkaid_cdr``
     - global route
     - +3.1
     - 0
     - +5.9
     - 0
     -
     -
     - ``alkaid_cdr_clock.rst``
   * - top with rebuilt clock trees (north roots, split wide nets, hold ECO)
     - ``alkaid_cdr``
     - GDS, full sign-off
     - +203.8
     - 0
     - +6.3
     - 0
     - 0
     - 1,723 own cells, 141,295 die
     - ``alkaid_cdr_clock.rst``
   * - ``make signoff`` from a clean checkout at ``b139350``
     - both
     - top's hold ECO (failed)
     -
     -
     -
     -
     - 256,709
     -
     - ``alkaid_cdr_clock.rst``
   * - top with a clock root for each lane's clock gates
     - ``alkaid_cdr``
     - detailed route (stopped during its hold ECO; built again as the release build)
     -
     -
     -
     - 0
     - 0
     -
     - ``alkaid_cdr_clock.rst``
   * - release 1.0 build: ``make signoff`` from a clean checkout at ``89610ab``, tile
     - ``cdr_lane``
     - GDS, full sign-off with ``--release``
     - +10.0
     - 0
     - +7.8
     - 0
     - 0
     - 4,826
     - ``release_1_0.rst``
   * - release 1.0 build, top with a clock root for each lane's clock gates
     - ``alkaid_cdr``
     - GDS, full sign-off with ``--release``
     - +185.2
     - 0
     - +4.0
     - 0
     - 0
     - 1,765 own cells, 141,295 die
     - ``release_1_0.rst``
   * - trial from the release placement, balance allowance 11.5 and 9.7 ps
     - ``alkaid_cdr``
     - final stage; timing checks of sign-off only
     - +156.1
     - 0
     - +7.6
     - 0
     - 0
     -
     - ``alkaid_cdr_clock.rst``
   * - second trial from the release placement, balance allowance 16.8 and 7.1 ps
     - ``alkaid_cdr``
     - final stage; flat timing only (figures are flat, tile included)
     - +10.0
     - 0
     - +7.4
     - 0
     - 0
     -
     - ``alkaid_cdr_clock.rst``
   * - release 1.1: ``make views`` from a clean checkout at ``c43e35c``, ``RELEASE=1 make signoff`` at ``aa337e1``, tile
     - ``cdr_lane``
     - GDS, full sign-off with ``--release``
     - +10.0
     - 0
     - +7.8
     - 0
     - 0
     - 4,826
     - ``release_1_1.rst``
   * - release 1.1, top with the balance allowance of 16.8 and 7.1 ps
     - ``alkaid_cdr``
     - GDS, full sign-off with ``--release``
     - +190.7
     - 0
     - +7.6
     - 0
     - 0
     - 1,766 own cells, 141,295 die
     - ``release_1_1.rst``
   * - release 1.1: one ``RELEASE=1 make signoff`` from a clean checkout at ``33d0d4c``, tile
     - ``cdr_lane``
     - GDS, full sign-off with ``--release``
     - +10.0
     - 0
     - +7.8
     - 0
     - 0
     - 4,826
     - ``release_1_1.rst``
   * - release 1.1: one ``RELEASE=1 make signoff`` from a clean checkout at ``33d0d4c``, top
     - ``alkaid_cdr``
     - GDS, full sign-off with ``--release``
     - +190.7
     - 0
     - +7.6
     - 0
     - 0
     - 1,766 own cells, 141,295 die
     - ``release_1_1.rst``
   * - tile A: cells below x1 in synthesis and every stage
     - ``cdr_lane``
     - final, sign-off ``power,ir,slack``
     - +4.7
     - 0
     - -2.9
     - 0
     - 0
     - 3,940 placed
     - ``release_1_2.rst``
   * - tile B: A with power recovery at the tree and global route
     - ``cdr_lane``
     - global route (stopped)
     - -56.7
     - -12,462
     - +8.9
     - 0
     -
     -
     - ``release_1_2.rst``
   * - tile C: release 1.1 synthesis, resizer power recovery
     - ``cdr_lane``
     - final, sign-off ``power,slack``
     - -9.2
     -
     - +4.6
     - 0
     - 0
     -
     - ``release_1_2.rst``
   * - tile D: A in a core shrunk to 57.2%
     - ``cdr_lane``
     - detailed route
     - -38.8 (extracted, before the hold ECO)
     -
     - +7.1
     - 0
     - 0
     - 3,936 placed
     - ``release_1_2.rst``
   * - tile with small cells and hold ECO
     - ``cdr_lane``
     - GDS, full sign-off
     - +4.8
     - 0
     - +6.3
     - 0
     - 0
     - 4,013
     - ``release_1_2.rst``
   * - tile with small cells, hold ECO and slew margin
     - ``cdr_lane``
     - GDS, full sign-off
     - +3.6
     - 0
     - +6.0
     - 0
     - 0
     - 4,013
     - ``release_1_2.rst``
   * - top, first build on the new tile (hold margins, SRAM clocks, ADC delay buffers)
     - ``alkaid_cdr``
     - GDS
     - +114.0 (ECO session)
     -
     - -16.9 before the ECO
     - 0
     - 0
     - 11,411 own cells
     - ``release_1_2.rst``
   * - top, second build (tile margin as derate, SDC read with the wires)
     - ``alkaid_cdr``
     - GDS, sign-off without ``drc``
     - +199.9
     - 0
     - +0.0
     - 0
     - not run
     - 10,838 own cells, 141,295 die
     - ``release_1_2.rst``
   * - top, third attempt: ADC root 40 ps ahead, trunk spacing three times (second build's placement)
     - ``alkaid_cdr``
     - global route
     - -47.5 (flow's ``scan_en`` bound)
     - -1,447.6
     - +1.1
     - 0
     -
     - 256 hold cells
     - ``release_1_2.rst``
   * - top, ADC root 30 ps ahead, 5 ps more margin at every input port
     - ``alkaid_cdr``
     - global route
     - -13.4 (``scan_en`` bound)
     - -78.4
     - +2.5
     - 0
     -
     - 431 hold cells
     - ``release_1_2.rst``
   * - top, trunk spacing five and eight times
     - ``alkaid_cdr``
     - global route, stopped (GRT-0229, GRT-0228)
     -
     -
     -
     -
     -
     -
     - ``release_1_2.rst``
   * - top, ADC root 35 ps ahead, 5 ps more margin at the ring inputs, on the earlier tile build's views
     - ``alkaid_cdr``
     - GDS
     - +184.2 (flow's final report)
     - 0
     - +0.7 (flow's final report)
     - 0
     - 0
     - 290 hold cells
     - ``release_1_2.rst``
   * - top, third attempt on the committed tile, from an empty folder
     - ``alkaid_cdr``
     - global route, stopped (ODB-0269, then GRT-0232)
     -
     -
     -
     -
     -
     -
     - ``release_1_2.rst``
   * - top, third attempt, tree without the spacing rule
     - ``alkaid_cdr``
     - GDS, sign-off timing checks
     - +180.3
     - 0
     - +3.1
     - 0
     - 0
     - 334 hold cells
     - ``release_1_2.rst``
   * - top, balance allowance 20.3 ps
     - ``alkaid_cdr``
     - GDS
     - +188.6 (flow's final report)
     - 0
     - +1.3 (flow's final report)
     - 0
     - 0
     - 531 hold cells, 192 on SRAM read data
     - ``release_1_2.rst``
   * - record build: SRAM clock behind a BUFx4, slew repaired in the hold ECO
     - ``alkaid_cdr``
     - GDS, sign-off with ``--record`` (``drc`` apart)
     - +187.9
     - 0
     - +5.0
     - 0
     - 0
     - 1,591 (10,624 cells, 325 hold cells)
     - ``release_1_2.rst``
   * - record build, tile from the committed flow
     - ``cdr_lane``
     - GDS, sign-off with ``--record``
     - +3.4
     - 0
     - +6.3
     - 0
     - 0
     - 4,013
     - ``release_1_2.rst``
   * - balance trims sized in the hold ECO, first trial, on the record build's routed database
     - ``alkaid_cdr``
     - GDS, sign-off without ``--record``
     - +181.3
     - 0
     - +5.1
     - 0
     - 0
     - 1,597 (394 hold cells inserted)
     - ``release_1_2.rst``
   * - balance trims, second trial: SDC read again after the balance
     - ``alkaid_cdr``
     - GDS, sign-off ``placement``, ``slack``, ``clocks``, ``routing``, ``power``, ``lvs``
     - +187.9
     - 0
     - +4.6
     - 0
     - 0
     - 1,593 (353 hold cells inserted)
     - ``release_1_2.rst``
   * - release 1.2, ``RELEASE=1 make signoff`` on a clean checkout of ``3dae40f``
     - ``cdr_lane``
     - GDS, sign-off with ``--release``
     - +3.4
     - 0
     - +6.3
     - 0
     - 0
     - 4,013 (36,332 cells)
     - ``release_1_2.rst``
   * - release 1.2, same run
     - ``alkaid_cdr``
     - GDS, sign-off with ``--release``
     - +187.9
     - 0
     - +4.6
     - 0
     - 0
     - 1,593 (10,638 cells, 353 hold cells)
     - ``release_1_2.rst``
   * - rebuild of the release's sources on a replaced machine, ``make views`` and ``make signoff`` at ``fae96e5``
     - ``cdr_lane``
     - GDS, sign-off
     - +3.6
     - 0
     - +6.0
     - 0
     - 0
     - 4,013 (36,332 cells)
     - ``release_1_2.rst``
   * - same run
     - ``alkaid_cdr``
     - GDS, sign-off
     - +189.5
     - 0
     - +4.8
     - 0
     - 0
     - 1,591 (10,613 cells)
     - ``release_1_2.rst``

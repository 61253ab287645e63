==========================
Top placement at 941 ps
==========================

``make -f flow/Makefile.flow alkaid_cdr-place`` on four threads took about
8 minutes: synthesis 26 s, floorplan 7 s, grid about 145 s, scan 55 s,
global placement 54 s, the top's own step 6 s (port buffers, scan chains)
and placement about 130 s.

The die follows from the tile's abstract (specification, section
Floorplan). The first run used the tile's first abstract of 121.392 x
88.56 um and gave a die of 1,060.56 x 151.47 um. The tile was then sized
again from its synthesized area to 119.232 x 86.4 um, and the die became
1,043.28 x 149.04 um (7.00:1) with channels of 9.936 um.

The second run missed by one path::

    Startpoint: ring_rst_n (input port clocked by ring_clk)
    Endpoint: lanes[7].tile (rising edge-triggered flip-flop clocked by ring_clk)
                                    -26.90   slack (VIOLATED)

``ring_rst_n`` enters on the west edge and crosses the whole die to tile 7
under a bound of one core period (941 ps). Its bound is now half a ring
period (5 ns), as for the ring ports, since it is asynchronous and its
arrival spread only has to stay well inside its minimum length of four ring
periods. The tile's SDC bounds its own ``ring_rst_n`` the same way. The third
run, from ``logs/5_place.log``::

    tns max 0.00
    wns max 0.00
    worst slack max 93.73
    worst slack min 10.08
    placed: 9419 cells, 89422.3 um2, 1740 SLVT (18.5%), taps 365.1 um2, utilization 59.7%

.. list-table::
   :header-rows: 1

   * - Figure
     - First abstract
     - Final abstract, 941 ps reset bound
     - Final abstract, 5 ns ring reset bound
   * - die (um)
     - 1,060.56 x 151.47
     - 1,043.28 x 149.04
     - 1,043.28 x 149.04
   * - WNS (ps)
     - 0 (worst +48.0)
     - -26.9
     - 0 (worst +93.7)
   * - worst hold at SS (ps)
     - +11.3
     - +9.5
     - +10.1
   * - top cells / SLVT
     - 9,361 / 18.5%
     - 9,402 / 18.5%
     - 9,419 / 18.5%

The next paths are the top's synchronous core reset from one synchronizer to
all eight lanes (+115 ps in the first run) and the packer to ``pcs_valid``
(+201 ps). The tile is timed here by its placed abstract, so paths inside the
tiles are left out; the figures are estimates until flat timing runs on
routed netlists.

Not done at this stage: the shared floorplan check does not yet hold the top
(it compares supply shapes with the signal layer limit and cannot follow the
chains through the tiles), so it runs in CI on the tile only. 56 flops of the
capture nodes stay plain because the scan stage takes the tiles' outputs for
another clock domain. 33 top pins lie on M5 strap columns, 1.7 um clear of
the strap ends.

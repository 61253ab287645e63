========================
Tile placement at 941 ps
========================

``make -f flow/Makefile.flow cdr_lane-place`` on four threads: synthesis
120 to 167 s, floorplan 5 s, grid 5 s, scan 8 s, global placement 63 to 75 s,
placement 41 to 49 s.

The tile core is 117.072 x 84.24 um, derived from 4,643 um2 of synthesized
cells with 20% growth to routing at 58% (specification, section Floorplan).
The eight Farrow slots are fenced in columns in word order. 2,570 flops are
scan flops in four chains of 806, 806, 806 and 152; nine stay plain (the
reset synchronizers and the synchronizers' first stages).

From ``logs/5_place.log``::

    tns max -6.28
    wns max -3.24
    worst slack min -4.27
    placed: 37213 cells, 4776.2 um2, 6726 SLVT (18.1%), taps 36.5 um2, utilization 48.8%

.. list-table::
   :header-rows: 1

   * - Figure
     - First placement
     - After the lane-active register
   * - WNS / TNS (ps)
     - -6.0 / -11.7
     - -3.2 / -6.3
   * - worst hold at SS (ps)
     - -3.4
     - -4.3
   * - cells / SLVT
     - 37,169 / 17.8%
     - 37,213 / 18.1%
   * - utilization (cells and taps)
     - 46.4%
     - 48.8%

The worst path runs from the decision register (stage 13) through the
detector's level-to-sign selection, a 17-row carry-save reduction and the
16-bit carry-propagate add into ``detector/error`` (stage 14), 879 ps of
arrival. It is inside the 47 ps goal. If the clock tree and wires take the
margin, the detector's carry-save pair can be registered and the add moved
into the spare 16th cycle. The hold miss is ``scan_in[1]`` to a scan input
and is left to hold repair after the clock tree; the fast corner was not
reported at this stage.

Not checked here: the vectorless power analysis of the grid reads a hot spot
of about 40 mV in the detector's adder rows, which sign-off must measure with
the workload's activity.

``runs/cdr_lane_placed.png`` shows the cells by unit: the eight Farrow slot
columns (cyan) along the south half in word order with the interpolator's
shared window logic (dark grey) between them, the input registers (blue) on
the south edge, and above them the FFE (green), slicer (orange), detector
(purple), loop filter (brown) and phase loop (red).

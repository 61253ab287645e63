====
Runs
====

One row per run that reached a stage. Timing is at the slow corner (SS) with
ideal clocks, 5% derates and 28 ps setup and 8 ps hold uncertainty; hold is
the worst hold slack at SS. Overflow and DRC are empty until global and
detailed routing run. Area is placed standard-cell area without taps.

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

===========================
FFE_TAPS at first synthesis
===========================

The tile was synthesized at each legal value of ``FFE_TAPS`` with the same
settings (ORFS synthesis, hierarchical, slow corner, LVT and SLVT, no adder
map), by ``make -f flow/Makefile.flow cdr_lane-synth FFE_TAPS=N``. Counts are
all cells of the mapped netlist.

.. list-table::
   :header-rows: 1

   * - ``FFE_TAPS``
     - Cells
     - Cell area (um2)
   * - 2
     - 37,526
     - 4,535
   * - 3
     - 38,298
     - 4,643
   * - 4
     - 41,537
     - 5,020

Every value is far above the planned 26,000 cells, which the customer's
requirements call an estimate. The eight Farrow slots alone take about
17,000 cells. Two taps would be nearest the plan, but save only 772 cells
(2%). They leave the FFE a pre-cursor and a main tap, so it cannot force both
side cursors of ``z`` to zero, and the detector then settles with a
pre-cursor that the one-tap DFE cannot remove. ``model/ffe_taps_check.py``
searched 75 two-tap settings (pre-cursor -9 to 0, main 20 to 28, DFE 1 to 9)
on the ``precursor`` case: the best made 12,370 decision errors after lock,
where three taps make none. ``FFE_TAPS`` therefore stays at 3. The tile's
cell ceiling in its sign-off limits is 52,000, and sign-off's size check
allows 1.5 times that.

=====================================
Flat timing of the one-cycle loops
=====================================

``make flat-timing`` on the routed netlists of both levels with their
parasitics (top layout of run "top with rebuilt clock trees", tile of run
"tile with every flop on a chain"), at SS with 5% derates, 28 ps of setup
uncertainty and the 941 ps period. Each loop closes from a register back to
itself through logic only, with no multicycle exception. The worst path of
each loop in every lane:

.. list-table::
   :header-rows: 1

   * - Lane
     - Decision chain: ``slicer/last_level[0]`` to itself (ps)
     - Integrator: ``filter/freq[11]`` to ``filter/freq[2]`` (ps)
     - Phase: ``phase_loop/phase[4]`` to ``phase_loop/phase[19]`` (ps)
   * - 0
     - +605.9
     - +156.1
     - +62.89
   * - 1
     - +605.9
     - +156.1
     - +62.89
   * - 2
     - +605.9
     - +156.1
     - +62.89
   * - 3
     - +605.9
     - +156.1
     - +62.90
   * - 4
     - +605.9
     - +156.1
     - +62.90
   * - 5
     - +605.9
     - +156.1
     - +62.89
   * - 6
     - +605.9
     - +156.1
     - +62.89
   * - 7
     - +605.9
     - +156.1
     - +62.89

All register names are inside ``lanes[k].tile``. Every loop is single-cycle
at SS in all eight lanes (exit criterion 1). The session also reads setup
+10.0 ps over all paths, hold +21.8 ps at SS and +7.4 ps at FF, and clock
insertion of 570.0 ps for ``clk`` and 438.7 ps for ``ring_clk``. It fails
its own balance item (17.7 ps against 10 ps in lane 0, see
``alkaid_cdr_clock.rst``).

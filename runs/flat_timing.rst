=====================================
Flat timing of the one-cycle loops
=====================================

``make flat-timing`` on the routed netlists of both levels with their
parasitics, as built by ``make signoff`` from a clean checkout for release
1.0 (run "release 1.0 build" in ``runs.rst``, commit ``dcd09aa``), at SS with 5% derates, 28 ps of setup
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
     - +605.85
     - +156.08
     - +62.89
   * - 1
     - +605.85
     - +156.08
     - +62.89
   * - 2
     - +605.85
     - +156.08
     - +62.89
   * - 3
     - +605.85
     - +156.08
     - +62.90
   * - 4
     - +605.85
     - +156.08
     - +62.90
   * - 5
     - +605.85
     - +156.08
     - +62.89
   * - 6
     - +605.85
     - +156.08
     - +62.89
   * - 7
     - +605.85
     - +156.08
     - +62.89

All register names are inside ``lanes[k].tile``. Every loop is single-cycle
at SS in all eight lanes (exit criterion 1). The worst hold paths of the
loops at SS are ``slicer/last_level[1]`` to itself (+158.6 ps),
``filter/freq[0]`` to itself (+116.9 ps) and ``phase_loop/phase[20]`` to
``phase_loop/phase[21]`` (+138.5 ps), equal in every lane.

The session also reads setup +10.0 ps over all paths, hold +28.9 ps at SS
and +4.0 ps at FF, and clock insertion of 546.2 ps for ``clk`` and
426.0 ps for ``ring_clk`` (570.0 ps and 438.7 ps on the earlier layout
without clock-gate roots). It fails its own balance item: the mean arrival
at a lane's top registers differs from the tile's by up to 15.6 ps for
``clk`` (lane 3, 15.2 ps at FF) and 13.3 ps for ``ring_clk`` (lane 1,
8.2 ps at FF), against 10 ps. The earlier layout read 17.7 ps and 10.4 ps
(see ``alkaid_cdr_clock.rst``).

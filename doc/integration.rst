===============================
Alkaid-CDR integration notes
===============================

Alkaid-CDR is delivered as one hard macro, ``alkaid_cdr``, that contains eight
copies of the hardened lane tile ``cdr_lane``. The SoC places two macros for
sixteen links. This document gives what the SoC needs to place, connect,
clock, power and time the macro. Ports, registers and their behaviour are in
the interface document and the specification.

State of the views
==================

Both levels are routed to GDS. ``make views`` writes the hand-off set of
each level to ``build/handoff/LEVEL/``: GDS, LEF, Liberty at SS, TT and FF,
the netlist, the SPEF and the SDC of both modes. The Liberty views are
written from the routed database with its extracted parasitics and
propagated clocks, one corner a session, from the SDC without port drivers.
The SRAM's Liberty is typical only and carries a 10% derate in every timing
run, so every figure through it is an estimate. The macro is not signed off;
the README lists what is open.

Placement
=========

The macro is 994.896 x 142.02 um and must sit between the AFE on its south
side and the PCS on its north side. ``adc_data`` enters on the south edge,
each lane's 48 bits under its own tile, and ``pcs_data`` and ``pcs_valid``
leave on the north edge over the same tile. The ring enters on the west
edge and leaves on the east edge, so a second macro placed east of the first
takes the first one's ``ring_out_*`` on its ``ring_in_*``. Signals use M2 to
M7; M8 and M9 are the macro's supply mesh and must not be crossed by SoC
signals.

Clocks
======

``clk`` and ``ring_clk`` enter at the middle of the south edge. Port delays
are specified from the mean clock arrival at the macro's registers, so the
SoC balances its clock tree to the macro's mean insertion delay. On the
first routed macro that mean is 485 ps for ``clk`` at the slow corner, by
sign-off; the largest insertion through a tile, 740 ps, is over the
specification's 595 ps and will change with the next clock tree.
The two clocks are asynchronous to each other. In scan shift both run at
100 MHz.

.. list-table::
   :header-rows: 1

   * - Interface
     - Budget outside the macro
   * - ``adc_data`` from the AFE
     - input delay 376 ps max, 0 ps min
   * - ``pcs_data``, ``pcs_valid`` to the PCS
     - output delay 424 ps max, 0 ps min
   * - ``ring_in_*``, ``ring_out_*``
     - 5 ns
   * - drivers and loads
     - ``BUFx4_ASAP7_75t_R`` on the clocks, ``BUFx2_ASAP7_75t_R`` and 4 fF on
       every other port

Resets and start-up
===================

``rst_n`` and ``ring_rst_n`` are asynchronous, active low, and each must
stay low for at least four ``ring_clk`` periods (and four ``clk`` periods)
with both clocks running. After both resets, firmware writes each tile's
configuration over the ring, ending with ``CTRL`` and ``LOOP_EN`` set, and
polls ``STATUS`` until ``COPY_BUSY`` and ``CORE_RESET`` are 0. The lane then
emits symbols, and its packer sends words to the PCS with ``pcs_valid``.

Power
=====

The macro's supplies are VDD and VSS on its M9 straps. The SoC's bumps over
the macro are expected as 16 um pads in alternating VDD and VSS columns every
25 um, at y = 26, 76 and 126 um from the macro's south edge, so that each
rail's bumps are 50 um apart. The static drop budget is 3% per rail, shared
as 1% in the tile and 2% at the top. The drop has not been measured yet.

Test
====

Each level has four scan chains on ``scan_in[3:0]`` and ``scan_out[3:0]``:
chains 0 to 2 on ``clk`` and chain 3 on ``ring_clk``. At the top, chain ``c``
passes every tile's chain ``c``. ``scan_en`` and ``test_mode`` are 1 during
shift, and ``test_mode`` bypasses the reset synchronizers. The kit's scan
flip-flop has only an inverted output, so each chain inverts at every stage.

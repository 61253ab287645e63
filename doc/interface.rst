=======================
Alkaid-CDR interface
=======================

This document gives what is seen at the ports and registers of both levels.
The register map, the frame format, the configuration transfer and the
outcome of every request that can meet another on one register or resource are
given in the specification, sections Configuration ring and Resets, and are
not repeated here.

Top level ``alkaid_cdr``
========================

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Edge
     - Function
   * - ``clk``
     - in
     - 1
     -
     - south, centre
     - core clock
   * - ``ring_clk``
     - in
     - 1
     -
     - south, beside ``clk``
     - ring clock
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     - south
     - core reset
   * - ``ring_rst_n``
     - in
     - 1
     - asynchronous
     - west
     - ring reset
   * - ``adc_data``
     - in
     - 384
     - ``clk``
     - south
     - lane ``k`` on ``[48k+47:48k]``, sample ``s`` of the lane on bits
       ``[6s+5:6s]`` of that field
   * - ``pcs_data``
     - out
     - 128
     - ``clk``
     - north
     - lane ``k`` on ``[16k+15:16k]``
   * - ``pcs_valid``
     - out
     - 8
     - ``clk``
     - north
     - lane ``k`` on bit ``k``
   * - ``ring_in_valid``, ``ring_in_write``, ``ring_in_taken``
     - in
     - 1 each
     - ``ring_clk``
     - west
     - frame fields
   * - ``ring_in_hops``, ``ring_in_addr``, ``ring_in_data``
     - in
     - 6, 4, 16
     - ``ring_clk``
     - west
     - frame fields
   * - ``ring_out_valid``, ``ring_out_write``, ``ring_out_taken``
     - out
     - 1 each
     - ``ring_clk``
     - east
     - frame fields
   * - ``ring_out_hops``, ``ring_out_addr``, ``ring_out_data``
     - out
     - 6, 4, 16
     - ``ring_clk``
     - east
     - frame fields
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - static in ``func``
     - south
     - scan shift enable, test mode
   * - ``scan_in``
     - in
     - 4
     - chain 0 to 2 ``clk``, chain 3 ``ring_clk``
     - south
     - scan chain inputs
   * - ``scan_out``
     - out
     - 4
     - as ``scan_in``
     - north
     - scan chain outputs

Lane tile ``cdr_lane``
======================

The tile has the same clock, reset, ring and scan ports as the top.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Edge
     - Function
   * - ``adc_data``
     - in
     - 48
     - ``clk``
     - south
     - one lane's word from the top's ADC input register
   * - ``sym_data``
     - out
     - 16
     - ``clk``
     - north
     - Gray-coded symbols, symbol ``k`` on ``[2k+1:2k]``
   * - ``sym_count``
     - out
     - 4
     - ``clk``
     - north
     - 0, 7 or 8 symbols in this cycle

Packer output
=============

Each lane's packer appends the ``sym_count`` symbols of every tile output word
to a queue of at most 7 leftover symbols, oldest first. When the queue holds 8
or more, the oldest 8 leave as one 16-bit word with ``pcs_valid`` set, the
oldest symbol on ``pcs_data[16k+1:16k]``. In any other cycle ``pcs_valid`` and
``pcs_data`` are 0. A core reset empties the queue and
clears ``pcs_valid``.

=======================
Alkaid-CDR interface
=======================

This document gives what is seen at the ports and registers of both levels.
The register maps, the frame format, the configuration transfer and the
first set of requests that meet on one register or resource are given in the
specification, sections Configuration ring and Resets, and are not repeated
here. The section Requests that meet completes them, so that together they
give the outcome of every such case, or state that the order is free.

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
``pcs_data`` are 0. The queue, ``pcs_data`` and ``pcs_valid`` are registered
at the same edge, so the 8 symbols leave at the edge at which the tile output
word that brings the queue to 8 or more is appended. A core reset empties the
queue and clears ``pcs_valid``.

Lanes are independent. Each lane's ``pcs_valid`` follows its own symbol
count, so the lanes' words are not aligned with each other.

Port behaviour
==============

``adc_data`` is registered at every rising edge of ``clk``. A tile takes the
word only while its lane is active, and counts 0 symbols for it otherwise,
but a raw capture stores the word whether or not the lane is active. A
decision capture of an inactive lane stores count 0 and symbols 0.

The ring ports carry one frame in every ``ring_clk`` cycle. A frame that
enters ``ring_in_*`` leaves ``ring_out_*`` of the same level after one ring
cycle for each node: 16 cycles at the top, one cycle at the tile.

``scan_en`` and ``test_mode`` must stay 0 in functional operation. The state
of both domains is not defined after either changes while the clocks run.

Requests that meet
==================

The cases below are those that the specification does not give.

Frames at a node
----------------

Frames reach a node in the order in which they entered ``ring_in_*``, and a
node serves one frame in each ring cycle, so no two frames meet at one node
in one cycle. A read returns the register as it stands after every earlier
frame. Frames to different nodes never act on each other, so their order is
free.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - read of ``CAP_STATUS`` in the frame that follows a command
     - shows that command's result: ``PENDING = 1`` when it was accepted,
       ``REFUSED = 1`` with ``PENDING = 0`` when it was refused, ``OVERRUN =
       1`` when it was dropped
   * - read of a tile's ``STATUS`` in any frame after a write to registers 0
       to 7
     - ``COPY_BUSY = 1`` until the core has loaded a copy that holds the write
       and its acknowledge has returned. When no other transfer is owed or in
       progress, it reads 0 within 10 ring cycles of the write
   * - frame inside a level when its ``ring_rst_n`` falls
     - lost; the node's output frame is 0 from the first ring edge after the
       fall

Tile registers and the configuration transfer
---------------------------------------------

A transfer carries all eight registers 0 to 7 as they stand in the ring
cycle in which it starts, so the core never loads part of one write.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - write in the ring cycle in which a transfer starts
     - that transfer carries the register's old value; another transfer is
       owed and follows it
   * - writes to several registers in separate frames
     - they may reach the core in separate transfers, so for some cycles the
       core may use the first without the second; ``CTRL`` with ``LOOP_EN``
       written last starts the lane with all of them
   * - write to ``STATUS`` (address 8)
     - ignored; the frame is marked taken and no transfer is owed
   * - write to ``FREQ`` while the lane is active
     - the shadow takes the value, but the integrator keeps its own until the
       lane is next inactive, since ``FREQ_PRESET`` acts only then
   * - ring reset alone
     - the shadows keep their values until the transfer that follows the
       reset, which carries the reset values; from the cycle after that load
       the lane is inactive (``LOOP_EN = 0``)
   * - core reset alone
     - with ``LOOP_EN = 1`` in its ring register, the lane restarts from the
       cycle after the first load that follows the reset, with the values
       that its ring registers hold, and needs no ring access
   * - core reset while a transfer is in progress
     - after the reset the core loads the held transfer register if its
       request is still raised, else the next transfer; both hold a complete
       copy. ``COPY_BUSY`` stays 1 until a copy loaded after the reset has
       been acknowledged
   * - both resets together
     - as after power-up: ring registers at their reset values, shadows at
       theirs, the lane inactive

Capture node and SRAM
---------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - write to ``CAP_ADDR`` dropped because a command is pending
     - ``CAP_ADDR`` takes the value, but ``READY`` and ``CAP_DATA0`` to
       ``CAP_DATA3`` keep the result of the last accepted read, which then
       need not belong to ``CAP_ADDR``
   * - accepted or refused arm, core reset
     - ``READY`` and ``CAP_DATA0`` to ``CAP_DATA3`` are left as they are
   * - write to ``CAP_CTRL`` with ``ARM = 0`` while a command is pending
     - no command: nothing is dropped or refused and no status bit changes;
       a pending or running capture keeps the ``SOURCE`` of its own arming
       write
   * - write to ``CAP_STATUS``
     - clears ``OVERRUN`` whatever the data, and nothing else
   * - write to address 3 or 8 to 15, or to ``CAP_DATA0`` to ``CAP_DATA3``
     - ignored; the frame is marked taken
   * - ring reset after the core has executed a pending read
     - the core loads the read result, but ``READY`` stays 0, so
       ``CAP_DATA0`` to ``CAP_DATA3`` read 0 until the next accepted read ends
   * - command once ``CAP_STATUS`` reads ``CORE_RESET = 0`` after a core reset
     - accepted and executed
   * - capture and read on one SRAM
     - never in the same cycle: a read that waits behind a capture is issued
       in the first core cycle after the capture's last write
   * - read of an address that no capture has written since power-up
     - undefined word, since the SRAM has no reset
   * - read after a capture that a core reset stopped
     - the addresses that the capture reached hold its words, the others
       their earlier contents

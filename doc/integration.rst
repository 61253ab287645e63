=============================
Alkaid-CDR integration notes
=============================

Alkaid-CDR is delivered as one hard macro, ``alkaid_cdr``, for the receive
side of eight 8.5 GBd PAM4 camera links. It contains eight copies of the
hardened lane tile ``cdr_lane`` in one row, eight 256 x 64 capture SRAMs, the
ADC input registers, the packers that send 16-bit words to the PCS, and a
configuration ring on its own clock. The SoC places two macros for sixteen
links. Ports and registers are specified in the interface document and in
the specification, sections Configuration ring and Resets.

Hand-off views
==============

``make views`` writes the views of both levels to ``build/handoff/LEVEL/``
and lists them in ``build/handoff/MANIFEST``, with the size and SHA-256 of
each file, the routed database that it was written from and the commit of
the checkout. The release is the set written by one recorded ``make
signoff``.

.. list-table::
   :header-rows: 1

   * - View
     - Files (``LEVEL`` is ``alkaid_cdr`` or ``cdr_lane``)
     - Content
   * - layout
     - ``LEVEL.gds``
     - routed layout with the standard cells merged in; the top holds the
       tile's layout
   * - abstract
     - ``LEVEL.lef``
     - outline, pins, and obstructions on every layer up to M9
   * - timing
     - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - SS, TT and FF, written from the routed database with its extracted
       parasitics and propagated clocks, one corner a session
   * - netlist
     - ``LEVEL.v``
     - final netlist after scan stitching, hold repair and Vt recovery
   * - parasitics
     - ``LEVEL.spef``
     - extracted from the routed database
   * - constraints
     - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - the functional and scan-shift modes as signed off

The timing views are written without port drivers and without derates, so
their arcs are nominal. In OpenSTA a derate on cell delays scales the
macro's clock-to-output arcs but not its setup and hold constraints, which
therefore carry none of the on-chip variation inside the macro. ``make
check-views`` reads the views into a session without a design, links a
wrapper that places the macro once, and compares the tile's slow view with
flat timing of one lane.

The capture SRAM exists only as a LEF abstract and a typical Liberty view in
the PDK. Its eight instances (``lanes[k].memory/memory``, cell
``fakeram_256x64``) are empty cells in the GDS, and the SoC merges the SRAM's
layout into them before DRC and LVS.

Placement and pins
==================

The macro is 994.896 x 142.02 um and sits between the AFE on its south side
and the PCS on its north side. Its LEF obstructs M1 to M9 over the whole
outline, so SoC signals route around it, and the supplies are reached only
through the M9 straps that the LEF gives as pins.

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge and layer
     - Position
   * - ``adc_data[48k+47:48k]``
     - south, M5
     - under tile ``k``, bit 0 westmost, west of the lane's SRAM
   * - ``pcs_data[16k+15:16k]``, ``pcs_valid[k]``
     - north, M5
     - over tile ``k``
   * - ``clk``, ``ring_clk``
     - south, M5
     - x = 497.436 um and 498.396 um, the middle of the middle channel
   * - ``rst_n``, ``test_mode``, ``scan_en``
     - south, M5
     - west of ``clk``, x = 494.556 to 496.476 um
   * - ``ring_in_*``, ``ring_rst_n``
     - west, M4
     - level with tile 0's ring pins, from about y = 53 um
   * - ``ring_out_*``
     - east, M4
     - level with tile 7's ring pins
   * - ``scan_in[3:0]``
     - south, M5
     - under tile 0's own scan inputs
   * - ``scan_out[3:0]``
     - north, M5
     - over tile 7's own scan outputs
   * - ``VDD``, ``VSS``
     - M9
     - vertical straps 1.6 um wide across the core's height

A second macro placed east of the first takes the first one's ``ring_out_*``
on its ``ring_in_*``.

Clocks
======

``clk`` is the core clock, 1.0625 GHz (941 ps), and ``ring_clk`` the ring
clock, 100 MHz. The two are asynchronous. In scan shift both run at 100 MHz.

Inside the macro each clock has a trunk of its own along the die. The trunk
is a binary tree of SLVT buffers on M6 and M7 with hops of one lane pitch
(123.12 um), and every tile centre is four buffers from its root next to the
clock pin. At each tile centre one buffer drives the tile's clock pin, and
roots for the lane's own registers in the south strip, for its packers in
the north strip and for the registers behind its clock gates feed trees that
are balanced to the registers inside the tile. The
specification, section Clocks, gives the structure and its budget.

The mean clock arrival at the macro's registers is the insertion delay that
the SoC balances against. The figures below come from the release 1.2 run
(commit ``3dae40f``) and are measured by sign-off with the
SDC's driver on the clock pin (``BUFx4_ASAP7_75t_R``). The Liberty views give
each clock pin its least and largest clock-tree path from the pin, without
the driver.

.. list-table::
   :header-rows: 1

   * - Clock
     - SS
     - TT
     - FF
   * - ``clk``, mean arrival at the registers
     - 371.6 ps
     - 289.6 ps
     - 244.8 ps
   * - ``ring_clk``, mean arrival at the registers
     - 325.8 ps
     - 254.3 ps
     - 215.8 ps

The largest arrival through the hierarchy, timed flat at SS with the late
derate, is 512.1 ps for ``clk`` (at a capture register of lane 5) and
364.4 ps for ``ring_clk``, within the specification's 595 ps. The smallest
is 233.6 ps for ``clk``, at an SRAM's clock pin (an estimate), and 286.5 ps
for ``ring_clk``, and the clock slew at TT is at most 41.8 ps.

Port timing
===========

Every port budget counts from the mean clock arrival at the macro's
registers, not from the clock pin. The SDC refers each delay to the register
nearest that mean, and sign-off holds every register on a port path within
5% of the period (47.05 ps) of it, so the whole budget below belongs to the
SoC. The port registers lie within 44.0 ps of the mean at SS, the ADC
input registers being clocked ahead of the others.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget outside the macro
   * - ``adc_data``
     - ``clk``
     - input delay at most 376 ps and at least 0 ps
   * - ``pcs_data``, ``pcs_valid``
     - ``clk``
     - output delay at most 424 ps and at least 0 ps
   * - ``ring_in_*``
     - ``ring_clk``
     - input delay at most 5 ns and at least 0 ns
   * - ``ring_out_*``
     - ``ring_clk``
     - output delay at most 5 ns and at least 0 ns
   * - ``scan_in[2:0]``, ``scan_out[2:0]``
     - ``clk``
     - as ``adc_data`` and ``pcs_data`` in functional operation
   * - ``scan_in[3]``, ``scan_out[3]``
     - ``ring_clk``
     - as the ring ports
   * - ``rst_n``, ``ring_rst_n``
     - asynchronous
     - no budget, see Resets
   * - ``scan_en``, ``test_mode``
     - static
     - 0 in functional operation

The SoC must therefore supply:

* a clock at the AFE's launching registers and at the PCS's capturing
  registers that is balanced to the macro's mean register arrival, so that
  the SoC's tree reaches the macro's ``clk`` pin earlier by the insertion
  delay of the table in Clocks (the Liberty's clock-tree path serves as the
  pin's insertion delay in a tree builder),
* ADC words at ``adc_data`` that change no earlier than the edge at the
  registers and settle within 376 ps after it, the AFE's clock-to-output,
  the wires and the SoC's skew to the macro included,
* a PCS that captures ``pcs_data`` and ``pcs_valid`` within 424 ps, wires,
  setup and skew included, and whose hold requirement its own wires cover,
  since the macro's outputs may change right after the edge,
* ring ports timed the same way against ``ring_clk``, with 5 ns outside.

Each ``adc_data`` input enters through a delay cell (``HB4xp67``, 0.71 fF
at SS) as its port buffer, where the other inputs have a ``BUFx2``
(0.52 fF). The cell covers most of the hold delay that the input's budget,
counted from the mean arrival, asks inside the macro.

The macro was timed with ``BUFx4_ASAP7_75t_R`` driving each clock pin,
``BUFx2_ASAP7_75t_R`` driving every other input and 4 fF on every output, at
SS, TT and FF with 5% derates, 28 ps of setup and 8 ps of hold uncertainty.

Resets and start-up
===================

``rst_n`` resets the core domain and ``ring_rst_n`` the ring domain, both
active low. Each is asserted asynchronously and released through a two-stage
synchronizer in the top and in every tile, so the SoC may release it at any
time. The first frame that the ring takes after ``ring_rst_n`` rises depends
on when it rises (see Configuration ring). The clocks must run during a reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect
   * - ``rst_n``
     - 4 ``ring_clk`` periods (40 ns)
     - clears the core domain of both levels. The lanes stop, the packers
       empty, a capture stops and capture commands are refused. The ring
       registers keep their values.
   * - ``ring_rst_n``
     - 4 ``ring_clk`` periods and 4 ``clk`` periods
     - clears the ring registers to their reset values and discards frames.
       A transfer of the reset values follows, which stops every lane.

The lengths let each domain's synchronizers see the other's reset before it
ends. At power-up both resets are asserted together. After they end,
firmware writes each tile's registers over the ring, with ``CTRL`` and its
``LOOP_EN`` last, and polls ``STATUS`` until ``COPY_BUSY`` and
``CORE_RESET`` read 0. The lane then emits symbols and its packer sends words
with ``pcs_valid``.

A core reset alone needs no ring access afterwards, because each lane
reloads the configuration that its ring registers hold. A ring reset alone
leaves every lane stopped until firmware writes its configuration again.

Configuration ring
==================

The ring is a chain of 16 nodes on ``ring_clk``, each of which registers the
frame once, so a frame leaves ``ring_out_*`` 16 ring cycles after it entered
``ring_in_*``, and one frame can enter in every cycle.

.. list-table::
   :header-rows: 1

   * - Hop count at ``ring_in``
     - Node
   * - ``2k``
     - capture node of lane ``k`` (registers ``CAP_*``)
   * - ``2k + 1``
     - tile ``k`` (registers ``CTRL`` to ``STATUS``)
   * - 16 and up
     - none; the frame leaves with ``hops`` reduced by 16 for the next macro

A frame carries ``valid``, ``write``, ``taken``, ``hops`` (6 bits), ``addr``
(4 bits) and ``data`` (16 bits), as the ports of the same names. The SoC's
ring master sends a frame with ``valid = 1``, ``taken = 0`` and the hop
count of its node. The addressed node performs the write, or puts the
register's value into ``data`` for a read, and sets ``taken``. Every later
node, and a second macro, passes a taken frame unchanged, so the master
reads the result on ``ring_out_*`` of the last macro of the chain. A frame
that comes back with ``taken = 0`` addressed no node. After ``ring_rst_n``
rises, the first frame that the nodes take is the one present at the third
rising edge of ``ring_clk`` when the rise is launched by a ``ring_clk`` edge
and reaches the top's synchronizer within 5 ns of it, the bound in the
constraints. A master that releases ``ring_rst_n`` at any other time sends
its first frame at the fourth edge. The register maps are in the
specification, sections Tile registers and Capture registers.

Capture SRAMs
=============

Each lane has one single-port SRAM of 256 words of 64 bits. A capture writes
256 consecutive words from address 0: raw ADC words
(``{16'h0000, adc_data}`` of the lane, taken at the ADC input register) or
decision words (``{44'h0, sym_count, sym_data}`` of the tile output). It runs
whether or not the lane is active. Firmware uses one lane's capture node as
follows:

#. Write ``CAP_CTRL`` with ``ARM = 1`` and the source in ``SOURCE``.
#. Poll ``CAP_STATUS`` until ``PENDING = 0`` and ``DONE = 1``.
   ``CORE_RESET = 1`` instead means that a core reset has stopped the
   capture or refused the arm. Send the arm again once it reads 0.
#. For each address, write ``CAP_ADDR``, poll until ``PENDING = 0`` and
   ``READY = 1``, then read ``CAP_DATA0`` to ``CAP_DATA3``.

A node holds one command at a time. A command sent while ``PENDING`` is 1 is
dropped and sets ``OVERRUN``, so firmware waits for ``PENDING = 0`` before
each command, and clears ``OVERRUN`` by a write to ``CAP_STATUS``.

.. list-table:: Requests that meet on one SRAM
   :header-rows: 1

   * - Case
     - Outcome
   * - read request during a capture
     - served after the capture's last write, so it returns that capture's
       word
   * - arm during a capture
     - the capture restarts at address 0 with the new source
   * - core reset during a capture
     - the capture stops; the addresses already written keep the new words
       and the others keep what they held
   * - any command during a core reset
     - refused (``REFUSED`` set); the SRAM is not touched
   * - ring reset during a capture
     - the capture runs to its end; a read not yet executed is cancelled

The SRAM has no reset, so an address that no capture has written since
power-up reads an undefined word. A write replaces the stored word, which the
SoC's simulation model of the SRAM must also do, or a second capture would
read back mixed with the first.

Scan
====

Each level has four chains, stitched by location. Chains 0 to 2 hold the
``clk`` registers and chain 3 the ``ring_clk`` registers. At the top, chain
``c`` runs from ``scan_in[c]`` through tiles 0 to 7, as the RTL connects
them, and then through the top's own registers to ``scan_out[c]``. Every
flip-flop of both levels is on a chain.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flops at the top (through eight tiles)
     - Flops in one tile
   * - 0
     - ``clk``
     - 6,957
     - 806
   * - 1
     - ``clk``
     - 6,985
     - 809
   * - 2
     - ``clk``
     - 6,972
     - 807
   * - 3
     - ``ring_clk``
     - 1,738
     - 157

During shift, ``scan_en`` and ``test_mode`` are held at 1 and both clocks run
at 100 MHz. ``test_mode`` passes both resets straight through their
synchronizers. The shift constraints leave 4 ns of the 10 ns period outside
the macro for the core ports and the ports of chains 0 to 2, and 5 ns for
the ring ports and the ports of chain 3. The PDK's scan flip-flop has only an inverted output, so the data
inverts at every stage, and the pattern generator takes the chain order and
the inversions from the delivered netlist.

Power
=====

The macro's supplies are ``VDD`` and ``VSS``, on M9 straps 1.6 um wide. The
SoC's bumps over the macro are 16 um pads in 40 columns 25 um apart, ``VDD``
and ``VSS`` alternating. The first column is at x = 9.948 um and the last at
x = 984.948 um, so ``VDD`` is the outer column at the west end and ``VSS`` at
the east end. The rows are 25 um apart at y = 21, 46, 71, 96 and 121 um, so
each rail's pads are 50 um apart along the macro and 25 um across it, 100
pads a rail. Each pad lands on the two M9 straps of
its net 5 um either side of its centre.

The static drop limit of 3% per rail is shared as 1% in the tile and 2% at
the top, with each SRAM taken as 3 mW. Sign-off measures power at SS
(0.63 V) from a simulation of the final netlist.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - macro power at SS, sustained workload in all eight lanes
     - 133.8 mW (estimate), 156.9 mW at TT
   * - current per rail
     - 212 mA, about 2.1 mA a pad (estimate)
   * - tile power at SS, sustained workload
     - 13.14 mW, 0.25 mW of it leakage, 15.92 mW at TT
   * - static drop in the tile
     - 0.20% (1.26 mV) on ``VDD``, 0.18% (1.13 mV) on ``VSS``, limit 1%
   * - static drop at the top
     - 1.45% (9.16 mV) on ``VSS``, 1.44% (9.09 mV) on ``VDD``, limit 2%

Each tile counts with its own run's power and each SRAM with the 2.99 mW
that its Liberty gives at SS on the workload, which is the requirements'
3 mW. The SRAM's Liberty is a typical-only model, so the macro's power and
both rail currents are estimates.

Known misses
============

Both levels pass sign-off in their main configurations (release 1.2 run),
and the project's own checks pass but one: the tile's utilization is 48.2%
in the outline held since RTL freeze, against the specification's 58%. The
customer's requirement 8 is not met, and from a zero frequency preset a lane
loses symbols at most offsets between 0 and +1,000 ppm.

.. list-table::
   :header-rows: 1

   * - Item
     - Measured
     - Required
   * - error-free lock from +1,000 ppm with jitter, gate level
     - locks at word 1,024, then 43,328 decision errors in 311,497 symbols
     - error-free within 40,000 cycles
   * - every symbol delivered from a zero frequency preset, model runs of
       14,000 words, 16 sample phases, three seeds, no jitter
     - symbols lost at 0 ppm for sample phases 0.31 to 0.75 UI, at every
       phase from +10 to +300 ppm, in 21 of 32 runs at +350 ppm falling to
       2 of 48 at +500 ppm, and in 1 or 2 runs at each of +550, +700, +720
       and +800 ppm
     - 0 to +1,000 ppm, any sample phase
   * - as above, with 0.2 UIpp of jitter at 2 MHz
     - symbols lost at 0 ppm for sample phases 0.25 to 0.81 UI, at nearly
       every phase from +10 to +650 ppm, in 36 of 48 runs at +700 ppm
       falling to 2 of 48 at +950 ppm, and in none at +1,000 ppm
     - as above
   * - tile utilization, routed
     - 48.2% (4,012.7 um2 of cells and 32.8 um2 of taps over 8,393.4 um2)
     - 58%

A lane that loses symbols carries its integrator well above the offset,
often to ``FREQ_MAX`` (+1,465 ppm), and drops samples that the offset does
not call for. A lane that relocks after dead input behaves as from a zero
preset, so at 0 ppm it loses symbols for sample phases 0.31 to 0.69 UI. A
``FREQ`` preset equal to the offset does not avoid it (+10, +100 and +300
ppm tried), because the integrator leaves the preset while the slot fraction
stays where the eye is closed.

The lock miss (the customer's requirements, item 8) rests on the sampling
scheme. With one free-running sample per symbol, the cubic interpolator keeps
the eye open only within about 0.16 sample of a sample point, so a lane with
a frequency offset locks but is not error-free. Everywhere outputs are
compared, they equal the reference model's bit for bit.

Figures that rest on the SRAM view
==================================

The SRAM has a typical view only, and every timing run carries a 10% derate
on its delays at every corner. The following are therefore estimates:

* the timing of every path to and from the SRAMs, at every corner, and the
  arrival at their clock pins in the insertion figures,
* the macro's power and rail currents, and the static drop at the top, which
  take each SRAM at its Liberty's 2.99 mW,
* DRC and LVS of the top, which see each SRAM as its abstract.

=========================
Alkaid-CDR specification
=========================

Alkaid-CDR is an eight-lane PAM4 receive DSP with interpolating timing
recovery. Each lane takes words of eight 6-bit samples from a free-running ADC
at 1.0625 GHz (8.5 GSa/s), recovers the symbol timing digitally, equalizes,
slices and emits 7 or 8 Gray-coded symbols per cycle. A packer per lane sends
16-bit words with a valid bit to the PCS. The block is built in ASAP7 as two
levels: the lane tile ``cdr_lane``, hardened once and placed eight times, and
the top ``alkaid_cdr``, which holds the ADC input registers, the packers, eight
256 x 64 capture SRAMs and the configuration ring nodes.

The reference model in ``model/`` implements this document bit for bit and
cycle for cycle. Where the two disagree, both are wrong until one is fixed.

Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1

   * - Signal
     - Function
   * - ``clk``
     - Core clock, 1.0625 GHz (941 ps). One word per lane per cycle.
   * - ``ring_clk``
     - Configuration ring clock, 100 MHz, asynchronous to ``clk``.
   * - ``rst_n``
     - Core reset, active low. Asserted asynchronously, released through a
       two-stage synchronizer in each level.
   * - ``ring_rst_n``
     - Ring reset, active low. Asserted asynchronously, released through a
       two-stage synchronizer in each level.
   * - ``scan_en``, ``test_mode``
     - Scan shift enable and test mode. Both are 0 in functional operation.

The timing modes are ``func`` and ``shift``. In ``shift`` both clock ports run
at 100 MHz and ``scan_en`` and ``test_mode`` are held at 1. Each level has four
scan chains: chains 0 to 2 hold ``clk`` registers and chain 3 holds
``ring_clk`` registers. In ``test_mode`` the reset synchronizers pass their
reset input straight through.

Number formats
==============

All arithmetic is two's complement. A right shift ``>>>`` is arithmetic and
rounds toward minus infinity. ``sat(x, n)`` limits ``x`` to the range of an
``n``-bit signed number. ``round(x, s)`` is ``(x + 2**(s-1)) >>> s``, which
rounds half up.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
     - Unit of one LSB
   * - ADC sample ``x``
     - 6-bit signed
     - one ADC step
   * - Slot fraction ``m``
     - 7-bit unsigned
     - 1/128 sample
   * - Interpolator output ``y``
     - 8-bit signed
     - 1/4 ADC step
   * - FFE tap
     - 6-bit signed
     - 1/16 (16 is unity gain)
   * - FFE output ``z``
     - 9-bit signed
     - 1/4 ADC step
   * - DFE tap ``h1``
     - 6-bit signed
     - one ``z`` LSB per unit of PAM4 level
   * - Slicer threshold ``T``
     - 8-bit unsigned
     - one ``z`` LSB
   * - Detector sum ``e``
     - 16-bit signed
     - ``z`` LSB times PAM4 level
   * - Word phase ``p``
     - 22-bit signed, 20 fraction bits
     - 2\ :sup:`-20` sample
   * - Integrator ``freq``
     - 20-bit signed, 28 fraction bits
     - 2\ :sup:`-28` sample per symbol

Samples within a word are numbered 0 to 7, sample 0 being the earliest. On a
48-bit bus, sample ``k`` occupies bits ``[6k+5:6k]``. Symbols use the PAM4 level
index ``L`` (0 to 3, lowest level first), the level ``a = 2L - 3`` (-3, -1,
+1, +3) and the Gray code ``G`` (L = 0, 1, 2, 3 gives G = 00, 01, 11, 10).

Lane datapath
=============

Word validity
-------------

The lane is active when its core-domain configuration has been loaded at
least once since the last core reset (see `Configuration transfer`_) and the
shadow copy of ``CTRL.LOOP_EN`` is 1. The active state is registered, so it
follows a load by one cycle, and the integrator takes a ``FREQ`` preset that
arrives in the same transfer as ``LOOP_EN`` before the lane starts. Any other
shadow value takes effect in the cycle after its load, for every word then in
the pipeline; a word is not processed with one configuration from end to end. Every word captured by the tile input
register carries a valid bit equal to the lane's active state in that cycle,
and the bit travels with the word through the pipeline. An invalid word has a
count of 0 and all symbols 0 at the tile output.

Any value that a valid word would take from a neighbouring invalid word reads
as 0: the previous word's samples 6 and 7, the next word's samples 0 and 1,
the previous word's interpolated symbols, the next word's first interpolated
symbol and the previous decision. A detector term that pairs a symbol with an
invalid word's symbol is left out. A run of valid words is therefore a
function of its own samples, the configuration and the loop state only.

Phase accumulator
-----------------

The loop state is the word phase ``p``, the integrator ``freq`` and the held
flag ``held``. The per-symbol frequency in phase units is ``f = freq >>> 8``
(signed, 2\ :sup:`-20` sample per symbol). The integrator is limited to

* ``FREQ_MIN = -512 * 2**8`` (about -488 ppm) and
* ``FREQ_MAX = 1536 * 2**8 - 1`` (about +1,465 ppm),

so ``f`` lies in [-512, 1535].

For the word in stage 2, slot ``j`` (0 to 7) samples at

* ``p_j = max(p + j * f, -2**20)``,
* base offset ``o_j = p_j >>> 20``, which is -1, 0 or +1,
* fraction ``m_j = (p_j >>> 13) & 127``.

Slot ``j`` interpolates between samples ``j + o_j`` and ``j + o_j + 1`` of the
word. The word drops a symbol when ``d = (p_7 >= 2**20)``. Its count is then 7
and slot 7 is invalid; otherwise the count is 8. Because ``p_j`` rises with
``j`` for ``f >= 0``, the slots from the first one with ``p_j >= 2**20`` to slot
6 take their base sample one later, and every later unit sees symbols 0 to
count-1 in order.

Loop update
-----------

The loop registers ``p``, ``freq`` and ``held`` are updated at the clock edge
that ends stage 15 of the detector's word and stage 2 of the word whose slot
phases are being computed. Let ``v2`` be the valid bit of the word in stage
2 and ``ve`` that of the detector's word (the word in stage 14, whose sum
``e`` is registered). With ``KP`` and ``KI`` the 4-bit gain fields of
``CTRL``:

* ``prop = min(max((e << KP) >>> 4, -(2**18 - 1)), 2**18 - 1)``, less than a
  quarter sample,
* ``inc = (e << KI) >>> 8``,
* ``prop_v = ve ? prop : 0``.

When the lane is not active: ``p = 0``, ``freq = FREQ_PRESET << 8`` (limited
to the integrator range) and ``held = 0``.

When the lane is active:

.. list-table::
   :header-rows: 1

   * - Register
     - Next value
   * - ``p``
     - if ``v2 = 0``: ``p``; else if ``d``: ``p + 7f + prop_v - 2**20``; else
       ``max(p + 8f + prop_v, -2**20)``
   * - ``held``
     - if ``v2 = 0``: ``held``; else ``1`` when ``p + 8f + prop_v < -2**20``
       (and ``d = 0``), else ``0``
   * - ``freq``
     - if ``ve = 0``: ``freq``; else if ``held = 1`` and ``inc < 0``:
       ``freq``; else ``min(max(freq + inc, FREQ_MIN), FREQ_MAX)``

The step per word (``8f + prop``) is below 0.262 sample in magnitude, so a
word never wraps twice. The phase stays in [-1, 1.27) samples: without a drop
it can pass +1 by at most ``f + prop``, and the next word then drops.

Holding the phase at -1 freezes only the integrator's decreases. An
integrator that has walked to ``FREQ_MIN`` while the input was dead can
therefore rise again as soon as the detector sees a signal, and the lane
then acquires as from a zero preset, without a reset. It holds lock only
where a lane from a zero preset does. While the slot fraction stays where
the eye is closed, the detector's sum is biased and the integrator runs
towards ``FREQ_MAX``, so the lane loses symbols. In model runs of 14,000
words over 16 sample phases and three seeds, without jitter, this happens at
0 ppm for sample phases 0.31 to 0.75 UI (0.31 to 0.69 UI after dead input),
at every phase from +10 to +300 ppm, at some phases from +350 to +800 ppm,
and in no run from +850 to +1,000 ppm. With 0.2 UIpp of jitter at 2 MHz it
happens at nearly every phase up to +650 ppm and at some phases up to
+950 ppm.

Interpolator
------------

Each slot uses the four samples ``x_-1, x_0, x_1, x_2`` at ``j + o_j - 1`` to
``j + o_j + 2``, taken from the window of samples -2 to +9 (the previous word's
samples 6 and 7, the word, and the next word's samples 0 and 1). The slot's
output is the cubic Lagrange interpolant through these four points at
``mu = m_j / 128``, evaluated in Farrow form with 6 fraction bits:

* ``D = round_div6((x_2 - x_-1) * 64)``, where ``round_div6(n)`` is
  ``floor(n / 6 + 1/2)``,
* ``c3 = D + ((x_0 - x_1) << 5)``,
* ``c2 = ((x_-1 + x_1) << 5) - (x_0 << 6)``,
* ``c1 = (x_1 << 6) - ((x_0 + x_-1) << 5) - D``,
* ``c0 = x_0``,
* ``v2 = c2 + ((c3 * m) >>> 7)``,
* ``v1 = c1 + ((v2 * m) >>> 7)``,
* ``v0 = (c0 << 6) + ((v1 * m) >>> 7)``,
* ``y = sat(round(v0, 4), 8)``.

The output of an invalid slot (slot 7 of a dropping word) is not defined and
is used nowhere.

FFE
---

The FFE has ``FFE_TAPS`` taps (2 to 4): tap 0 is the pre-cursor, tap 1 the main
cursor, taps 2 and 3 post-cursors. The macro's tiles are built with
``FFE_TAPS`` = 3. Over the stream of valid symbols ``y`` (compacted, in order
across words),

``z_k = sat(round(t0 * y_(k+1) + t1 * y_k + t2 * y_(k-1) + t3 * y_(k-2), 4), 9)``

with the taps beyond ``FFE_TAPS`` taken as 0. ``y_(k+1)`` of a word's last
symbol is the next word's symbol 0, and ``y_(k-1)``, ``y_(k-2)`` of its first
symbols are the previous word's last symbols.

Slicer and DFE
--------------

With the previous decision's level ``a_(k-1)``,

``u_k = z_k - h1 * a_(k-1)``

and the decision is ``L = 0`` if ``u < -T``, ``1`` if ``-T <= u < 0``, ``2`` if
``0 <= u < T`` and ``3`` if ``u >= T``. The previous decision of a word's
symbol 0 is the last valid decision of the previous word, or ``L = 0`` if that
word is invalid.

In hardware each symbol gets four candidate decisions, one for each possible
previous decision. The candidate tables of the word are composed in a
log-depth prefix one stage ahead of the decision register, so the decision
loop is the previous word's last decision selecting one entry of each
composed table.

Timing detector
---------------

The decision-directed Mueller-Muller detector sums over the valid symbols of
the word:

``e = sum over k of (z_k * a_(k-1) - z_(k-1) * a_k)``

where ``k = 0`` pairs with the previous word's last valid symbol and is left
out when the previous word is invalid. A negative ``e`` means late sampling,
and the loop moves the phase earlier.

Pipeline and latency
--------------------

Stage ``n`` is the clock edge at which the named register captures data of a
word, counted from the top's ADC input register.

.. list-table::
   :header-rows: 1

   * - Stage
     - Register
     - Unit
   * - 0
     - ADC input register (top)
     - ``adc_input``
   * - 1
     - tile input register with valid bit
     - ``lane_input``
   * - 2
     - word history, slot fractions and offsets, count; loop phase update
       for this word
     - ``lane_input``, ``phase_accumulator``
   * - 3
     - window selected, Farrow coefficients
     - ``interpolator``
   * - 4
     - ``v2``
     - ``interpolator``
   * - 5
     - ``v1``
     - ``interpolator``
   * - 6
     - ``v1 * m`` and ``c0`` in carry-save form
     - ``interpolator``
   * - 7
     - ``y``, rounded and saturated
     - ``interpolator``
   * - 8
     - symbols held while the next word's symbol 0 arrives
     - ``ffe``
   * - 9
     - FFE products in carry-save form
     - ``ffe``
   * - 10
     - ``z``, rounded and saturated
     - ``ffe``
   * - 11
     - candidate decisions
     - ``dfe_slicer``
   * - 12
     - composed tables
     - ``dfe_slicer``
   * - 13
     - decisions (decision loop register)
     - ``dfe_slicer``
   * - 14
     - detector sum ``e``; tile output ``sym_data``, ``sym_count``
     - ``timing_detector``, ``cdr_lane``
   * - 15
     - ``p``, ``freq`` (integrator and phase loop registers)
     - ``loop_filter``, ``phase_accumulator``

A word's phase update comes 15 cycles after its ADC input register, within the
bound of 16. At the tile ports, a word captured from ``adc_data`` at a rising
edge appears on ``sym_data`` and ``sym_count`` after the 13th edge that follows.
At the top, a word captured from ``adc_data`` appears in the packer's state
after the 15th edge that follows.

Tile output
-----------

``sym_count`` is 0, 7 or 8. Symbol ``k`` of the word is the Gray code on
``sym_data[2k+1:2k]`` for ``k < sym_count``; the other bits are 0.

Configuration ring
==================

Frames
------

The ring is a chain of nodes on ``ring_clk``. Each node registers the frame
once, so a frame takes one ring cycle per node.

.. list-table::
   :header-rows: 1

   * - Field
     - Width
     - Meaning
   * - ``valid``
     - 1
     - the frame is present
   * - ``write``
     - 1
     - 1 for a write, 0 for a read
   * - ``taken``
     - 1
     - an earlier node has acted on the frame
   * - ``hops``
     - 6
     - nodes still to pass before the addressed one
   * - ``addr``
     - 4
     - register address in the node
   * - ``data``
     - 16
     - write data, or read data on the way out

A node that receives a valid frame with ``taken = 0`` and ``hops = 0`` is
addressed. It performs the write, or replaces ``data`` with the register's
value for a read, and sets ``taken``. A valid frame with ``taken = 0`` and
``hops > 0`` leaves with ``hops - 1``. A taken frame and an invalid frame pass
unchanged. A read of an unmapped address returns 0 and a write to it is
ignored; the frame is marked taken in both cases. While a node's ring domain
is in reset every field of its output frame is 0, so the frame is invalid, and
input frames are discarded. The
first frame that a node accepts after ``ring_rst_n`` rises is the one present
at the third rising edge of ``ring_clk`` after the rise when the rise is
launched by ``ring_clk`` and reaches the node's synchronizer within 5 ns, the
bound in each level's constraints, and otherwise the one at the third or
fourth.

The top chains its nodes as follows, so the node at hop count ``2k`` is lane
``k``'s capture node and the node at ``2k+1`` is tile ``k``:

``ring_in -> lane 0 node -> tile 0 -> lane 1 node -> tile 1 -> ... -> tile 7 -> ring_out``

A frame that addresses none of the 16 nodes leaves with ``hops`` reduced by 16
and ``taken = 0``, ready for a second macro chained behind this one.

Tile registers
--------------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Reset
     - Function
   * - 0
     - ``CTRL``
     - [0] ``LOOP_EN``, [7:4] ``KP``, [11:8] ``KI``
     - 0
     - loop enable and gain shifts
   * - 1
     - ``FFE0``
     - [5:0]
     - 0
     - pre-cursor tap
   * - 2
     - ``FFE1``
     - [5:0]
     - 16
     - main tap
   * - 3
     - ``FFE2``
     - [5:0]
     - 0
     - first post-cursor tap
   * - 4
     - ``FFE3``
     - [5:0]
     - 0
     - second post-cursor tap (unused when ``FFE_TAPS`` < 4)
   * - 5
     - ``DFE``
     - [5:0]
     - 0
     - DFE tap ``h1``
   * - 6
     - ``THRESH``
     - [7:0]
     - 64
     - slicer threshold ``T``
   * - 7
     - ``FREQ``
     - [11:0]
     - 0
     - integrator preset ``FREQ_PRESET``, signed, 2\ :sup:`-20` sample per symbol
   * - 8
     - ``STATUS``
     - [0] ``CORE_RESET``, [1] ``COPY_BUSY``
     - read only
     - core domain in reset; a configuration transfer is owed or in progress

Unused bits of a register read as 0 and ignore writes.

Configuration transfer
----------------------

Registers 0 to 7 live in the ring domain. The datapath uses shadow copies in
the core domain, loaded by a four-phase request and acknowledge handshake
through a transfer register that is loaded in the ring domain at the start of
each transfer and held until the acknowledge returns. The transfer register
has no reset. A transfer is owed after every write to registers 0 to 7, after
the ring reset ends, and whenever the core reports that it has not been loaded
since its last reset. An owed transfer starts at the first ``ring_clk`` edge
at which the previous one has finished, at the earliest the edge after the one
that made it owed. A core that is not in reset loads it at the third ``clk``
edge after that ring edge (the fourth when the request's synchronizer resolves
late).

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - ring write while a transfer is in progress
     - the register takes the value at once and reads it back; the core gets
       it with the next transfer, which starts when the current one ends
   * - ring write during a core reset
     - the register takes the value; the core gets it with the transfer that
       follows the end of the core reset
   * - ring reset during a transfer
     - the transfer register keeps its value, so the core loads a complete
       old or new configuration or none; the core loads nothing while it sees
       the ring domain in reset
   * - core reset
     - shadows return to their reset values and the lane is inactive until the
       first transfer after the reset has been loaded, so readback always equals
       the value in use once ``COPY_BUSY`` is 0
   * - frames during a ring reset
     - discarded

Capture registers (top, one node per lane)
-------------------------------------------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Function
   * - 0
     - ``CAP_CTRL``
     - [0] ``ARM`` (write only), [1] ``SOURCE``
     - a write with ``ARM = 1`` starts a capture of 256 consecutive words:
       raw ADC words (``SOURCE = 0``) or decision words (``SOURCE = 1``)
   * - 1
     - ``CAP_ADDR``
     - [7:0]
     - a write requests a read of that SRAM address
   * - 2
     - ``CAP_STATUS``
     - [0] ``BUSY``, [1] ``DONE``, [2] ``READY``, [3] ``REFUSED``,
       [4] ``CORE_RESET``, [5] ``PENDING``, [6] ``OVERRUN``
     - capture running; a capture has completed since the last arm; the read
       result is in ``CAP_DATA``; the last command was refused; core in reset;
       a command is in flight; a command was dropped (a write to ``CAP_STATUS``
       clears it)
   * - 4 to 7
     - ``CAP_DATA0`` to ``CAP_DATA3``
     - [15:0]
     - bits [15:0] to [63:48] of the last word read

Every capture register resets to 0. Writes to ``CAP_DATA0`` to ``CAP_DATA3``
are ignored, and ``ARM`` reads as 0.

A raw word is stored as ``{16'h0000, adc_word[47:0]}`` and a decision word as
``{44'h0, sym_count[3:0], sym_data[15:0]}``, address 0 first. Raw words are
taken from the ADC input register (stage 0) and decision words from the tile
output registered once more in the capture control (stage 15).

A command is a write to ``CAP_CTRL`` with ``ARM = 1``, or any write to
``CAP_ADDR``. A write to ``CAP_CTRL`` with ``ARM = 0`` only sets ``SOURCE``.
``SOURCE`` and ``CAP_ADDR`` take every written value, even when the command is
dropped or refused; the command itself travels in a transfer register that is
loaded only when the command is accepted. ``CAP_DATA0`` to ``CAP_DATA3`` read
0 while ``READY`` is 0.

.. list-table::
   :header-rows: 1

   * - Status bit
     - Set by
     - Cleared by
   * - ``BUSY``
     - an accepted arm, as seen through a synchronizer
     - the capture's last write, a core reset
   * - ``DONE``
     - the capture's last write
     - an accepted arm, as seen through a synchronizer; a core reset
   * - ``READY``
     - the end of an accepted read, in the ring cycle in which ``PENDING``
       falls
     - an accepted or refused read, a ring reset
   * - ``REFUSED``
     - a refused command
     - the next accepted command, a ring reset
   * - ``PENDING``
     - an accepted command
     - the end of its handshake, a refusal, a ring reset
   * - ``OVERRUN``
     - a command dropped because one was pending
     - a write to ``CAP_STATUS``, a ring reset

``PENDING`` falls within 10 ring cycles of an accepted command, or, for a
read that waits behind a capture, within 10 ring cycles of that capture's
last write.

``BUSY`` and ``DONE`` pass through separate synchronizers, so for one ring
cycle around the start or end of a capture a status read can show both 0 or
both 1. After an arm, ``BUSY`` or ``DONE`` is already 1 when ``PENDING``
falls, unless a core reset has stopped the capture (``CORE_RESET`` = 1).

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - command while another is pending
     - dropped, and ``OVERRUN`` is set
   * - command while ``CORE_RESET`` is 1, or core reset while a command is
       pending
     - refused: ``REFUSED`` is set, ``PENDING`` falls and, for a read,
       ``READY`` stays 0. A pending command whose handshake ends in the ring
       cycle in which ``CORE_RESET`` first reads 1 is not refused. Its
       ``PENDING`` falls without ``REFUSED``, and for a read ``READY`` is set
   * - read during a capture
     - served after the capture's last write; ``PENDING`` stays 1 until then
   * - arm during a capture
     - the capture restarts at address 0 with the new source
   * - core reset during a capture
     - the capture stops; ``BUSY`` and ``DONE`` are 0; the SRAM keeps what was
       written
   * - command and ``CORE_RESET`` seen in the same ring cycle while another
       command is pending
     - the new command is dropped (``OVERRUN``) and the pending one is refused
   * - ring reset while a command is pending
     - the ring side forgets the command; the core cancels a command that it
       has not executed yet (a read waiting behind a capture is not served);
       an arm already executed keeps capturing
   * - request still high when a core reset ends
     - the core ignores it until it has seen the request low, so a command that
       the ring side refused during the reset is never executed

Resets
======

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect
   * - ``rst_n``
     - 4 ``ring_clk`` periods (at least 40 ns)
     - clears the core domain of both levels: valid bits, loop state, shadows,
       packers, capture control. Ring registers keep their values. The ring
       side sees ``CORE_RESET`` and refuses capture commands.
   * - ``ring_rst_n``
     - 4 ``ring_clk`` periods and 4 ``clk`` periods
     - clears the ring registers of both levels to their reset values and
       discards frames. Core shadows keep their values; a transfer follows the
       end of the reset.

Each reset input may fall at any time. Its synchronizer's output falls at
once, and every other register of the domain is cleared synchronously, at the
first rising edge of its clock after the fall. Registers therefore keep their
values, and outputs their last state, until that edge, and no transfer is
accepted at it or later while the reset lasts. The synchronous clear keeps
every functional register scan-replaceable, because the kit's scan flip-flop
has no asynchronous reset. The clocks run during a reset.

The minimum lengths let the other domain's two-stage synchronizer see each
reset before it ends, so every handshake across the domains is cleared in a
known way.

Size
====

The customer's requirements estimate the tile at 26,000 cells and the top at
10,000 cells of its own, 218,000 placed in the macro (8 x 26,000 + 10,000).
The first synthesis of the tile at ``FFE_TAPS`` = 3 gave 38,298 cells
(4,643 um2), of which the eight Farrow slots take about 17,000 (run record
"FFE_TAPS at first synthesis"). The planned sizes are therefore the
synthesized and placed counts of release 1.1.

.. list-table::
   :header-rows: 1

   * - Level
     - Estimate in the requirements
     - Planned size
     - Derivation
   * - tile
     - 26,000 cells
     - 38,300 synthesized, 38,000 placed
     - 38,298 cells from synthesis; placement removes the synthesis buffers
       and adds scan, port, repair and clock tree cells, 37,986 in all
   * - top, own cells
     - 10,000 cells
     - 8,800 synthesized, 12,400 placed
     - 8,793 cells from synthesis (the 384 ADC input registers, packers,
       capture control and ring nodes); placement adds port buffers, the
       clock trunks and trees, and 2,208 hold delay cells, 12,439 in all
   * - macro, placed
     - 218,000 cells
     - 316,000 cells
     - 8 x 37,986 + 12,439 = 316,327

From release 1.2 the tile may use the cells below x1 drive and the x1p5
sizes, which the platform's list bars. Its synthesis then gives 35,984
cells (3,746 um2), and the routed tile holds 36,332 cells and 4,012.7 um2,
48.2% of the core that the outline fixed at RTL freeze. With the top's hold
repair cut from 2,208 to 353 delay cells, the routed top holds 10,638
cells, and the macro 8 x 36,332 + 10,638 = 301,294 placed cells (release
1.2 run). The planned sizes above stay those of release 1.1, which the
release 1.2 counts lie below.

Floorplan
=========

The die is a 7:1 rectangle between the AFE on the south and the PCS on the
north, with the eight tiles in one row along its length. Data flows south to
north in every lane.

.. list-table::
   :header-rows: 1

   * - Item
     - Size
     - Derivation
   * - tile core
     - 111.024 x 75.6 um (8,393 um2)
     - the first routed tile's 4,862 um2 of cells and 36.5 um2 of taps at
       58% utilization (8,446 um2), shaped to the top's row and snapped to
       the top's 0.432 x 2.16 um placement steps
   * - tile outline
     - 113.184 x 77.76 um
     - core and a 1.08 um pin margin
   * - lane pitch
     - 123.12 um
     - tile width and a plain channel of 9.936 um (10 um rounded down to
       the placement step)
   * - die
     - 994.896 x 142.02 um (141,295 um2, 7.005:1)
     - two end channels, seven lane pitches and one tile; the height is the
       width over 7 in whole rows
   * - south strip
     - 47.52 um inside the core
     - SRAM height 42 um and a 4 um gap, rounded up to the step
   * - north strip
     - 12.42 um
     - what remains above the tile row

The shape follows from the top. A tile of width W gives a die 8 W + 89.4 um
long, and the 7:1 ratio then leaves 1.143 W - 51 um of height for the tile
between the south strip and a north strip of about 12 um. The core area of
8,446 um2 gives W = 113.1 um.

Each lane's SRAM (16.72 x 42 um) sits at the east end of its lane, flush with
the core's south edge, placed R0 so that its M4 pins face the lane's capture
logic. Inside the tile the eight interpolator slots lie in fenced columns
west to east in word order, the input registers along the south edge, then
the FFE, slicer and detector towards the north.

.. list-table::
   :header-rows: 1

   * - Ports
     - Tile
     - Top
   * - ``adc_data``
     - south, M5, sample ``k`` in the ``k``-th eighth
     - south, M5, lane ``k`` under tile ``k``
   * - ``sym_data``, ``sym_count`` / ``pcs_data``, ``pcs_valid``
     - north, M5, symbol ``k`` in the ``k``-th eighth; ``sym_count`` at the
       middle
     - north, M5, lane ``k`` over tile ``k``
   * - ``clk``, ``ring_clk``
     - south, middle, ``ring_clk`` beside ``clk``
     - south, middle of the middle channel, ``ring_clk`` 0.96 um east
   * - ``rst_n``, ``scan_en``, ``test_mode``
     - south, beside ``clk``
     - south, beside ``clk``
   * - ``ring_in_*``, ``ring_rst_n``
     - west, M4
     - west, M4, level with tile 0's pins
   * - ``ring_out_*``
     - east, M4
     - east, M4, level with tile 7's pins
   * - ``scan_in``, ``scan_out``
     - south and north, chains 0 to 2 at the middle of their thirds
     - under tile 0's ``scan_in`` and over tile 7's ``scan_out``

Signals route on M2 to M5 in the tile and M2 to M7 at the top, which crosses
the tiles on M6 and M7. M8 and M9 carry only supplies.

Power
=====

The tile's grid is M1 and M2 rails with vertical M5 straps of 0.12 um at a
5.4 um pitch, which are its supply pins. The top has M6 straps across
everything that meet the tiles' M5 straps, M7, and a mesh of 1.6 um straps
on M8 and M9 with each net's straps 10 um apart. Vertical M5 straps at a
2.16 um pitch over each SRAM join its horizontal M4 supply straps to M6, and
the strips and channels have M1 and M2 rails and M5 straps of their own.

The static drop limit of 3% per rail is shared as 1% in the tile and 2% at
the top, with each SRAM taken as 3 mW. The SoC's bumps over the macro are
16 um pads in columns 25 um apart, VDD and VSS alternating, and rows 25 um
apart at y = 21, 46, 71, 96 and 121 um, centred on the die's height, so each
rail's bumps are 50 um apart along the macro and 25 um across it. With rows
50 um apart the drop at the tiles' centres, between two rows, read 2.68% on
the sustained workload (190 mW for the macro as then counted, with each
SRAM's power taken twice, 166 mW with it taken once). Each pad feeds the two M9 straps of its net
under it. The columns are an even number, the most that fit with a pad's
half width and 0.5 um to spare at each end, and are centred on the die: 40
columns from x = 9.948 um on the 994.896 um die. VDD is the outer column at
the west end and VSS at the east end, so each rail has a column 10 um from
one end of the die and 35 um from the other. The first layout's columns
started at x = 12.5 um from the west, which left VSS one column short and
none within 57 um of the east end, where lane 7's SRAM read 2.07% of drop.

Clocks
======

``clk`` enters at the middle of the south edge and ``ring_clk`` 0.96 um east
of it. The insertion delay from either clock port to any register, through
the hierarchy and with the late derate at the slow corner, is at most 595 ps.
Port delays count from the mean clock arrival at the macro's registers, so
the SoC's clock tree is balanced against the insertion delay that the
integration notes give.

.. list-table:: Insertion budget at SS, late derate
   :header-rows: 1

   * - Part
     - Budget
     - Basis
   * - port to a tile's clock pin
     - 280 ps
     - four trunk hops of about 50 ps, the tap buffer and the port's wire
   * - inside the tile
     - 210 ps
     - the tile's own tree, 188 ps in its sign-off, with the 5% derate
   * - margin
     - 105 ps
     - extraction against placement estimates, and the balancing chains
   * - total
     - 595 ps
     - requirement

Each clock has a trunk of its own along the die, in the rows between the
SRAMs' keep-out and the tile row: ``clk`` 2.7 um under the tile row and
``ring_clk`` 1.08 um higher. A trunk is a binary tree of SLVT BUFx16f
buffers whose hops are one lane pitch (123.12 um) long, routed on M6 and M7.
From the root in the middle channel, one hop reaches each of the channels
one lane pitch to either side, a second hop the channels two pitches out, a
third hop the channels one and three pitches out, and half a pitch more each
tile centre. Every tile centre is therefore four buffers from the root.

A hop's delay is mostly its buffer's. With LVT BUFx12 every half pitch, the
first layout's trunk took about 45 ps a hop and 330 ps from the root to a
tap. Over a whole pitch of M6 (11.9 ohm and about 0.2 fF per um) the wire's
own delay is about 18 ps, a third of the hop, and the SLVT BUFx16f drives
the 25 to 50 fF of one or two hops in 35 to 50 ps at SS, so the trunk reaches
the tile centres in about 210 ps. Wider wires would save a few ps a hop, but the
kit's M6 and M7 width table allows only 0.032 um and then 0.16 um and up, so
the trunk keeps the default width.

Every trunk net is routed with three times the usual spacing (0.096 um) on
M5 to M7, at which the extraction rules give M6 between M5 and M7 about a
third of the coupling at the usual spacing. With five and eight times the
spacing the global router stopped on its edge usage.
With the usual spacing the router put the two trunks on neighbouring M6
tracks, and on the east side 42 fF of coupling to the ``ring_clk`` wire made
lanes 4 and 5 clock about 20 ps later at SS than the other lanes. The
coupling also carries the edges of the asynchronous ring clock into the core
clock.

At each tile centre SLVT BUFx12f buffers share the hop's net. One drives the
tile's clock pin and nothing else. Another is the root of the lane's own
registers in the south strip, a third, 2.7 um above the tile row, the root
of the packers and PCS output registers in the north strip, a fourth the
root of the lane's clock gates, so that the registers behind the gates are
balanced apart from the others, and a fifth the root of the lane's 48 ADC
input registers. The tree builder makes the trees under the roots from LVT BUFx8 and
BUFx12, with clusters of up to 12 sinks within 20 um and a buffer every
30 um above the leaves. The trees' nets keep the usual spacing: with the
tree builder's double-spacing rule on their roots, the global router
stopped one build on a gated capture root (GRT-0232). A net of these trees whose loads span more than
30 um is then split in two, the far half taking a copy of its buffer, and
every leaf that drives more than four registers is a BUFx12. Each SRAM has
a leaf buffer of its own beside its clock pin, fed through one BUFx4 from
the net that starts its lane's register root, ahead of the buffers that
balance the root to the tile, so that the SRAM clocks before the registers
that drive it and its 50 ps hold time needs no delay cells. The BUFx4 is
there because the SRAM's view is typical only: its clock-to-output does not
slow at SS while the tree does, and without it the read data reached the
capture registers with about 11 ps of hold slack at SS. The top's registers outside the lanes (reset
synchronizers, ring ports) join the lane nearest to them.

Each root's registers are balanced to the tile's registers: the tile's
clock pin latency plus the tile's internal latency, the mean arrival at the
tile's registers at SS, which the tile's views give (161.1 ps for ``clk``,
128.2 ps for ``ring_clk`` in release 1.2), plus an allowance (20.3 ps for
``clk``, 7.1 ps for ``ring_clk``). BUFx4 buffers go ahead of the earlier side's root while
the difference exceeds one of them, about 35 ps, and one last buffer, chosen
from a list of sizes and Vt, leaves the smallest difference. ``ring_clk`` is
balanced the same way, lane by lane.

The ADC input registers are balanced 35 ps at SS ahead of that target. Their
input budget counts from a register at the mean arrival, and the hold check
gets no credit for the trunk that the two share, so the 5% derates on about
300 ps of clock path at FF take about 30 ps from it. Balanced with the
others, each ADC input needed a hold delay cell besides its HB4xp67 port
buffer. The ADC registers' paths into the tile had 63 ps of hold slack at
FF, and the port skew limit holds every port register within 47 ps (5% of
the period) of the mean, which bounds the advance: a lane's ADC registers
spread over about 15 ps, and the estimate on which the balance is made
leaves a few ps more. The other registers of the lane stay balanced to the
tile, so the mean over all of the top's registers moves about 9 ps earlier.

The allowance corrects the bias of the placement estimate on which the
balance is made. Once routed and extracted, the top's registers arrive
earlier against the tile's than the estimate shows, by 11.5 ps for ``clk``
and 9.7 ps for ``ring_clk`` on average over the lanes of the release 1.0
build. A build balanced with those figures as the allowance still left the
top's registers early for ``clk`` by 3.0 ps at SS and 7.5 ps at FF, and late
for ``ring_clk`` by 3.4 and 1.9 ps, so the allowance adds the mean of the
two corners (5.3 ps for ``clk``, -2.6 ps for ``ring_clk``). With the faster
trunk of release 1.2 ``clk`` read 0.6 ps late at SS and 6.0 ps early at FF
on average, and one lane 10.3 ps early at FF, so ``clk`` takes 3.5 ps
more, which splits the two corners. Flat timing
checks the result in every lane at SS and FF against 10 ps, and holds each
lane's ADC registers between 10 ps after the tile's registers and 45 ps
ahead of them.

The hold ECO sizes the trims again on the routed and extracted database,
at SS and FF together, before it repairs hold. The tree chose each trim
root by root at SS on placement estimates, which left single roots up to
9.5 ps off, and the routed lanes of release 1.2 then spread over 9.5 ps
at each corner, with the corners 8.7 ps apart. The ECO takes for each lane
the trim sizes from the same list, on the lane, north and gate roots
together, and the Vt of the tile's tap (SLVT or LVT, the same outline and
pins, so its wires stay), that give the smallest of the two corners' larger
difference, and keeps the built choice unless another gains 0.5 ps. The
tile's side is the tile pin's extracted arrival plus the views' internal
latency at that corner, plus the offset by which flat timing read the
tile's registers later than that sum on the release 1.2 record build:
3.8 ps at SS and 1.4 ps at FF for ``clk``, 3.9 and 2.1 ps for ``ring_clk``
(per lane within 0.5 ps of those means for ``clk`` and 1.2 ps for
``ring_clk``). The ADC roots keep their trims.

Hold is repaired at the top after the tree, at global route and on the
routed, extracted database, at SS and FF together, with these margins over
the specification's 8 ps. The repair on the routed database repairs slew
first, because one leaf of the scan enable read 342 ps at SS once
extracted, against the 320 ps limit, where the global-route estimate had
kept it inside.

.. list-table::
   :header-rows: 1

   * - Paths
     - Margin
     - Reason
   * - every path
     - 5 ps
     - the step from the repair's parasitics to sign-off's extraction
   * - into a tile (hold uncertainty at the tiles' clock pins) and from a
       tile (early derate 0.90 on the tiles' arcs)
     - 15 ps, about 5%
     - the tile's views are nominal and carry one clock-to-output table a
       pin; flat timing finds the tile's hold constraints up to 14.8 ps
       stricter and its earliest outputs 10 to 14 ps sooner
   * - into the registers that capture the ring inputs
     - 5 ps more
     - sign-off takes the register nearest each corner's own mean as the
       port budgets' reference, the two-corner repair the one nearest the
       mean at both; with few ``ring_clk`` registers near the mean, a ring
       input's hold at FF came out 5 ps below the ECO's in the second trial
       build of release 1.2, the ADC inputs' 1.5 ps

Inside a tile the tree builder builds one tree for each clock from its port,
with clusters of up to 20 registers within 30 um, on M4 and M5.

Scan
====

Every flip-flop of both levels is on a scan chain. Each level has four
chains, stitched by location after global placement. Chains 0 to 2 hold the
``clk`` registers and chain 3 the ``ring_clk`` registers, so no chain
crosses between clocks. The kit's scan flip-flop has only an inverted
output, so a chain inverts at each stage.

In the tile, the ``clk`` registers are split west to east into three groups
of equal count, and each chain snakes from its ``scan_in`` pin on the south
edge to its ``scan_out`` pin on the north edge. At the top, chain ``c`` runs
from ``scan_in[c]`` through tiles 0 to 7 as the RTL connects them, then
through the top's own registers to ``scan_out[c]``. The top's ``clk``
registers are split by height among chains 0 to 2. Each chain runs west
along the die and back east, because both of its ends lie at the east end.

A synchronizer's first stage is a scan flip-flop stitched directly ahead of
its second stage, which takes its scan input from its own data input. The
first stage therefore still drives only its second stage, and no chain ends
on a first stage. The reset synchronizers' flip-flops have an asynchronous
reset, and the kit has no scan flip-flop with one. The first stage loads a
constant 1, so a NAND2 of ``scan_en`` and the chain drives its data input.
The second stage shifts through its own data input directly behind the
first. In shift mode ``test_mode`` bypasses the synchronizers and the resets
are held inactive, so these flip-flops shift like any other.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Tile
     - Top, own registers
     - Top, total
   * - 0
     - ``clk``
     - 806
     - 509
     - 6,957
   * - 1
     - ``clk``
     - 809
     - 513
     - 6,985
   * - 2
     - ``clk``
     - 807
     - 516
     - 6,972
   * - 3
     - ``ring_clk``
     - 157
     - 482
     - 1,738

RTL freeze
==========

The RTL is frozen. The first pass of both levels to GDS and sign-off called
for no RTL change: its misses lie in the top's clock trees and hold repair,
and in requirement 8, which the sampling scheme sets. The lock-range runs
call for a change of the loop (section Loop update), but none of the
changes tried on the model removes their losses, so the RTL stays as it is.
Later RTL changes need a reason from a report, a review finding or a
failing test.

The power and area recovery of release 1.2 found no register group to gate:
the datapath registers change on 20 to 48% of cycles of the sustained
workload, and the configuration and loop registers are gated already. It
called for no RTL change.

The outline derived at freeze from the routed tile is the one in section
Floorplan: a tile of 113.184 x 77.76 um at 58.3% routed utilization, and a
die of 994.896 x 142.02 um, 141,295 um2.

===================
Design review table
===================

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and a second set of cases was found later by
reading the plan. Each row gives the failing case, its severity, the fix (or
the reason for none) and the bench run or flow run that covers it. Bench runs
are named ``level:test``. A run marked *not run yet* is planned and has not
been run on the current design.

Plan review
===========

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A phase held at a sample boundary on a backward step breaks tracking at
       0 ppm with 0.5 UIpp sinusoidal jitter at 1 MHz.
     - serious
     - The word phase runs over [-1, 1) with base offsets -1, 0 and +1, drops
       only at +1 and holds only at -1. The window spans samples -2 to +9.
     - ``cdr_lane:jitter0``: tracks without slips, but fails on decision
       errors, since the jitter moves the fraction beyond the interpolator's
       open range (runs/lane_lock_study.rst)
   * - 2
     - Readback differs from the core shadows after a reset of one domain
       alone.
     - serious
     - A transfer is owed after every write, after the ring reset and while
       the core is not loaded. Loads are blocked while the ring domain is in
       reset, and the lane is idle until the first transfer after a core reset.
     - ``cdr_lane:core_reset``, ``cdr_lane:ring_reset``,
       ``alkaid_cdr:resets``
   * - 3
     - The first tile outline left no room for scan, tree and repair growth
       (64 to 73% routed).
     - serious
     - The core is sized for about 4,200 um2 of routed cells and derived
       again from the placed tile.
     - utilization of the routed tile by sign-off and
       ``scripts/physical_figures.tcl``: 58.3% after the outline was derived
       again from the first routed tile (49.7%); the placed tile's 57.4% is
       checked in CI by ``scripts/check_floorplan.tcl``
   * - 4
     - The FFE stage and the last Horner step take about 880 ps of LVT cells
       at SS before wires, and SLVT would exceed the 28% cap.
     - serious
     - Both are split into a carry-save stage and a resolve stage. The slot
       phases are computed beside the history register.
     - routed timing of the tile by sign-off: setup +8.4 ps at SS, hold
       +7.8 ps at FF, SLVT 1.1% after Vt recovery
   * - 5
     - A decrementing hop count returns to its start after 16 nodes, so a
       second chained macro acts on the same frame.
     - minor
     - The addressed node marks the frame taken, and later nodes pass it
       unchanged.
     - ``cdr_lane:ring``, ``alkaid_cdr:ring``
   * - 6
     - A top grid starting at M6 cannot reach the SRAMs' M4 supply straps, and
       the strip cells had no rails.
     - minor
     - Vertical M5 straps over every SRAM joined to M6, and M1, M2 and M5 in
       the strips and channels.
     - sign-off grid check at the top: passes on the routed top; IR drop
       at the top: see ``runs/alkaid_cdr_route.rst``
   * - 7
     - A lane at +1,000 ppm delivers 7.992 symbols per cycle, so a limit of 8
       fails a correct design.
     - minor
     - The workload checks that every symbol sent is delivered, against
       limits of 7.99 symbols per lane per cycle and 135.8 Gb/s.
     - ``cdr_lane:sustained``, ``alkaid_cdr:sustained`` (throughput figures
       and no-slip checks); ``cdr_lane_lock:workload`` keeps the error-free
       check
   * - 8
     - A pre-cursor tap on slot 7 needs the next word's first symbol one cycle
       later.
     - minor
     - Stage 8 holds the word until the next word's symbol 0 is present.
     - ``cdr_lane:precursor``
   * - 9
     - The tile output had no "no symbols" state, so a packer could forward
       stale or unknown words while the levels leave reset in different cycles.
     - minor
     - A valid bit travels from the tile input register. The count is 0 until
       valid, the loop updates only on valid words, and the packer accepts
       0, 7 or 8.
     - ``alkaid_cdr:resets``; ``make four-state``, which finds no unknown
       control output or loop register at either level over seven reset
       sequences
   * - 10
     - With free gain shifts the proportional step can exceed one sample per
       word during acquisition.
     - minor
     - The proportional term is limited to less than a quarter sample and the
       integrator to [-488, +1,465] ppm, so the step stays below 0.262 sample.
     - ``cdr_lane:gains_max``
   * - 11
     - ``ring_clk`` entering on the west edge needs about 780 um of tree, 540
       to 570 ps of insertion against 595 ps.
     - minor
     - ``ring_clk`` enters on the south edge beside ``clk``.
     - ``make flat-timing`` on the routed levels: ``ring_clk`` 619.1 ps and
       ``clk`` 740.3 ps against 595 ps, both misses of the first pass, from
       the top's trunk and leaves rather than from the pin's position

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 12
     - An integrator walked to -2,000 ppm by noise on a dead input holds the
       phase at -1 and freezes the integrator for good, so the lane never
       relocks.
     - serious
     - The integrator is limited to [-488, +1,465] ppm, and a held phase
       freezes only the integrator's decreases.
     - ``cdr_lane:relock`` (preset at the minimum, dead input, then signal
       at +500 ppm): the lane relocks at word 1,280 with the integrator rising
       from -474 ppm; the run fails only on decision errors after lock, which
       have the cause of requirement 8's miss (runs/lane_lock_study.rst)
   * - 13
     - Port registers balanced to 550 ps of insertion cannot meet the 424 ps
       PCS output delay, and the ADC inputs would need 558 ps of hold delay.
     - none
     - The case takes the port delays from the clock pin. The specification
       counts them from the mean clock arrival at the macro's registers, and
       the integration notes give the insertion delay that the SoC's tree
       balances against, so registers clocked near the mean have the whole
       budget. No change.
     - sign-off's port budgets and port skew with built trees at SS, TT and
       FF: met at the tile (port skew 11 ps); at the top one ADC register of
       521 misses the skew bar by 1.5 ps
   * - 14
     - An asynchronous ring reset just before a shadow load can leave a
       shadow with a mixture of written and cleared bits.
     - serious
     - The transfer register has no reset and changes only at the start of a
       transfer, every other ring register is cleared synchronously, and the
       core loads only while it does not see the ring domain in reset. The
       core therefore loads a complete old or new value.
     - ``alkaid_cdr:reset_transfer`` (ring reset placed 1 to 16 ring cycles
       after each tile's ``CTRL`` write, both ways); passes

Found during design
===================

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 15
     - With one free-running sample per symbol and the four-tap cubic
       interpolator, decisions are error-free only within about 0.16 sample
       of a sample point, so a lane with a frequency offset is never
       error-free after lock (requirement 8).
     - serious
     - None within the requirements: no channel, configuration or detector
       input closed it on the model. It needs an ADC clock locked to the
       symbol rate or two samples per symbol. Listed as a miss.
     - the configurations ``cdr_lane_lock`` (``lock``, ``workload``,
       ``jitter0``, ``relock``) and ``alkaid_cdr_lock`` (``workload``), all
       failing on the RTL and both netlists; runs/lane_lock_study.rst
   * - 16
     - A ring write followed by FREQ and LOOP_EN in one transfer left the
       integrator on the old preset, because the lane became active in the
       cycle of the load.
     - minor
     - The active state is registered, so the preset loads first.
     - ``cdr_lane:resets``, ``cdr_lane:ring``
   * - 17
     - ``ring_rst_n`` crosses the whole die to tile 7 and missed a bound of
       one core period by 27 ps at placement.
     - minor
     - The bound is half a ring period, as for the ring ports; its arrival
       spread stays far inside the four ring periods of its minimum length.
     - placed timing of the top at SS
   * - 18
     - The top's synchronous core reset reaches all eight lanes from one
       synchronizer in one cycle.
     - minor
     - None: the reset paths meet timing on the routed top (setup slack
       +100.1 ps at SS over all paths).
     - routed timing of the top by sign-off
   * - 19
     - From a zero frequency preset a lane loses symbols at most offsets. In
       model runs of 14,000 words over 16 sample phases and three seeds,
       without jitter, it does so at 0 ppm for sample phases 0.31 to 0.75 UI,
       at every phase from +10 to +300 ppm and at some phases up to
       +800 ppm; with 0.2 UIpp of jitter at 2 MHz at nearly every phase up to
       +650 ppm and at some up to +950 ppm. The integrator runs towards
       ``FREQ_MAX`` (+1,465 ppm). A preset equal to the offset does not help,
       and a lane that relocks after dead input behaves as from a zero preset.
     - serious
     - None found. It shares the cause of requirement 8: where the cubic
       interpolator closes the eye, the detector works on wrong decisions
       and its sum is biased. Five loop changes and two configurations were
       tried on the model (``model/loop_trials.py``), and then loops gated by
       the slicer's eye quality (``model/gated_trials.py``). Each still loses
       symbols in some of the cases or scans. The sustained workloads run at +720 to
       +1,000 ppm, at sample phases where every lane holds. Listed.
     - ``cdr_lane_lock``: ``slip_10ppm``, ``slip_0ppm``, ``slip_720ppm`` and
       ``slip_relock``, which fail; ``alkaid_cdr_lock:workload`` (lanes 1 to
       4 slip 5, 7, 13 and 17 symbols); ``acquire.py range`` on the model

Clock plan review
=================

The clock structure was rebuilt after the first routed top missed insertion,
hold and clock slew. The new plan (specification, section Clocks) was
reviewed before its run by a reviewer who had no part in it, with the
requirements, the plan and the scripts that implement it.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 20
     - The SRAM's 25 fF clock pin hung on the leaf of the nearest register,
       an ADC register's: in the first layout ``adc_word[47]`` of lane 4 sat
       48.6 ps from the mean against the 47.05 ps bar, and 70 clock pins on
       SRAM leaves read over 60 ps of slew at TT.
     - serious
     - Each SRAM has a leaf buffer of its own beside its clock pin, in
       parallel with the nearest register leaf.
     - sign-off ``clocks`` on the release 1.1 build: clock slew 47.6 ps at
       TT, met; port skew 20.8 ps, met
   * - 21
     - The lanes are balanced to their tiles on placement estimates only. In
       the first layout extraction spread taps that the tree stage put within
       0.6 ps over 343.8 to 392.3 ps, so the port registers could leave the
       47.05 ps bar.
     - serious
     - Each clock has a trunk of whole-pitch hops of SLVT buffers, symmetric
       about the middle channel, and the routed spread is measured. A clock
       ECO on the routed database is left until a measurement asks for it.
       Routed, the lanes' ADC registers spread by 31 ps and the gated
       registers pull the mean 30 to 60 ps away, so port skew misses (51.5
       ps). Each lane's clock gates now have a root of their own, balanced
       apart: on the release 1.1 build the port registers lie within 20.8 ps
       of the mean at SS.
     - sign-off ``clocks`` port skew on the release 1.1 build: 20.8 ps, met;
       flat timing ``balance``: at most 8.8 ps (lane 7), met
   * - 22
     - Leaf clusters of 20 within 40 um with BUFx4 in the trees left 131
       ``clk`` pins over 60 ps at TT in the first layout, among them
       packers in the north strip fed from a root in the south.
     - serious
     - Clusters of 12 within 20 um, BUFx8 and BUFx12 only, BUFx12 leaves, a
       north root per lane for the packers, and tree nets wider than 30 um
       split in two.
     - sign-off ``clocks`` slew at TT on the release 1.1 build: 47.6 ps, met
   * - 23
     - The ``ring_clk`` trunk was planned at a row that ends under the tiles'
       keep-out, and two branch buffers on the spine's first buffers.
     - minor
     - ``ring_clk`` runs two rows under ``clk``; branch buffers sit 2 um
       towards their drivers.
     - the trunk stage's legalization: no cell moved more than 1.2 um
   * - 24
     - The tile's views carry one clock-to-output table a pin, so the
       earliest tile outputs come 10 to 14 ps sooner in flat timing than the
       top sees.
     - minor
     - Hold repair at the top, and its ECO on the routed database, keep 15 ps
       of margin.
     - ``make flat-timing`` hold on the release 1.1 build: +28.9 ps at SS,
       +7.4 ps at FF, met
   * - 25
     - The balance target was the midpoint of the Liberty's early and late
       clock-tree path delays (160 ps) against a measured register mean of
       about 169 ps, and nothing checked the balance across the tile's edge.
     - minor
     - The tile's views give its mean register latency at SS
       (``cdr_lane_latency.txt``), which the top's balance reads with an
       allowance for the placement estimate's bias. Flat timing checks each
       lane's balance within 10 ps.
     - ``make flat-timing`` ``balance`` items on the release 1.1 build: at
       most 8.8 ps for ``clk`` (lane 7, SS) and 2.3 ps for ``ring_clk``, met;
       on the release 1.0 build, before the allowance, 15.6 ps (missed)
   * - 26
     - The IR-drop sources in the sign-off configuration were the first
       layout's bump points, on no strap of the new grid.
     - minor
     - The points are printed again from the new grid by
       ``flow/scripts/top_bumps.tcl``. No CI step compares them.
     - sign-off ``ir`` on the release 1.1 build: 1.91% with the bump rows 25 um
       apart, met
   * - 27
     - On the sustained workload the macro draws 190 mW (each tile 17 mW),
       and with bump rows 50 um apart the routed top dropped 2.68% on VDD
       and 2.07% on VSS at the tiles' centres, against the top's 2%.
     - serious
     - Bump rows 25 um apart, five rows at y = 21 to 121 um, so each rail's
       bumps are 50 um apart along the macro and 25 um across it. The grid
       is unchanged.
     - sign-off ``ir`` on the release 1.1 build: VDD 1.90%, VSS 1.91%, met

Release 1.2 review
==================

Release 1.2 lets the tile use the cells below x1 drive, clocks the SRAMs
ahead of their drivers, makes the ADC port buffers delay cells, gives the
ADC registers a clock root of their own ahead of the tile, spaces the clock
trunks apart and sets the hold repair margins by path (specification,
sections Size and Clocks). The changes were reviewed by a reviewer who had
no part in them, with the requirements and the plan, and the figures of the
second trial build.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 28
     - With the small cells the tile's 4,012.7 um2 of cells and 36.5 um2 of
       taps fill 48.2% of the 8,393 um2 core that the outline fixed at RTL
       freeze, against the specification's 58%. Reaching 58% needs a core of
       about 6,981 um2.
     - serious
     - None within the held outline, and no cells may be added to reach a
       size. The miss is listed with its figure.
     - ``make physical-figures`` on the release 1.2 record build: fails at
       48.2%, listed in the pending list
   * - 29
     - The ADC advance, about 20 ps at FF, takes the scan links from ADC
       registers into capture registers, 18 of which had under 10 ps of
       hold slack at FF, below zero.
     - serious
     - The flow lifts the case analysis on ``scan_en``, so hold repair sees
       the shift paths and gives those links delay cells. They are counted
       with the top's hold cells.
     - sign-off ``slack`` hold in ``shift`` at FF on the release 1.2 record
       build: +5.0 ps, met; 31 delay cells on links between ADC and capture
       registers
   * - 30
     - The advance recovers only part of the ADC inputs' hold loss: about
       20 ps at FF, less the 5 ps by which the mean moves with the ADC
       registers, against about 30 ps of derate, so the inputs with the
       least slack keep a delay cell.
     - minor
     - None. Repair adds a cell only where the slack falls short, and a
       larger advance would break the port skew limit.
     - hold cells on the release 1.2 record build: 141 on the 384 ADC
       inputs, 339 added at the top in all (target 500), met
   * - 31
     - Flat timing's ADC window (10 ps behind the tile to the advance plus
       10 ps ahead) passes a layout whose earliest ADC register sits more
       than 47 ps ahead of the mean.
     - minor
     - None in flat timing. Port skew against the mean is sign-off's
       ``clocks`` check at every corner, and the window keeps to the balance.
     - sign-off ``clocks`` port skew on the release 1.2 record build:
       45.2 ps at an ADC register at SS against 47.05 ps, met with 1.9 ps
       to spare
   * - 32
     - At three times the usual spacing the trunks keep about a third of
       their coupling: the extraction rules give M6 between M5 and M7
       0.036 fF/um at 0.096 um against about 0.11 fF/um at the usual
       0.032 um, so lanes 4 and 5 stay some ps late at SS, and the
       asynchronous ``ring_clk`` edge still moves ``clk`` there. The rules
       give none only from 0.24 um.
     - minor
     - None. With five times (0.16 um) and eight times (0.256 um) the usual
       spacing, global routing stopped with GRT-0229 and GRT-0228 on edge
       usage, so the trunks keep three times. The remaining lane-to-lane
       spread is measured.
     - the release 1.2 record build: the tiles' clock pins 215.7 to
       228.9 ps at SS, 13.2 ps apart (30.0 ps before), the east spine's
       coupling to the ring trunk 4.5 fF (42 fF before)
   * - 33
     - The HB4xp67 port buffers are cells that the top's don't-use list
       bars (``*xp*``), so the resizer can neither size them nor put one
       back.
     - minor
     - None. The placement stage sets them after its repair, and no later
       repair step removes a port buffer.
     - the routed database of the release 1.2 record build: all 384 ADC
       port buffers are HB4xp67
   * - 34
     - The specification's Size table still plans release 1.1's macro
       (316,327 placed cells).
     - minor
     - The section gives the release 1.2 counts beside the planned sizes.
     - the release 1.2 run: 35,984 and 36,332 tile cells, 10,638 top
       cells, 301,294 placed in the macro

Release 1.2 review of the clock balance
=======================================

The hold ECO sizes the balance trims again on the extracted wires
(specification, section Clocks). The change was reviewed by a reviewer who
had no part in it, with the requirements, the plan, the scripts and the
figures of the first trial on the record build's routed database. A second
read of the SDC was shown to move the port budgets' reference to the new
register nearest the mean, and the ECO and flat timing were found to
average the same registers in the same way.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 35
     - The search moves each lane's registers against its tile and keeps
       the ADC roots, and nothing bounds the shift of the mean over all the
       top's registers, from which the port budgets and the port skew
       count. With the average lane of the record build the best choice is
       the LVT tap with the registers 3.2 ps later at SS. If every lane did
       that, the mean would move 2.4 ps later and lane 7's earliest ADC
       register would sit 47.6 ps from it, over the 47.05 ps limit (1.85 ps
       to spare in the record build).
     - serious
     - None in the search yet. The ECO reads the SDC again after the
       balance, so hold repair counts from the moved mean, and sign-off's
       port skew check judges every build. Listed as an open weakness.
     - sign-off ``clocks`` port skew in the release 1.2 run: 44.0 ps at SS
       (record build 45.2 ps), the mean 0.3 ps later
   * - 36
     - The half-ps rule compared each choice with the best found so far,
       so a lane could end 0.4 ps worse than its best, depending on the
       order of the search.
     - minor
     - The search takes the best of all choices first and keeps the built
       one only if that best gains less than 0.5 ps.
     - the ECO log of the release 1.2 run (``balance trims``)
   * - 37
     - The offsets were measured with SLVT taps. An LVT tap drives the
       tile's pin with a slower edge (16.4 against 15.3 ps at 8 fF, 33.4
       against 29.9 ps at 25 fF), which the tile's root takes 0.3 to 1.0 ps
       longer at SS, and the ECO does not see it.
     - minor
     - None. The error is within the lane-to-lane spread of the offsets,
       and flat timing measures each build against 10 ps.
     - ``make flat-timing`` in the release 1.2 run: at most 5.1 ps at SS
       and 6.5 ps at FF
   * - 38
     - A trim that changed only its Vt kept its wires but was not held in
       place while legalization made room for a larger trim nearby, so it
       could move away from its wires and leave the root's clock net open.
     - minor
     - A cell that changes only its Vt is held in place during
       legalization.
     - sign-off ``routing`` and ``lvs`` in the release 1.2 run: 0 of
       11,823 nets open, no short

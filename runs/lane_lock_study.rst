=========================================
Lane lock study on the reference model
=========================================

The reference model (``model/``) was run to choose the lane configuration
and to show requirement 8 of the customer's requirements: one lane locks from
+1,000 ppm with sinusoidal jitter and then runs error-free within 40,000
cycles. It does not. The loop locks and tracks, but the decisions are
error-free only while the slot fraction stays within about 0.16 sample of a
sample point. With a frequency offset the fraction passes every value, so
errors remain after lock at every offset other than 0 ppm.

Cause
=====

The ADC samples once per symbol, and the interpolator is the four-tap cubic
Lagrange filter of the specification. At fraction 1/2 its weights are -1/16,
9/16, 9/16 and -1/16, so it passes nothing at half the sample rate. The
equalized response ``g`` at that fraction therefore obeys
``g0 = g1 + g-1 - g2 - g-2 + ...`` whatever the channel and FFE. The
Mueller-Muller detector on ``z`` settles where ``g-1 = g1``, which leaves a
pre-cursor of about half the main cursor after the one-tap DFE, and a PAM4
eye closes at a third of the main cursor.

Runs
====

Each row is a study on the model, with its scripts in ``model/`` where they
are committed (``eye_scan.py``, ``acquire.py``, ``gen_cases.py``) and in a
scratch folder otherwise.

.. list-table::
   :header-rows: 1

   * - Study
     - Channel
     - Result
   * - first configuration, raised-cosine pulses (rolloff 0.6)
     - aliases above half the sample rate
     - symbol error rate 0.36 at fraction 0.5 without ISI; ``lock`` 50,217
       errors after lock in 301,267 symbols
   * - band-limited channel (Gaussian, -3 dB at 0.33 x baud, first-order
       tail 0.3), re-tuned FFE, DFE and gains
     - 1.6% of the energy above half the baud rate
     - eye open only for fractions 0.875 to 0.1875; ``lock`` 43,328 errors
       after lock in 311,497 symbols (word 1,024); precursor case at 0 ppm
       error-free
   * - detector on the slicer input (after the DFE) with a partial-response
       target, Gaussian 0.25 to 0.4 x baud
     - as above
     - worst eye margin improves from about -60 to -5 ``z`` LSB, but no
       fraction has more than 7 LSB (about two noise sigma), and the loop no
       longer acquires (0 of 4 seeds at +1,000 ppm, 0 of 4 relocks); not
       adopted
   * - longer Lagrange interpolators (6 and 8 taps), floating point
     - case channel
     - rms interpolation error at fraction 1/2 falls only from 0.78 to 0.70
       of the main cursor
   * - sampling on the symbol centre (fraction 0 everywhere), analytic
     - case channel
     - 35 to 39 ``z`` LSB of eye margin, about ten noise sigma

What follows
============

The configuration in ``model/gen_cases.py`` (``CTRL`` 0x0A91, FFE -5, 24,
-7, 0, ``DFE`` 1, ``THRESH`` 63) is kept: it locks from +1,000 ppm on 8 of 8
seeds at words 512 to 1,280 and is error-free at 0 ppm near a symbol centre
up to 0.30 UIpp of jitter at 1 to 4 MHz. The benches keep their error-free
checks, so the tile runs ``lock``, ``jitter0`` and ``relock`` and the top's
``workload`` fail, and the miss is listed in ``signoff/pending``. Meeting the
requirement needs a change to the sampling (an ADC clock locked to the symbol
rate, or two samples per symbol), which is a change to the customer's
requirements and the architecture.

Lock range
==========

The ADC runs up to +1,000 ppm above the symbol rate, so a lane must deliver
every symbol at every offset from 0 to +1,000 ppm and every sample phase.
From a zero frequency preset it does not. Four cases, each one tile with
the model's configuration, show it (``tests/cases/slip_*``, run by the tile
bench's sustained test in the configuration ``cdr_lane_lock``):

.. list-table::
   :header-rows: 1

   * - Case
     - Stimulus
     - Integrator at the end
     - Symbols per cycle, second half
   * - ``slip_10ppm``
     - +10 ppm, sample phase 0.6 UI, 14,000 words
     - +1,465 ppm
     - 7.9867 of 7.9999
   * - ``slip_0ppm``
     - 0 ppm, sample phase 0.5 UI, 14,000 words
     - +1,464 ppm
     - 7.9876 of 8
   * - ``slip_720ppm``
     - +720 ppm, seed 8, sample phase 0.96 UI, 8,000 words
     - +1,345 ppm
     - 7.9888 of 7.9942
   * - ``slip_relock``
     - ``FREQ`` = -2048, 600 zero words (phase held at -1), then 0 ppm at
       sample phase 0.5 UI, 14,000 words
     - +1,465 ppm
     - 7.9874 of 8

The RTL gives the model's output word for word in all four, and each fails
on the bench's first check of a sustained run:

::

    case slip_10ppm: 14000 words, lock at word 14000, 0 symbols after lock, 13982 tx lines
    MISMATCH at 13513.231 ns (clk edge 14360, ring edge 1351): the case states no lock point (14000)
    BENCH FAIL: 1 mismatches in test sustained

Scans of 16 sample phases and three seeds (``acquire.py range``, model
README, section Lock range) replace the earlier estimate of 150 to 650 ppm.
Without jitter lanes lose symbols at 0 ppm for sample phases 0.31 to
0.75 UI, at every phase from +10 to +300 ppm, in 21 of 32 runs at +350 ppm
falling to 2 of 48 at +500 ppm, and in 1 or 2 runs at +550, +700, +720 and
+800 ppm. With 0.2 UIpp of jitter at 2 MHz they lose symbols at nearly every
phase up to +650 ppm and in 36 of 48 runs at +700 ppm falling to 2 of 48 at
+950 ppm. Only +1,000 ppm held in every run. The same scan after dead input
gives the same picture, and a preset equal to the offset lost symbols in 47
of 48 runs.

Cause
-----

The detector map (``loop_trials.py --map``) shows the detector's mean sum
per word against the slot fraction and the timing. Near a sample point it is
the usual S-curve, about 1,700 per UI through zero at the right timing. At
fractions 0.312 to 0.625 it has no slope and lies between -9 and +62, and
over every fraction and timing it averages +32. The bias comes from the
decisions: with the eye closed 21 to 39% of them are wrong, and the DFE
ties each decision to the one before it. A loop whose fraction stays in
the closed range, at small offsets for thousands of words, is pushed to
higher frequency until the integrator sits at ``FREQ_MAX`` and the phase
accumulator drops samples that the offset does not call for.

Changes tried
-------------

Each change was run on the model against the four cases with their other
phases and seeds (``loop_trials.py``; 10 phases at +10 ppm, 4 at 0 ppm, 20
seeds at +720 ppm, 3 relock phases), and on 8 phases of +1,000 ppm with
0.2 UIpp at 2 MHz. A cell counts the runs that lose symbols:

.. list-table::
   :header-rows: 1

   * - Change
     - +10 ppm
     - 0 ppm
     - +720 ppm
     - Relock
     - +1,000 ppm
   * - none (the design)
     - 10 of 10
     - 4 of 4
     - 1 of 20
     - 3 of 3
     - 0 of 8
   * - detector terms only where both slicer inputs lie 16 ``z`` LSB from
       every threshold
     - 10 of 10
     - 3 of 4
     - 0 of 20
     - 2 of 3
     - 1 of 8
   * - detector terms only at fractions within 20/128 of a sample point
     - 4 of 10
     - 4 of 4
     - 6 of 20
     - 2 of 3
     - 2 of 8
   * - detector decisions without the DFE (the same loop as ``DFE`` = 0)
     - 6 of 10
     - 3 of 4
     - 13 of 20
     - 1 of 3
     - 7 of 8
   * - ``KI`` = 6
     - 10 of 10
     - 4 of 4
     - 20 of 20
     - 1 of 3
     - 8 of 8
   * - decisions without the DFE, open fractions only, a phase push in words
       without a term, ``FREQ_MIN`` = 0
     - 10 of 10
     - 4 of 4
     - 7 of 20
     - 2 of 3
     - 1 of 8
   * - loop updates only from words whose every slicer input lies 16
       ``z`` LSB from every threshold, ``FREQ_MIN`` = 0
     - 1 of 10
     - 3 of 4
     - 20 of 20
     - 3 of 3
     - 8 of 8
   * - as above, 22 ``z`` LSB
     - 1 of 10
     - 0 of 4
     - 20 of 20
     - 2 of 3
     - 8 of 8

Decisions without the DFE remove the bias (the map's averages fall to 0.1
and 2.3), but the closed fractions then carry no timing at all (-39 to +38
at every timing), so the phase wanders through them and the loop slips
instead. Gating the detector to the open fractions stops the bias but also
the tracking, because at small offsets the phase must follow the symbols
through the closed range. Updating the loop only from words whose every
slicer input is clear of the thresholds holds the small offsets (at 22
``z`` LSB, 1 of 17 runs at 0 and +10 ppm), but with the frequency far off
such words are rare, and the loop no longer acquires +720 or +1,000 ppm
(every run loses symbols). No change held every case, so the RTL is unchanged
and the fault stays open. The four cases stay in ``cdr_lane_lock`` and fail,
listed in ``signoff/pending``. In ``make signoff`` at ``fae96e5``
``cdr_lane_lock`` stayed open on its listed rows, and its gatesim ran the
four runs on the synthesized and the final netlist from three random starts
and all ones: each failed only on its missing lock point, as on the RTL.
The top's sustained workloads run at +720 to
+1,000 ppm at sample phases where every lane holds, and the case generator
fails if a lane of that case locks after word 1,024.

Loops gated by eye quality
--------------------------

A second round kept the detector and asked instead when its sum can be
trusted. ``gated_trials.py --set map`` opens the loop and counts, per word,
the symbols whose ``z`` lies within 8 LSB of a threshold. Where the timing is
within 0.06 UI of the symbol centre at fractions 0.875 to 0.062 the count is
0.00 to 0.01 per word. At fractions 0.312 to 0.625, where the detector has
no slope, it is 1.4 to 2.0 at every timing. The per-word sum itself has a
standard deviation of 36 to 45 at the right timing near a sample point and
118 to 179 at fractions 0.312 to 0.625. The count
over the last eight detector words (good when at most 3) therefore tells an
open eye from a closed one, and every loop below uses it. A gated loop keeps
its frequency while the eye is closed and moves only on good words.

``gated_trials.py`` (model README, section Lock range) runs each loop on the
case set of the table above plus the top's eight sustained lanes, which must
lock by word 1,024 (``--set cases``), and on a scan of seed 2 over 16 sample
phases at 0, 10, 100, 150, 300, 500, 650, 800 and 1,000 ppm, with and without
0.2 UIpp at 2 MHz (``--set scan``, 288 runs). A cell counts the runs that
lose symbols:

.. list-table::
   :header-rows: 1

   * - Loop
     - +10 ppm
     - 0 ppm
     - +720 ppm
     - Relock
     - +1,000 ppm
     - Top lanes
     - Scan
   * - the design
     - 10 of 10
     - 4 of 4
     - 1 of 20
     - 3 of 3
     - 0 of 8
     - 0 of 8
     - 184 of 288
   * - gated from the start, the design's gains
     - 3 of 10
     - 0 of 4
     - 19 of 20
     - 1 of 3
     - 8 of 8
     - 8 of 8
     - 180 of 288
   * - the design's loop searches until a 64-word block has at most 12
       near-threshold symbols and a sum within 800, then gated; the search
       ends at ``FREQ_MAX`` with the phase and the integrator at 0; the
       frequency held while gated is an average of the integrator (1/256 of
       the difference per good word)
     - 0 of 10
     - 0 of 4
     - 1 of 20
     - 0 of 3
     - 0 of 8
     - 0 of 8
     - 113 of 288
   * - the same search, ended when a counter that rises by 4 on a good word
       and falls by 1 on any other reaches 1,024 and the last 64 sums add to
       within 1,600; then ``KI`` - 2, the proportional path on the
       open fractions (``p`` within 24/128 above or 40/128 below a sample
       point) and the integrator on good words
     - 1 of 10
     - 2 of 4
     - 1 of 20
     - 0 of 3
     - 0 of 8
     - 0 of 8
     - 39 of 288

The gate stops the wind-up: gated from the start, the loop holds 0 ppm and
most of +10 ppm, but it no longer acquires. It moves only while the eye is
open, about 0.1 UI around the right timing, and with the frequency far off
the timing passes that window too fast for the integrator to gain much.
Searching with the design's loop first
restores acquisition, and the third loop holds the whole case set but one
+720 ppm seed. The scan shows what the case set does not. Of its 113 losing
runs 94 have jitter: 0.2 UIpp at 2 MHz moves the frequency by up to
148 ppm, the integrator at the design's gains follows it, and a gated loop
then coasts through the closed range at the jitter's momentary slope. The
fourth loop loses fewer runs, 39, but at every offset up to 650 ppm some.

``--set known`` separates tracking from acquisition. Each run starts in lock
at sample phase 0 with ``FREQ`` at the offset, or at half or 1.5 times it, on
4 seeds at 10, 30, 100, 150, 300, 500 and 1,000 ppm:

.. list-table::
   :header-rows: 1

   * - Loop, gated from the start
     - ``FREQ`` at the offset, no jitter
     - at the offset, jitter
     - half or 1.5 times, no jitter
     - half or 1.5 times, jitter
   * - the design's gains
     - 0 of 28
     - 24 of 28
     - 8 of 56
     - 48 of 56
   * - ``KP`` - 2, ``KI`` - 4
     - 0 of 28
     - 3 of 28
     - 38 of 56
     - 35 of 56
   * - as above, integrator only within 8/128 of a sample point
     - 0 of 28
     - 0 of 28
     - 40 of 56
     - 37 of 56
   * - ``KI`` - 2, proportional path on the open fractions
     - 0 of 28
     - 7 of 28
     - 9 of 56
     - 24 of 56
   * - ``KP`` - 2, ``KI`` - 4, proportional path on the open fractions,
       integrator within 8/128
     - 0 of 28
     - 0 of 28
     - 35 of 56
     - 35 of 56
   * - as above, and a frequency step where the fraction leaves the closed
       range, of the sum times 4,800 shifted right by log2 of the words spent
       in it
     - 6 of 28
     - 14 of 28
     - 36 of 56
     - 40 of 56

A narrow loop whose integrator learns only near a sample point tracks every
offset, with and without jitter, once its frequency is right. Its
integrator stays off at the open range's edges, where jitter moves the
timing in and out of the range and the integrator sees only one side of
it. Without that limit the narrow loop loses 3 runs with jitter, at 10 and
30 ppm, where the timing stays near an edge longest. But it does not pull in
from half or 1.5 times the offset: the timing error at each exit from the
closed range lies beyond the window in which the eye is open, so the gate
stays closed until the timing comes round again, and the integrator hardly
moves. Moving the proportional path to the open fractions widens the
capture and lets the loop converge at ``KI`` - 2, but not at the narrow
gains, and the wider loop follows the jitter again. ``--set tolerance``
starts that narrow loop at 0.8, 0.9, 1.1 and 1.2 times the offset: it holds
every run up to 150 ppm, loses 4 of 32 at 300 ppm and 11 of 32 at 500 ppm,
and at 1,000 ppm loses 26 of 32, 10% off included. A step sized by the
time spent in the closed range made it worse, because the sum at the
range's edge is biased (at fraction 0.688 it is +127 at -0.125 UI and +23
at +0.125 UI, ``loop_trials.py --map``).

So each part works alone: the design's loop searches, the gate stops the
wind-up, and the narrow loop tracks. A mend needs a hand-over with the
frequency within about a third of the offset, which the search cannot give
while its integrator follows the jitter, and the narrow tracker cannot
correct. The search also fails on its own: at +300 ppm without jitter, in
4 of 16 phases of the fourth loop's scan, the integrator stays between +500
and +720 ppm from word 2,000 to the end of the run. None of these loops was
written in RTL, so the design, the cases and the pending rows are
unchanged.

Not done: the changes were tried on the model only, at one channel and
configuration, and none of them was written in RTL. The gated loops were
scanned on one seed and nine offsets, not on the full scans of the model
README. A timing source that
works where the cubic interpolator closes the eye would replace the
decision-directed Mueller-Muller detector that the customer's requirements
fix (item 3), and was not tried. The scans use 14,000 words, so a
lane that would slip later than that is not counted.

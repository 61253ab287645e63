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

Building the sustained workload for the top showed a second weakness of the
same cause. From a zero frequency preset the loop does not hold lock between
about 150 and 650 ppm: on the model no seed locked within 6,000 words, the
integrator walked up to 1,465 ppm and the lanes slipped symbols. One seed in
three failed at 750 ppm, and at 0 ppm with the sample phase near 0.5. A
preset equal to the true offset did not help. Away from a sample point the
detector works on wrong decisions, and at these offsets the fraction stays
there long enough to pull the integrator away.

The top's ``workload`` run (configuration ``alkaid_cdr_lock``) shows it on
the RTL: lanes 1 to 4, at 143 to 571 ppm, slip 5, 7, 13 and 17 symbols. The
sustained workloads, which measure throughput and give power its activity,
therefore run at 720 to 1,000 ppm, where the loop holds, and the case
generator fails if a lane of the top's sustained case locks after word
1,024. The weakness is listed in the design review table and in the
README's open items; nothing in the RTL was changed for it.

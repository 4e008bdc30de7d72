Skew loop limits in the model
=============================

Run 24 measured where the skew loop settles in the bit-exact model, for the specification's Limits of the
estimate. That section claimed that wideband inputs and tones prime to 255 settle near the true skews, within
about 70 LSB. The 70 LSB came from the self-test's tone of 1024 cycles per 4080 samples, a multiple of 16 at
which every channel sees the same phases, so it said nothing of other inputs.

Setup
-----

``model/loop_settling.py`` drives the model's ``run_top`` with full-scale inputs (peak 2047), the loop on from
the start and ``STEP`` 12 unless a table says otherwise. The true skews are random with zero mean, from six
seeds (largest 2,309 LSB), and the skew registers start at zero, with one run per input started at the true
skews. Each figure is the worst channel's distance from its true skew, the largest over the last quarter of the
run (1,600 periods for single tones, 4,000 for sums). The wideband input is 60 tones off the bank's grid
(every count at least 0.1 from a whole number) over 0.05 to 0.6 of the Nyquist band, with random phases.

::

    OMP_NUM_THREADS=1 python3 model/loop_settling.py      # 259 runs on 6 processes, 1,864 s

Results
-------

.. list-table::
   :header-rows: 1

   * - Input
     - Runs
     - Worst
     - Median
   * - tones prime to 255, 0.25 to 0.6 of the band
     - 70
     - 895
     - 400
   * - the same at the smallest stable ``STEP`` (9 or 10)
     - 40
     - 777
     - 335
   * - wideband, 0.05 to 0.6 of the band
     - 7
     - 747
     - 630
   * - wideband, 0.05 to 0.9 of the band
     - 3
     - 832
     - 732
   * - tones prime to 255, 0.02 to 0.2 of the band
     - 56
     - 2,506
     - 1,326
   * - the same at the smallest stable ``STEP`` (2 to 8)
     - 32
     - 7,465
     - 2,417
   * - two tones of 557 and 769 cycles per 4080 samples
     - 8
     - 16,686
     - 14,780
   * - the same two tones off the grid (557.4 and 769.6)
     - 5
     - 373
     - 343
   * - tones prime to 255, 0.65 to 0.97 of the band
     - 32
     - 34,581
     - 1,087

Worst by tone above 0.6 of the band: 468, 624, 1,088, 1,722 and 3,378 LSB at 0.65 to 0.85, then 33,447,
33,741 and 34,581 LSB at 0.9, 0.93 and 0.97, where the skews reach the registers' limits within about 400
periods from zero and from the true skews alike. With true skews of zero those tones stay within 350 LSB.
Below about 0.05 of the band one LSB of skew moves ``R_K`` by 2 or less, far below the 4,096 of one step of
``q_K`` at ``STEP`` 12, so the loop does not find the skews: from zero the errors stay near the starting
errors, and from the true skews the registers wander 438 to 1,318 LSB away at 0.02 to 0.05 of the band.

The loop stops once every ``R_K`` falls within one step of ``q_K``, so the end point depends on the start: the
tones within 0.25 to 0.6 of the band end 87 to 431 LSB off when started at the true skews.

The specification's Limits of the estimate and the integration notes' Use of the skew loop now give these
limits (about 900 LSB for a tone, about 750 LSB wideband). Not run: wideband inputs at a ``STEP`` other than 12,
and more than six seeds (four for the smallest-``STEP`` and off-grid cases, two for the tones above 0.6 and for
tones that share a factor with 255). An earlier run of the same script without the last table printed the same
figures.

The wideband figure of about 750 LSB did not hold: over 600 draws run 26
(``26-wideband-limits.rst``) found up to 2,769 LSB, and gives the cause.

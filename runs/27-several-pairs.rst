Wideband limit with several pairs on images
===========================================

Run 26 gave a full-scale wideband input a limit of about 3,300 LSB from the
true skews, taken from draws with one pair of tones on each other's
interleaving images. Run 27 measures inputs with more than one such pair, and
the specification (Limits of the estimate), the integration notes (Use of the
skew loop), the README and release 1.3's erratum now give the wideband limit
only where it holds.

Setup
-----

Conditions as in runs 24 and 26: the model's ``run_top``, input valid every
cycle, ``STEP`` 12, ``CTRL.LOOP_EN`` from E0, the skew registers from zero,
4,000 periods, and the figure is the worst channel's largest distance from its
true skew over the last quarter. Inputs are 60 equal tones off the bank's grid
over 0.05 to 0.6 of the band, scaled to a peak of 2047 over the run unless
given at the far case's own unit tone of 63.358 LSB.

Pairs are put on images one at a time (``on_images`` in
``model/loop_settling.py``): among the tones not yet paired, the two whose cycle
counts per bank sum nearest to a multiple of 255 form the next pair, and the
later of the two in the list moves by that distance, or the earlier where the
later would land within 0.1 of a whole count or outside 0.05 to 0.6 of the
band. At ``LANES`` = 8 draw 3 has a 28th pair of which neither tone can move;
it stays as drawn and the run has 29 pairs moved (a first attempt, without
that rule, stopped on the script's error for such a pair). The far case's moves
are checked to sum to a multiple of 255, and a wrong count (748.525) was seen to
stop the script. Inputs:

- The far case of run 26 with 748.524450 moved to 748.525470 (pair with
  1036.474530, 7 x 255), then also 793.569384 to 793.593762 (with 226.406238,
  4 x 255), then also 653.124156 to 653.271138 (with 111.728862, 3 x 255),
  at the far case's unit tone; the three moves again at peak 2047; and every
  tone of the far case paired (30 pairs), at peak 2047.
- Wideband draws 1 to 12 (tones and true skews from their seeds, as in run
  26) with 2, 3 and 30 pairs put on images, at ``LANES`` 16 and 8.
- Four draws made of 30 pairs (``paired_tones``): 30 counts drawn over 0.05
  to 0.6 of the band, each at least 0.1 from a whole count, each with a
  partner at 255 m - count inside the band, random phases, the true skews of
  the draw's seed; at ``LANES`` 16 and 8.

::

    OMP_NUM_THREADS=1 python3 model/loop_settling.py --processes 14 --tables 'several pairs'   # 85 runs

The first invocation took 587 s wall on 14 processes. The table is in
``runs/27-several-pairs.txt``, the output of a second invocation (608 s)
after a change to which true skews the output lists; both printed the same
figures.

Results
-------

.. list-table::
   :header-rows: 1

   * - Input
     - ``LANES``
     - Runs
     - Settled (LSB)
     - Over the one-pair limit
   * - far case, pair 1 moved (own unit tone)
     - 16
     - 1
     - 1,800
     - --
   * - far case, pairs 1 and 2 moved (own unit tone)
     - 16
     - 1
     - 3,057
     - --
   * - far case, three pairs moved (own unit tone / peak 2047)
     - 16
     - 2
     - 3,894 / 3,921
     - both
   * - far case, every tone paired (peak 2047)
     - 16
     - 1
     - 9,573
     - yes
   * - draws 1 to 12, 2 pairs
     - 16
     - 12
     - 1,707 to 4,545
     - 4 of 12 over 3,300 (draws 1, 7, 9, 11)
   * - draws 1 to 12, 3 pairs
     - 16
     - 12
     - 1,485 to 4,955
     - 6 of 12 over 3,300 (draws 1, 7, 8, 9, 11, 12)
   * - draws 1 to 12, 30 pairs
     - 16
     - 12
     - 8,757 to 19,630
     - 12 of 12
   * - draws of 30 pairs
     - 16
     - 4
     - 7,391 to 16,465
     - 4 of 4
   * - draws 1 to 12, 2 pairs
     - 8
     - 12
     - 1,008 to 4,272
     - 3 of 12 over 3,100 (draws 1, 9, 11)
   * - draws 1 to 12, 3 pairs
     - 8
     - 12
     - 2,233 to 5,501
     - 7 of 12 over 3,100 (draws 1, 5, 8 to 12)
   * - draws 1 to 12, 30 pairs
     - 8
     - 12
     - 5,788 to 32,521
     - 12 of 12
   * - draws of 30 pairs
     - 8
     - 4
     - 7,583 to 10,010
     - 4 of 4

At ``LANES`` = 8 draw 6 with 30 pairs drove a skew register to its limit
(largest skew magnitude 32,768) and settled 32,521 LSB from the true skews.
At ``LANES`` = 16 the largest skew magnitude in these runs was 20,793 (draw 6,
30 pairs). The runs with many pairs reached their distance within the first
quarter and kept it to the end (far case with every tone paired: 8,307,
9,131, 9,232 and 9,209 LSB at a quarter, half, three quarters and the end).
The start errors (the true skews themselves) were 1,271 to 2,514 LSB.

So pairs on images add up: the figure of about 3,300 LSB (3,100 at
``LANES`` = 8) holds for inputs with one pair on an image, the model found no
limit short of the registers' limits for inputs with several, and one input of
60 equal tones reached the limits at ``LANES`` = 8. The limit of about 950 LSB
where no pair lies within 0.02 cycles per bank of an image is run 26's (418
draws at ``LANES`` = 16, worst 936). At ``LANES`` = 8 run 26's 71 draws with no
pair within 0.02 settled within 1,142 LSB (draw 47), so the documents give
about 1,150 LSB there in place of carrying 950 LSB across.

Not run
-------

- The RTL was not simulated on these inputs; the model's ``run_top`` only.
- Inputs with several pairs near but not on images (for example all within
  0.02 to 0.05 cycles per bank) were not run, so whether the 950 LSB limit
  holds where many pairs lie just outside 0.02 was not measured.
- Spectra other than 60 equal tones, and ``STEP`` other than 12, were not run.

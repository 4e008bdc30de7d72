Wideband limit of the skew loop
===============================

Run 24 gave a wideband input (60 off-grid tones over 0.05 to 0.6 of the band)
a limit of about 750 LSB from seven runs, six draws of tones and true skews and
one start at the true skews. A further draw, given with its tones and skews,
settled 1,741 LSB away. Run 26 repeats the measure over 600 draws at
``LANES`` = 16 and 100 at ``LANES`` = 8, finds the cause of the far draws, and
replaces the figure in the specification (Limits of the estimate), the
integration notes (Use of the skew loop) and the README.

Setup
-----

Conditions as in run 24: the model's ``run_top``, full-scale input (peak
2047), input valid every cycle, ``STEP`` 12, ``CTRL.LOOP_EN`` from E0, the skew
registers from zero, 4,000 periods, and the figure is the worst channel's
largest distance from its true skew over the last quarter. Each draw takes its
tones and true skews from its seed, so draws 1 to 6 are run 24's. The given
draw (the far case) runs with its own tones, skews and unit tone of 63.358 LSB.

::

    OMP_NUM_THREADS=1 python3 model/loop_settling.py --processes 14 --tables wideband 'wideband, LANES 8' \
        --draws 1-200 --draws-8 1-30                      # 232 runs, 2,137 s
    OMP_NUM_THREADS=1 python3 model/loop_settling.py --processes 14 --tables wideband 'wideband, LANES 8' \
        --draws 201-600 --draws-8 31-100                  # 470 runs, 4,037 s
    OMP_NUM_THREADS=1 python3 model/loop_settling.py --processes 14 --tables 'image pairs'   # 33 runs, 334 s
    python3 model/image_pairs.py OUTPUT1 OUTPUT2 --rows runs/26-wideband-draws.txt

The script's defaults now run every table with 600 draws at 16 and 100 at 8.
Run 24's tables come back with ``--draws 6 --draws-8 0`` and every table but
'image pairs', with the far case beside them. Draws 1 to 6 and the start at
the true skews settled at 630, 477, 734, 747, 701, 581 and 590 LSB, as in run
24 (worst 747, median 630).

``runs/26-wideband-draws.txt`` holds one row a draw (start error, settled
error, nearest image), written by ``model/image_pairs.py`` from the first two
outputs. An earlier invocation with draws 1 to 100 printed the same figures for
those draws as the first command, and the first ten image-pair runs on one process printed
the same figures as on 14.

Results
-------

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - Draws
     - Median
     - Worst
     - Over 1,000 LSB
     - Start error (worst channel)
   * - 16
     - 600
     - 599
     - 2,769
     - 56
     - 1,254 to 2,744
   * - 8
     - 100
     - 548
     - 1,725
     - 9
     - 798 to 2,739

At ``LANES`` = 16 the worst of the first N draws was 1,732 at 50, 1,761 at 100
and 2,769 from 200 to 600. The far case settled at 1,741 LSB, as given.

Cause
-----

The far draws have two tones whose cycle counts per bank add up to nearly a
multiple of 255, that is two components at frequencies that add up to a
multiple of the clock frequency. One is then on the other's interleaving image,
the correlator takes the pair for a skew's image, and the loop moves the skews
to make it one. Of the 57 draws over 1,000 LSB at ``LANES`` = 16 (the far case
included), 41 have such a pair within 0.004 cycles per bank, 12 within 0.008
and 4 within 0.016. At ``LANES`` = 8, 7 of 9 have one within 0.004, one within
0.01, and draw 47 has none nearer than 0.25. In the far case the pair is
1036.474530 and 748.524450 (1,785 less 0.00102 = 7 x 255). Sorted by the
distance of the nearest pair from an image (``model/image_pairs.py``):

.. list-table::
   :header-rows: 1

   * - Nearest pair off an image (cycles per bank)
     - Draws at 16
     - Median
     - Worst
     - Over 1,000
     - Draws at 8
     - Worst at 8
   * - below 0.001
     - 13
     - 1,857
     - 2,769
     - 13
     - 3
     - 1,725
   * - 0.001 to 0.002
     - 8
     - 1,503
     - 1,741
     - 8
     - 0
     - --
   * - 0.002 to 0.004
     - 24
     - 1,220
     - 1,441
     - 20
     - 7
     - 1,283
   * - 0.004 to 0.008
     - 45
     - 907
     - 1,957
     - 12
     - 6
     - 957
   * - 0.008 to 0.016
     - 63
     - 713
     - 1,490
     - 4
     - 8
     - 1,688
   * - 0.016 and more
     - 448
     - 568
     - 936
     - 0
     - 76
     - 1,142

The counts at 16 include the far case. The 'image pairs' table moved one tone
of a draw's nearest pair to put the pair a set distance off an image:

- Draw 185 (2,769 as drawn, pair 0.0002 off): 3,269 LSB on the image, then
  1,352, 940, 907, 760 and 672 LSB at 0.001, 0.002, 0.005, 0.01 and 0.02 off,
  and 697 at 0.05 (where another pair, 0.027 off, is the nearest).
- Draws 1 to 12 with their nearest pair put on an image: 592 to 2,366 LSB at
  ``LANES`` = 16 (11 of 12 over 1,000; draw 1 had settled at 630 as drawn).
  At ``LANES`` = 8 the same draws on an image settled 635 to 3,070 LSB away
  (11 of 12 over 1,000).
- Two tones of 400.3 and 364.7 cycles (sum 3 x 255) with seed 1's skews: the
  skews went to the registers' limits (34,231 LSB off). With the second tone
  0.05 cycles higher they settled 4,071 LSB off.

So the window around an image widens with the pair's share of the power, and
the specification now gives the wideband limit as about 3,300 LSB (600
typical) with its cause, about 950 LSB where no pair comes within 0.02 cycles
per bank of an image, and at ``LANES`` = 8 550 LSB typical and up to about
3,100 LSB.

Not explained or not run
------------------------

- Draw 47 at ``LANES`` = 8 settled 1,142 LSB away with no pair near an image
  (0.25 off), and draw 481 at 16 settled 1,957 LSB away with its nearest pair
  0.0071 off, farther than the other draws at that distance. Their cause was
  not found, so the distance of the nearest pair does not decide alone where a
  draw settles.
- Only inputs of 60 equal tones and one two-tone input were run. How near a
  pair must lie to an image for other spectra, and whether two or more pairs
  near images go farther than 3,300 LSB, was not measured.
- Wideband draws at a ``STEP`` other than 12 were not run, and the RTL was not
  simulated on these draws.

The limit of about 3,300 LSB holds only for inputs with one pair on an image:
run 27 (``27-several-pairs.rst``) put several pairs on images, found that they
add up (up to 19,630 LSB at ``LANES`` = 16 and the registers' limits at
``LANES`` = 8), and the documents now give the wideband limit only where it
holds.

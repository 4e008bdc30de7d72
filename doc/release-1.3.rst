=================
Release 1.3 notes
=================

Release 1.3 keeps the layouts of release 1.2 byte for byte. It ties the scan
outputs of chains without tiles low at every ``LANES``, judges and reports the
tile's stage balance per stage, and states in the specifications the skew
loop's limits and nine rules that a reader had to guess. Release 1.3 is
commit ``19c643b``. Run 25,
``make release`` from a fresh clone at commit ``f8af0d7``, which differs from
the release commit only in documents, run records and the model's figure
script, none of which the build reads, ended SIGNOFF PASS for
the tile (28 checks) and the top (30) under the release bars after 4,319 s,
with every own check passing, the goals (11 of 11) and the record (19 of 19)
met, release 1.2's routed DEFs byte for byte, and the hand-off timed alone
within 0.076 ps. CI in a fresh clone with an empty home folder at ``19c643b``
passed 32 of 32 steps in 943 s with the same routed DEFs.

Releases 1.0, 1.1 and 1.2 are rebuilt from their own commits: in a fresh
clone, ``git checkout 603e3c9`` (1.0), ``git checkout 2cf6b48`` (1.1) or
``git checkout d5401b2`` (1.2), then ``make release``.

Contents
========

- Scan outputs: a chain without tiles drives its ``scan_out`` low, as chain 8
  does (specification, Scan). Such chains exist only below ``LANES`` = 16, so
  the netlists of the built design are release 1.2's. The infrastructure unit
  test checks every scan output for 0 while ``scan_in`` moves with
  ``scan_en`` low, at ``LANES`` 16 and 8.
- Stage balance: the own check and the hand-off's ``tsc_tile/stage_slack.rpt``
  give one row for each of the thirteen stages of the tile table, and the band
  is taken over the thirteen worst slacks. The coefficient registers, loaded
  from the tile's ports, have a row of their own outside the band. Release
  1.2's report had six rows, each the worst of a group of stages, so
  ``mul1`` to ``mul3`` had no figure and ``sum1`` to ``sum3`` could not fail
  the band.
- Specification and interface specification: the skew loop's limits by input
  (Limits of the estimate), capture readback at any ``LANES``, the edges at
  which a capture runs, banks judged while the loop is off, ``CTRL.LOOP_EN``
  per edge, the wait-state bound, ``prdata`` of an unmapped address, clocks
  that stop outside reset, ``pready`` while ``presetn`` takes effect and the
  latest landing of an abandoned write.
- Release 1.1's ECO patches and scripts are back in the tree, outside the
  build and CI. They run at commit ``2cf6b48``.

Figures
=======

Every figure of release 1.2 stands (release 1.2 notes, Targets and Figures),
since the layouts are the same: routed DEFs ``e5de05e9...`` (tile) and
``5880f75c...`` (top) in runs 22, 23 and 25 and in CI. The stage slack
report of run 25 at SS on the routed tile:

.. list-table::
   :header-rows: 1

   * - Stage
     - Endpoints
     - Worst slack (ps)
   * - ``win``
     - 132
     - 121.3
   * - ``hb1``
     - 212
     - 56.4
   * - ``hb2``
     - 136
     - 62.6
   * - ``sub1``
     - 140
     - 60.5
   * - ``sub2``
     - 111
     - 58.0
   * - ``mul1``
     - 795
     - 156.8
   * - ``mul2``
     - 136
     - 67.0
   * - ``mul3``
     - 108
     - 140.1
   * - ``sum1``
     - 86
     - 93.2
   * - ``sum2``
     - 64
     - 87.2
   * - ``sum3``
     - 43
     - 135.8
   * - ``sum4``
     - 22
     - 69.4
   * - ``out``
     - 16
     - 115.1
   * - ``coef`` (from the ports, outside the band)
     - 166
     - 61.6

The band is 100.4 ps (56.4 to 156.8 ps), within the 150 ps that the
requirements allow.

Open items
==========

Release 1.2's open items stand (release 1.2 notes, Open items). The skew
loop's limits on its input are those of the specification's Limits of the
estimate (run 24).

Errata
======

- The specification of release 1.3 says that a full-scale wideband input
  settles within about 750 LSB of the true skews. That figure came from seven
  draws and does not hold. Over 600 draws a wideband input settled about
  600 LSB away typically, but up to 2,769 LSB away when two of its
  components lie on each other's interleaving images, and 3,269 LSB with such
  a pair placed exactly on an image, which is farther than the skews
  themselves (run 26). That 3,300 LSB figure holds only for an input with one
  such pair: several pairs on images add up, and inputs whose tones all lie
  in such pairs settled up to about 20,000 LSB away at ``LANES`` = 16 and at
  the registers' limits at ``LANES`` = 8 (run 27). The current specification
  gives a limit of about 950 LSB (1,150 LSB at ``LANES`` = 8) only where no
  two components lie within about 0.02 cycles per bank of each other's
  images, and gives the cause. The design is unchanged.

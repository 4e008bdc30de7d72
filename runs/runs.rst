====
Runs
====

One row for each run that decided something. Slacks are at the slow corner
(SS, 0.63 V, 100 C) with 5% OCV and 22 ps setup uncertainty, in ps; placement
figures use placement parasitics with ideal clocks. Area is standard-cell area
(um2). Records of the runs are beside this file, with the worst paths of the final layouts
(``paths.rst``) and the status that the README gave before release 1.0 (``history.rst``).

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
     - Record
   * - 1
     - tile
     - place (first RTL, 2,857 registers)
     - +13.7
     - 0
     - --
     - --
     - --
     - --
     - ``01-tile-placement.rst``
   * - 2
     - tile
     - place
     - +21.3
     - 0
     - +22.9
     - --
     - --
     - 2227 (59.7% with taps)
     - ``01-tile-placement.rst``
   * - 3
     - top
     - place, pass-through legs buffered
     - -28.6
     - --
     - --
     - 12,922 (trial global route)
     - --
     - --
     - ``02-top-placement.rst``
   * - 4
     - top
     - place, loop and register block fenced east
     - -131.5
     - -1,907
     - +19.8
     - 2,907 (trial global route)
     - --
     - --
     - ``02-top-placement.rst``
   * - 5
     - top
     - place, capture read data registered beside the SRAMs
     - -19.4
     - -57.8
     - +19.6
     - --
     - --
     - --
     - ``03-capture-readback.rst``
   * - 6
     - tile
     - finish, signed off except the testbench items
     - +53.4 (sign-off)
     - 0
     - +5.8 (FF, sign-off)
     - 1 track (global route)
     - 0
     - 2242.3 (60.4% with taps)
     - ``04-tile-back-end.rst``
   * - 7
     - top
     - finish, tile views from the placed tile
     - +34.8 (extracted)
     - 0
     - +7.3 (FF)
     - --
     - 116 (74 counted by the router's last pass)
     - --
     - ``05-top-back-end.rst``
   * - 8
     - top
     - finish, buffered pass-through legs, grid and SRAM spacing mended
     - +42.6 (extracted)
     - 0
     - +6.4 (FF)
     - 0
     - 0
     - 4,300
     - ``06-top-clean-routing.rst``
   * - 9
     - both
     - eco, outline derived from run 8 (tile 40.608 x 95.04 um, top 409.86 x 204.93 um)
     - tile +56.4, top +43.2 (sign-off)
     - 0
     - tile +6.4, top +6.8 (sign-off, FF)
     - 0
     - 0
     - tile 2248.7 (61.2%), top 4356 (61.0%)
     - ``07-outline-and-eco.rst``
   * - 10
     - both
     - gds and eco, run 9's flow rebuilt from an empty build folder at commit ``5def5a2`` (and by CI at four threads in every stage)
     - tile +52.6, top +40.3 (flow reports); flat check SS +40.3
     - 0
     - tile +12.7, top +13.4 (flow reports); flat check FF +6.3
     - 0
     - 0
     - as run 9
     - ``10-rebuild-and-signoff.rst``
   * - 11
     - both
     - gds and views, one ``make signoff`` from a fresh clone at a commit that is not in this history (build not kept); figures equal to run 10's, replaced by run 12
     - tile +56.4, top +43.2 (sign-off)
     - 0
     - tile +6.4, top +6.8 (sign-off, FF)
     - 0
     - 0
     - as run 9
     - ``12-clean-signoff.rst``
   * - 12
     - both
     - gds and views, one ``make signoff`` from a fresh clone at commit ``17184ac`` (routed DEFs equal to CI's at the same commit)
     - tile +56.4, top +43.2 (sign-off); flat check SS +40.3
     - 0
     - tile +6.4, top +6.8 (sign-off, FF); flat check FF +6.3
     - 0
     - 0
     - as run 9
     - ``12-clean-signoff.rst``
   * - 13
     - both
     - gds and views, one ``make signoff`` from a fresh clone at commit ``e235dbb`` (flow check's endpoint list; routed DEFs equal to run 12's)
     - tile +56.4, top +43.2 (sign-off); flat check SS +40.3
     - 0
     - tile +6.4, top +6.8 (sign-off, FF); flat check FF +6.3
     - 0
     - 0
     - as run 9
     - ``13-signoff-after-checks.rst``
   * - 14
     - both
     - gds, views and hand-off, ``make release`` from a fresh clone at commit ``c62317a``, sign-off under the release bars on its build (top recorded first); routed DEFs equal to run 13's
     - tile +56.4, top +43.2 (sign-off); flat check SS +40.3
     - 0
     - tile +6.4, top +6.8 (sign-off, FF); flat check FF +6.3
     - 0
     - 0
     - as run 9
     - ``14-release-bars.rst``
   * - 15
     - both
     - release 1.0: ``make release`` from a fresh clone at commit ``603e3c9``, SIGNOFF PASS at both levels under the release bars, hand-off timed within 0.26 ps; routed DEFs equal to run 13's
     - tile +56.4, top +43.2 (sign-off); flat check SS +40.3
     - 0
     - tile +6.4, top +6.8 (sign-off, FF); flat check FF +6.3
     - 0
     - 0
     - as run 9
     - ``15-release-1.0.rst``
   * - 16
     - top (ECO)
     - release 1.1's ECO on run 15's routed top, routed and signed off: goals for cells added and nets rerouted missed, every check else passed
     - +34.2 (sign-off); flat check SS +32.1
     - 0
     - +6.7 (sign-off, FF); flat check FF +6.4
     - 0
     - 0
     - 4,437.0
     - ``16-eco1.rst``
   * - 17
     - all
     - release 1.1: ``make release`` from a fresh clone at commit ``06c62e6``: tile and release 1.0's top SIGNOFF PASS under the release bars with run 15's DEFs; the ECO top FAIL on its two open goals only, its DEF equal to run 16's; hand-off timed within 0.30 ps
     - tile +56.4, top +43.2, ECO top +34.2 (sign-off)
     - 0
     - tile +6.4, top +6.8, ECO top +6.7 (sign-off, FF)
     - 0
     - 0
     - as runs 15 and 16
     - ``17-release-1.1.rst``
   * - 18
     - top (ECO)
     - release 1.1's second ECO: start logic reused where proved equal, seeds at the registers, hold repair on the ECO's nets, unchanged wires held during the route; every check and goal passed (427 cells added, 59 removed, 1,315 nets rerouted)
     - +39.8 (sign-off); flat check SS +37.5
     - 0
     - +7.1 (sign-off, FF); flat check FF +6.4
     - 0
     - 0
     - 4,406.7
     - ``18-eco1.rst``
   * - 19
     - all
     - release 1.1, second cut: ``make release`` from a fresh clone at commit ``2cf6b48``: tile, release 1.0's top and the ECO top SIGNOFF PASS under the release bars, DEFs equal to runs 15 and 18; hand-off timed within 0.30 ps; CI 36 of 36 steps beside it
     - tile +56.4, top +43.2, ECO top +39.8 (sign-off)
     - 0
     - tile +6.4, top +6.8, ECO top +7.1 (sign-off, FF)
     - 0
     - 0
     - as runs 15 and 18
     - ``19-release-1.1.rst``
   * - 21
     - top
     - hold-cell count on releases 1.0 and 1.1 (4,209 and 4,239 cells, 1,577 and 1,592 on scan links)
     - --
     - --
     - --
     - --
     - --
     - 4,406.7 (release 1.1)
     - ``21-hold-baseline.rst``
   * - 22
     - all
     - release 1.2: top rebuilt from the merged source with the scan order by clock leaf, the trunk rule and hold repair with HB2 to HB4 after global routing (eight attempts); ``make signoff``: tile and top SIGNOFF PASS, every goal met (2,251 hold cells, 48 on scan links); hand-off timed within 0.08 ps
     - tile +56.4, top +37.8 (sign-off); flat check SS +35.8
     - 0
     - tile +6.4, top +7.1 (sign-off, FF); flat check FF +3.0
     - 0
     - 0
     - 4,309.2
     - ``22-respin.rst``
   * - 23
     - all
     - release 1.2: ``make release`` from a fresh clone at commit ``d5401b2``: tile and top SIGNOFF PASS under the release bars with run 22's DEFs; hand-off timed within 0.08 ps; CI 32 of 32 steps beside it
     - tile +56.4, top +37.8 (sign-off)
     - 0
     - tile +6.4, top +7.1 (sign-off, FF)
     - 0
     - 0
     - as run 22
     - ``23-release-1.2.rst``
   * - 24
     - model
     - skew loop limits in the bit-exact model (259 runs): about 900 LSB for tones prime to 255 within 0.25 to 0.6 of the band, 750 LSB wideband, farther below, false skews on the bank's grid, register limits from 0.9 of the band
     - --
     - --
     - --
     - --
     - --
     - --
     - ``24-loop-limits.rst``
   * - 25
     - all
     - release 1.3: ``make release`` from a fresh clone at commit ``f8af0d7`` (scan outputs tied low, stage slack per stage): tile and top SIGNOFF PASS under the release bars with release 1.2's DEFs; thirteen stages within a 100.4 ps band; hand-off timed within 0.076 ps
     - tile +56.4, top +37.8 (sign-off)
     - 0
     - tile +6.4, top +7.1 (sign-off, FF)
     - 0
     - 0
     - as run 22
     - ``25-release-1.3.rst``
   * - 26
     - model
     - wideband limit of the skew loop (600 draws at ``LANES`` 16, 100 at 8, 33 runs with pairs of tones moved onto images): 600 LSB typical, up to about 3,300 LSB where two components lie on each other's interleaving images
     - --
     - --
     - --
     - --
     - --
     - --
     - ``26-wideband-limits.rst``
   * - 27
     - model
     - wideband limit with several pairs on images (85 runs: the far case with 1, 2, 3 and 30 pairs moved, draws 1 to 12 with 2, 3 and 30 pairs at ``LANES`` 16 and 8, draws of 30 pairs): one pair about 3,300 LSB, several add up, up to 19,630 LSB at 16 and the registers' limits at 8; about 950 LSB (1,150 at 8) only where no pair lies within 0.02 cycles per bank of an image
     - --
     - --
     - --
     - --
     - --
     - --
     - ``27-several-pairs.rst``

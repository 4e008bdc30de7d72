=================
Release 1.2 notes
=================

Release 1.2 rebuilds the top from its RTL with release 1.1's function in the
source, orders the top's scan chains by clock leaf and routes the clock trunks
on a rule of their own. The tile, the pins, the outline, the power grid, the
bumps, the port budgets and every name are those of release 1.0, and the
function is release 1.1's. Release 1.2 is commit ``d5401b2``. Run 23,
``make release`` from a fresh clone at it, ended SIGNOFF PASS for the tile and
the top under the release bars with every own check passing, run 22's
layouts byte for byte, and the hand-off timed alone within 0.08 ps.

Releases 1.0 and 1.1 are rebuilt from their own commits: in a fresh clone,
``git checkout 603e3c9`` (release 1.0) or ``git checkout 2cf6b48`` (release
1.1), then ``make release``. Release 1.1's ECO patches and stage scripts are
in the tree outside the build and CI, and run only at its commit.

Contents
========

- Source: release 1.1's patches merged into ``rtl/``, ``tb/`` and ``model/``.
  The merged RTL and testbench equal the locked files byte for byte.
- Scan order: after clock tree synthesis the top's flops of each chain are
  threaded again by clock leaf (``flow/top/scan_order.tcl``). Each chain
  keeps its flops, the flops of one leaf buffer are consecutive, and the
  groups follow the tree depth first, so that links cross leaves only between
  groups and mostly from a later leaf to an earlier one. A synchronizer's
  second stage still follows its first.
- Clock routing: the clock nets above the leaf level have double spacing on
  every layer and double width on M6 and M7; leaf nets keep the default rule.
- Hold repair: the first runs on the global routes instead of after the tree,
  the last on the routed and extracted database, and both pad with the kit's
  delay cells HB2 to HB4 alone.
- SRAM clock: balanced with the registers, as before. An earlier SRAM clock
  was tried and lost setup on the SRAM inputs (specification, Clock tree).
- Own checks: the hold-cell count by padded pin and by scan link
  (``flow/common/hold_count.py``, bounded in ``make signoff`` and CI), the
  floorplan and scan check's balance at 1% per clock domain, clock tree and
  port hold reports (``make clock-tree port-hold``), and the scan order in the
  hand-off (``tsc_top/tsc_top_scan_order.txt``).

Targets
=======

The targets were set before the first layout run from release 1.1's top
(run 18) and the plan's table, and are held as goals in
``signoff/tsc_top.toml`` or by the own count in ``make signoff``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Derivation
     - Release 1.1
     - Release 1.2
   * - hold cells on scan links
     - at most 300
     - about 270 leaf crossings left after the order
     - 1,592
     - 48
   * - hold cells at the top
     - at most 3,000
     - release 1.0's 2,634 cells off the scan links stay while their budgets do
     - 4,239
     - 2,251
   * - top standard-cell area
     - at most 4,330 um2
     - release 1.1's area less the scan-link cells (about 90 um2)
     - 4,406.7 um2
     - 4,309.2 um2
   * - power on the workload (estimate)
     - at most 314.0 mW
     - no worse than release 1.1
     - 314.0 mW
     - 312.7 mW
   * - setup at SS
     - at least +34.8 ps
     - at most 5 ps below release 1.1
     - +39.8 ps
     - +37.8 ps
   * - hold at FF
     - at least +6 ps
     - the flow's hold margin, with the last repair on the routed database
     - +7.1 ps
     - +7.1 ps
   * - SLVT share
     - under 32%
     - the locked limit (design review, finding 17)
     - 8.6%
     - 10.0%

Figures
=======

The figures come from run 22, the whole sign-off of both levels at commit
``2bbcb98`` (layout of ``4cae845``), in which every check, goal and own check
passed. The release run at the release commit is run 23. Figures that rest on
the SRAMs' typical-only model are estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 top (run 18)
     - Release 1.2 top (run 22)
   * - flat timing, setup at SS and hold at FF
     - +37.5 ps, +6.4 ps
     - +35.8 ps, +3.0 ps
   * - cells synthesized, placed (tiles as macros)
     - 16,605, 30,231
     - 16,605, 28,069
   * - top's own power: clock tree, registers, logic (TT)
     - 6.76, 12.73, 23.55 mW
     - 6.56, 12.73, 22.24 mW
   * - hold cells' power on the workload
     - 1.07 mW
     - 0.61 mW
   * - static IR drop (estimate)
     - 1.31% VDD, 2.18% VSS
     - 1.19% VDD, 2.18% VSS
   * - clock mean arrival and spread at the port registers, SS, after the
       tree (estimates) and final (extracted)
     - 381.4 and 17.6 ps; 377.3 and 35.9 ps
     - 381.0 and 16.2 ps; 388.4 and 38.9 ps
   * - clock trunk nets, extracted wire capacitance
     - 162, 941.4 fF
     - 142, 1,056.5 fF
   * - coverage, lines and branches
     - 99.08%, 98.80%
     - 99.08%, 98.80%
   * - mutants caught, all and control
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
   * - longest scan chain
     - 4,942 flops
     - 4,933 flops
   * - utilization (plan's definition)
     - 61.3%
     - 60.8%

The run records give the eight layout attempts, failed ones too (run 22), and
the baseline hold-cell count of releases 1.0 and 1.1 (run 21).

Open items
==========

- The double width on the M6 and M7 trunks makes the clock later. On one
  netlist and tree, it moved the mean arrival at the port registers from 366.0
  to 393.0 ps at SS and their spread from 24.7 to 36.1 ps (run 22, attempts 1
  and 2). It is kept because the plan asks for it; a trunk rule of double
  spacing alone would avoid the cost.
- The port paths keep more hold padding than the 6 ps margin needs: at the
  end the converter inputs have at least +32.8 ps of hold slack and the
  pass-through entries +46.1 ps, because the first repair ran on global
  routes. By the port hold report, about 730 of their cells could go
  (an estimate); no step takes them out.
- The flat check's hold at FF is +3.0 ps (release 1.1: +6.4 ps), on an output
  path whose budget counts there from a register inside a tile. The check's
  bar is 0 and the sign-off's hold at FF is +7.1 ps.
- The scan order judges a crossing's launch and capture on placement
  estimates; only the routed hold repair and the sign-off see them on routes.
- Release 1.1's items stand: the ``clip`` test cannot pin ``OUT_CLIP``'s
  cycle rules to one edge; with the merged testbench the sign-off's mutant
  draws with seeds 2 and 3 catch 28 and 26 of 30 (run 20), and of the six
  survivors two are equivalent, one is the proved correlator gate and three
  are argued invisible without a proof.
- Release 1.0's items stand: the two surviving top mutants with their formal
  proofs, the sign-off's RTL check resting partly on random cycles (35 of
  19,577 compare points at the top, 146 of 6,517 in the tile), the deck on
  sampled windows (173 of 861 at the top, 36 of 50 in the tile), the SRAMs'
  typical-only model, and the skew loop's limits on its input (specification,
  Limits of the estimate).

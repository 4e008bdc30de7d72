=================
Release 1.1 notes
=================

Release 1.1 adds one sticky full-scale flag per output lane, so that software
sees an output that reached the converter's full scale. It is a functional ECO
on the routed top of release 1.0: the tile, the SRAMs, the pins, the outline,
the power grid and the port budgets are unchanged. Release 1.0 stays as it was
(commit ``603e3c9``), and ``make`` still rebuilds its layouts byte for byte.
Release 1.1 is commit ``2cf6b48``. A first cut at commit ``06c62e6``, whose
ECO missed two of its goals, is superseded.

Contents
========

- Register ``OUT_CLIP`` at 0x01C, core domain, reset 0: bit ``K`` is set in
  every cycle in which ``ddc_valid`` is 1 and output sample ``K`` is at least
  +32752 or at most -32752, and cleared by writing 1; a set meeting a clear
  wins. The APB side forwards word 7 to the core. The specification (Output
  full-scale flags) and the interface specification give the cycle rules and
  the outcomes where requests meet.
- The RTL, testbench and model changes as patches in ``eco/eco1/``, which make
  applies to a copy under ``build/tsc_top_eco1/src/``.
- The ECO stages (``flow/eco1``): synthesis of the patched copy, the changed
  and new registers' fan-in cones copied into release 1.0's routed top by
  register name, where start logic that an SMT solver proves equal is reused
  instead, and the dead gates swept, placement of the new cells with every
  other cell fixed, clock and scan hookup, buffering and repair of the new nets,
  routing of the changed nets with every other wire held, fill, GDS and views.
- The ECO's sign-off configuration ``signoff/tsc_top_eco1.toml``, with the
  top's locked limits, a ``[frozen]`` table on release 1.0's routed top and
  goals for the change.
- The hand-off of release 1.1: the tile's views of release 1.0 and the ECO
  top's GDS, LEF, netlist, SPEF, Liberty and constraints in ``tsc_top_eco1/``
  (cell ``tsc_top``). The integration notes (Release 1.1) say what changes for
  the chip.

Figures
=======

The ECO's figures come from run 18, its second attempt and whole sign-off,
in which every check and every goal passed. Run 19, ``make release`` from a
fresh clone at the release commit, ended SIGNOFF PASS for the tile, release
1.0's top and the ECO top under the release bars, with the same layouts and
figures, every own check passing, and the hand-off timed alone within 0.30 ps
of the sign-off. Run 16, the first attempt, missed two goals and is kept in
the run records. Figures that rest on the SRAMs'
typical-only model are estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 top (run 15)
     - Release 1.1 top (run 18)
   * - setup slack at SS (sign-off)
     - +43.2 ps
     - +39.8 ps
   * - hold slack at FF (sign-off)
     - +6.8 ps
     - +7.1 ps
   * - flat timing, setup at SS and hold at FF
     - +40.3 ps, +6.3 ps
     - +37.5 ps, +6.4 ps
   * - cells placed (tiles as macros)
     - 29,863
     - 30,231
   * - clock mean arrival at the port registers, SS
     - 374.0 ps
     - 382.0 ps
   * - power at the workload, TT
     - 313.6 mW (estimate)
     - 314.0 mW (estimate)
   * - static IR drop
     - 1.31% VDD, 2.18% VSS (estimate)
     - 1.31% VDD, 2.18% VSS (estimate)
   * - coverage, lines and branches
     - 99.06%, 98.70%
     - 99.08%, 98.80%
   * - mutants caught, all and control
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
   * - longest scan chain
     - 4,928 flops
     - 4,942 flops

.. list-table:: The ECO against its goals
   :header-rows: 1

   * - Figure
     - Goal
     - Run 16
     - Run 18
   * - cells added
     - at most 1,200
     - 1,351 (missed)
     - 427
   * - cells removed
     - at most 560
     - 467
     - 59
   * - start cells resized
     - 0
     - 0
     - 0
   * - start cells moved
     - 0
     - 0
     - 0
   * - nets rerouted
     - at most 2,600
     - 6,133 (missed)
     - 1,315

Open items
==========

- The clock reaches the ECO top's sinks about 7 ps later at SS than in
  release 1.0 (mean at the port registers 382.0 ps against 374.0), since new
  wires run beside the held clock trunks and add to their load. Every check
  passes with it, and the hand-off views carry the new arrivals; keeping the
  tracks beside the trunks free during the route was not tried.
- The ``clip`` test cannot pin the cycle rules of ``OUT_CLIP`` to one edge. The
  core accepts an access at an edge known only within a window of about 65
  clock cycles, so the test judges reads and clears across that window. A
  set one edge early, a read that returns the value after its edge, or a
  clear that wins over a set at the same edge would pass it (found by
  altering the testbench's own model: 14 of 17 changes were caught).
- The mutants bars hold only for the sign-off's default draw. Draws with
  seeds 2 and 3 leave 7 and 8 of 30 mutants alive (76.7% and 73.3%, under the
  85% bar), in release 1.0's configuration and in the ECO's alike, mostly in
  the tiles' multiplier rows, carry-save trees and rounding sticky bits. The
  testbench needs better tests for them.
- Release 1.0's open items stand: the two surviving top mutants with their
  formal proofs (they survive in the ECO's configuration too), the sign-off's
  RTL check resting partly on random cycles (35 of 19,577 compare points at
  the ECO top), the deck on sampled windows, the SRAMs' typical-only model, and
  the skew loop's limit on commensurate tones.

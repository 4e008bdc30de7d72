=================
Release 1.0 notes
=================

Release 1.0 is the first hand-off of the time-skew correction back end to chip
integration. It is one commit on main, named in the README, and everything in
it is built from that commit by ``make release`` with the installed tools and
the ASAP7 kit.

Contents
========

- RTL of the tile and the top at ``LANES = 16``, frozen at commit ``685cb22``,
  with the bit-exact reference model and its test cases.
- The flow from RTL to GDS for both levels, with the constraints, the scan
  insertion and the repair of the routed top.
- The testbench, unit tests, gate-level scan and reset tests, formal checks and
  the project's own layout checks.
- The hand-off of both levels: GDS, LEF abstract, routed netlist, SPEF,
  Liberty for SS, TT and FF in the functional and the shift mode, standalone
  constraints for each mode and corner, and the stage slack and fanout reports.
  The integration notes give the manifest, pins, clocks, budgets, resets,
  scan chains, power and keep-outs.
- The specification, interface specification, design review, floorplan note
  and integration notes.

Figures
=======

The figures come from run 15, ``make release`` from a fresh clone at the
release commit ``603e3c9``, which ended SIGNOFF PASS at both levels under the
sign-off command's release bars, with every own check and the hand-off timing
check passing. Its layouts are those of runs 12 to 14 byte for byte. Figures
that rest on the SRAMs' typical-only model are estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile
     - Top
   * - setup slack at SS (sign-off)
     - +56.4 ps
     - +43.2 ps
   * - hold slack at FF (sign-off)
     - +6.4 ps
     - +6.8 ps
   * - flat timing across the hierarchy, setup at SS and hold at FF
     -
     - +40.3 ps, +6.3 ps
   * - latency, throughput, skew update interval
     - 16 cycles, 1 vector per cycle, 256 cycles
     -
   * - die area
     - 3,859.4 um2
     - 83,993 um2 (409.86 x 204.93 um)
   * - cells placed
     - 14,204
     - 29,863 (tiles as macros)
   * - power at the workload, TT
     - 13.0 mW
     - 313.6 mW (estimate)
   * - static IR drop
     - 0.13%
     - 1.31% VDD, 2.18% VSS (estimate)
   * - coverage, lines and branches
     - 100%, 100%
     - 99.06%, 98.70%
   * - mutants caught, all and control
     - 30 of 30, 18 of 18
     - 29 of 30, 19 of 20

The hand-off, timed alone, gives the sign-off's setup slack at SS and hold
slack at FF within 0.26 ps at both levels and in both modes.

Open items
==========

- The sign-off command counts two mutants of the top as survivors: the
  correlator's clock gate enable held at 1, and the coefficient window held at
  1. Neither shows at a port of the top, and formal proofs show both invisible
  in the functional mode. The proofs are joined by a written induction, and the
  SRAM contents and the clock gate's latch lie outside them.
- The sign-off's RTL check rests partly on random cycles (146 of 6,517 compare
  points of the tile and 34 of 19,481 of the top). The equivalence check of
  ``make ci`` proves both final netlists equal to the RTL.
- The design rule deck ran on the windows that the sign-off command drew (36 of
  50 in the tile, 173 of 861 at the top), not on the whole die. The chip's own
  check covers the rest.
- The SRAMs are the kit's ``fakeram_256x64``, with an abstract and a
  typical-only timing model and no layout. Their timing and power are
  estimates, and the integrator adds their layout.
- The skew loop settles on false skews for tones commensurate with the
  4080-sample bank (specification, Limits of the estimate).

==================================
Floorplan, clocking and budgets
==================================

The block is two levels: the tile, hardened once and placed sixteen times, and
the top, which holds the tiles, eleven SRAMs and its own logic. This note
derives the outlines, the heights of the top's bands, the port budgets of the
tile and the power grid. The figures come from the flow (``make``) at the commit
named in the README, and runs/ records each decisive run.

Cell and area estimate
======================

.. list-table::
   :header-rows: 1

   * - Level
     - Synthesized cells
     - Placed cells
     - Registers
     - Plan
   * - tile
     - 12,641
     - 14,120
     - 2,167
     - 18,000
   * - top (own cells)
     - 16,717
     - 26,386
     - 4,800
     - 27,000

At ``LANES = 16``, the top of the accepted range, the block places about
16 x 14,120 + 26,386 = 252,000 cells against the plan's 315,000. The tile
came out smaller than planned because the three products share one
carry-save tree and the constant multiplications use three-digit
coefficients. We keep the function as specified and add no logic to reach a
size. The planned size stays the specification's, and the measured one is
about 14,000 placed cells per tile and 26,000 at the top. The specification's
cell limits of 36,000 and 54,000 are ceilings on synthesis, twice each
level's estimate, not a restatement of it. The top's placed
count is well above its synthesized count because every long wire across the
die (pass-through, distribution, the register block's read paths) is buffered
in placement.

Tile outline
============

The tile outline follows from its area at 62% final utilization, measured as
standard-cell area with taps (fill and decap excluded) over the core area. The
first outline came from the synthesized area:

.. list-table::
   :header-rows: 1

   * - Step
     - Area (um2)
   * - synthesized cell area
     - 1923.7
   * - scan flops (+0.0729 um2 for each of 2,167 flops)
     - 2081.7
   * - placement growth, measured 6.1 to 6.4%, allowed 7%
     - 2227
   * - clock tree and repair through routing, 2.5%, plus taps
     - 2308
   * - core area at a 61.5% final target
     - 3753

That die of 41.04 x 95.04 um ended at 60.4% after routing (run 6), because the
growth after placement was smaller than allowed. The outline was then derived
again from the routed tile: 2,248.7 um2 of cells plus 26 um2 of taps need
3,669 um2 of core at 62%. The width was taken down by two 0.432 um steps, to
40.608 um, which gives a core of 39.528 x 93.96 um (3,714 um2) and a routed
utilization of 61.2% (run 9). A narrower die at 40.176 um reached 63.8%, over
the target, and a lower one at 92.88 um made the top's east channel too
narrow for the loop region.

A tall shape keeps all pins on the edge that faces the spine, so the height is
about 2.3 times the width. The die is snapped to 0.432 um in width and
2.16 um in height, so that sites, rows and the M3 to M5 tracks line up with the
top in both orientations (R0 and MX).

Tile pins are on the south edge: the 132 window bits on M3 in order across
33 um, everything else on M5 between the power straps, and ``clk`` centred.

Top outline
===========

The die is exactly twice as wide as it is tall. The heights are budgeted first:

.. list-table::
   :header-rows: 1

   * - Band (south to north)
     - Height (um)
     - Holds
   * - south band
     - 3.24 (12 rows)
     - ``in_reg`` under the centre third
   * - south tile row (MX)
     - 95.04
     - odd lanes
   * - spine
     - 8.37
     - ``dist_a``, ``dist_b``, ``dist_c``, the pass-through middle register,
       the coefficient bus registers
   * - north tile row (R0)
     - 95.04
     - even lanes
   * - north band
     - 3.24 (12 rows)
     - ``out_reg``, each tile's outputs above its column
   * - total
     - 204.93
     -

The width is then 409.86 um. The top's own cells and SRAMs take 12,160 um2
after routing: 4,437 um2 of cells with taps (run 9) and 7,725 um2 for the
eleven SRAMs. At 62% they need 19,600 um2 of core, which the floorplan script
adds to the tile footprints and their channels before it rounds the height up
to whole rows. The routed top lands at 61.0% by the plan's definition
(run 9). The first outline, from an estimate of 20,000 um2 and the taller
tile, ended at 59.5%.

- Tile ``K`` stands in column ``K/2``, even lanes north and odd lanes south, so
  that ``ddc_data`` runs west to east in bit order, each ``dist_b`` bit reaches
  its eleven windows within about three columns, and top scan chain ``j``
  stays in column ``j``.
- Columns are 42.336 um apart, which leaves blocked channels of 1.728 um
  between tiles (at most 10 um allowed). The channels are left out of the
  utilization denominator.
- The capture SRAMs stand in one column at the west edge, mirrored so that
  their pins face the 7 um west channel with the pass-through entry, the
  capture logic and the APB logic.
- Snapshot bank 0 (MY) and bank 1 (R0, flush with the east edge) face a shared
  14.0 um channel with the correlator, LMS, coefficient unit, register block
  and pass-through exit.
- Pins: ``adc_*`` and ``clk`` on the south edge, ``ddc_*`` on the north edge,
  both on M7; APB, resets, ``dac_in_*`` and scan inputs on the west edge and
  ``dac_out_*`` and scan outputs on the east edge, on M6.

Hops and timing budget
======================

Each hop between registers has one core cycle (740.7 ps, of which 22 ps is
uncertainty and 5% derate). At the slow corner an ASAP7 buffered wire costs
about 50 ps per 100 um on M6 or M7, and a flop's clock-to-output about 60 to
100 ps.

.. list-table::
   :header-rows: 1

   * - Hop
     - Length (um)
     - Budget
   * - ``in_reg`` (south band) to ``dist_a`` (spine)
     - about 100 up and up to 70 across
     - one cycle
   * - ``dist_a``/``dist_b``/``dist_c`` to tile ``win``
     - up to about 130 across the spine
     - 500 ps at the tile pins, of which the tile uses about 60
   * - tile ``out`` to ``out_reg`` (north band)
     - up to about 200 over the north row
     - 400 ps output budget at the tile, of which the tile uses about 140
   * - pass-through, each of two legs
     - about 200 on M6 and M7, a buffer in the spine halfway
     - one cycle

The tile's input budget of 500 ps leaves the top about 250 ps for the spine
register's clock-to-output (80 to 100 ps), up to 200 um of buffered wire to
the farthest of a bit's eleven tiles (about 100 ps), the 5% derate and the
30 ps window of port register arrivals. The input minimum of 30 ps is the
fastest clock-to-output at the fast corner with no wire, and the output
minimum of -10 ps covers ``out_reg``'s hold.

Clock tree
==========

The top tree starts at ``clk`` on the south edge centre and balances the top's
registers, the SRAM clock pins and the tile clock pins, allowing for the tile's
insertion delay from its timing view. Port budgets count from the mean clock
arrival at the port registers, so a balanced tree keeps about 190 ps of slack
at ``ddc_data`` and ``dac_out_data`` after placement. The port registers must
lie within 30 ps of the mean arrival. The SRAM clock pins stay on their
gated nets while the tree is built, and the tree builder puts a leaf beside
each of them that is balanced with the registers. The capture SRAMs have a
clock gate of their own, placed beside them at the west edge, while the gate of
the capture flops stays with its enable logic.

The clock nets above the leaf level route on a rule of their own, with double
spacing on every layer and double width on M6 and M7, where the longest trunk
runs lie. Leaf nets, which drive registers, clock gates, SRAMs and tiles, route
on the default rule. Release 1.0's trunks had the tree builder's rule of double
spacing alone, and release 1.1's ECO routed new signal wires beside trunks that
it held as fixed shapes, which moved the mean arrival at the port registers
8 ps later. The spacing keeps the tracks beside a trunk free of signal wires. The
double width costs delay here, because the trunk buffers are strong and their
wires short, so the added capacitance outweighs the lower resistance. On one
netlist and tree, the trunk rule took the mean arrival at the port registers
at SS from 366.0 to 393.0 ps and their spread from 24.7 to 36.1 ps, with 886
against 1,080 fF on the trunks (run 22, attempts 1 and 2).

The SRAM clock pins stay balanced with the registers (specification, Clock
tree). From release 1.2 the top's flops of each scan chain are ordered by clock
leaf after the tree is built, so that hold repair pads few scan links.

No cell can stand over a tile, so each pass-through leg of about 200 um gets
its buffer in the spine, at the point that halves the leg's length. Unbuffered,
such a leg reached 444 ps of slew at SS against the limit of 250 ps.

Power grid
==========

.. list-table::
   :header-rows: 1

   * - Layer
     - Tile
     - Top
   * - M1, M2
     - rails
     - rails in the top's own rows
   * - M5
     - straps at 1.488 um pitch (the tile's supply pins)
     - straps in the top's rows and over the SRAMs
   * - M8
     - --
     - pairs of 0.96 um on a lattice of fifteen steps from band middle to spine
       middle, without the pair on each side of the spine, dropping via
       stacks of at most six cut rows onto the tiles' M5 straps
   * - M9
     - --
     - pairs of 2.0 um at 8 um pitch

VDD and VSS bumps each stand on a 30 um square array, VSS offset by half a
pitch, with both arrays together centred on the die, and are modelled as 10 um
feed points on the M9 straps. The via stacks keep six cut rows, because a
full stack under a 0.96 um strap gives M6 and M7 pads wider than the 0.64 um
that the rules allow. The pairs beside the spine are left out because their
stacks stood where the pass-through legs and the tile pin wires turn into the
spine, and the router could not finish there. Stacked SRAMs stand 0.576 um
apart, so that the pins at their shared corners can be reached. The static drop
limit of 3% per rail is shared as 0.5% inside the tile and 2.5% at the top. The
flow's own analysis gave 0.15 to 0.17% in the tile at 31 mW and 1.7% (VDD) and
1.9% (VSS) at the top for an assumed 1.02 W; both figures are estimates that
rest on assumed activity and on the typical-only SRAM model, and the sign-off
``ir`` check on the workload's activity replaces them.

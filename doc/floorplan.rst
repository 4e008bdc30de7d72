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
coefficients. We keep the function as specified and correct the planned size:
about 14,000 placed cells per tile and 26,000 at the top. The top's placed
count is well above its synthesized count because every long wire across the
die (pass-through, distribution, the register block's read paths) is buffered
in placement.

Tile outline
============

The tile outline follows from its area at 62% final utilization, measured as
placed standard-cell area with taps (fill and decap excluded) over the core
area.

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

A tall shape keeps all pins on the edge that faces the spine, so the height is
about 2.35 times the width. The die is snapped to 0.432 um in width and
2.16 um in height, so that sites, rows and the M3 to M5 tracks line up with the
top in both orientations (R0 and MX). The result is a die of 41.04 x 95.04 um
with a core of 39.96 x 93.96 um (3754.6 um2, 348 rows of 740 sites).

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
     - 9.72
     - ``dist_a``, ``dist_b``, ``dist_c``, the pass-through middle register,
       the coefficient bus registers
   * - north tile row (R0)
     - 95.04
     - even lanes
   * - north band
     - 3.24 (12 rows)
     - ``out_reg``, each tile's outputs above its column
   * - total
     - 206.28
     -

The width is then 412.56 um. The top's own cells and SRAMs need about
20,000 um2 of core at 62%: about 4,200 um2 of placed cells, 450 um2 for the
clock tree and hold repair, and 7,725 um2 for the eleven SRAMs. The tile
footprints and their channels take the rest.

- Tile ``K`` stands in column ``K/2``, even lanes north and odd lanes south, so
  that ``ddc_data`` runs west to east in bit order, each ``dist_b`` bit reaches
  its eleven windows within about three columns, and top scan chain ``j``
  stays in column ``j``.
- Columns are 42.768 um apart, which leaves blocked channels of 1.728 um
  between tiles (at most 10 um allowed). The channels are left out of the
  utilization denominator.
- The capture SRAMs stand in one column at the west edge, mirrored so that
  their pins face the 7 um west channel with the pass-through entry, the
  capture logic and the APB logic.
- Snapshot bank 0 (MY) and bank 1 (R0, flush with the east edge) face a shared
  13.2 um channel with the correlator, LMS, coefficient unit, register block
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
     - 206 on M6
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
lie within 30 ps of the mean arrival. The SRAM clock pins are taken off the
tree while it is built and hung on the register tree afterwards, because the
tree builder would otherwise give the macros a tree of their own.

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
     - pairs of 0.96 um at 5.65 um pitch, dropping via stacks onto the tiles'
       M5 straps
   * - M9
     - --
     - pairs of 2.0 um at 8 um pitch

VDD and VSS bumps each stand on a 30 um square array, VSS offset by half a
pitch, and are modelled as 10 um feed points on the M9 straps. The static drop
limit of 3% per rail is shared as 0.5% inside the tile and 2.5% at the top. The
flow's own analysis gave 0.15 to 0.17% in the tile at 31 mW and 1.7% (VDD) and
1.9% (VSS) at the top for an assumed 1.02 W; both figures are estimates that
rest on assumed activity and on the typical-only SRAM model, and the sign-off
``ir`` check on the workload's activity replaces them.

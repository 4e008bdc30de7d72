Tile through placement
======================

The tile ran from synthesis to placement in about 12 s with four threads
(synthesis, floorplan, grid, pins, scan swap, global placement, stitching,
repair and detailed placement). Scan flops, 5% OCV and 22 ps uncertainty are in.

The first RTL (13,500 cells, 2,857 registers) placed at +13.7 ps on a
41.04 x 97.2 um outline. The second RTL removed constant and duplicate
registers (D1 stored divided by 8, bit 0 of several sums not stored) and shared
one carry-save tree between the three products and ``x(m)``:

.. list-table::
   :header-rows: 1

   * - Figure
     - First RTL
     - Second RTL
   * - synthesized cells
     - 13,500
     - 12,641
   * - registers
     - 2,857
     - 2,167
   * - placed WNS (ps)
     - +13.7
     - +21.3
   * - SLVT share
     - 13.9%
     - 15.5%

The binding paths are the half-band and subfilter adder trees::

    group        slack ps  endpoint
    hb1              21.3  win_samples -> hb1
    sub1             23.2  hb2_midpoint -> sub1
    hb2              23.5  hb1_outer -> hb2
    win             158.8  win_data port -> win

The spread of the stage slacks is 137 ps, inside the 150 ps band. The project's
utilization check read 62.4% with taps on a 40.176 x 92.88 um outline and failed
its placement bound, so the outline grew to 41.04 x 95.04 um (59.7% with taps
at placement), sized for about 61.5% after the clock tree and routing.

A trial clock tree and repair (not yet part of the flow) added 105 clock
buffers and 17 hold buffers, leaving setup at +13.7 ps and hold at +5.4 ps.
Power straps on M5 at 2.976 um gave an estimated drop of 2.0% with default
activity; at 1.488 um the estimate fell to 1.2%, and 0.15 to 0.17% with every
node toggling once a cycle, against the 0.5% limit. These are estimates.

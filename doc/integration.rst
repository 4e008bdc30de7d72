=================
Integration notes
=================

These notes are for the chip integrator who places ``tsc_top`` in a receive
channel. Ports, registers and their timing are in the interface specification
(``doc/interface.rst``); the floorplan and grid are derived in
``doc/floorplan.rst``.

Hand-off views
==============

``make handoff`` builds both levels from the repository where needed and
collects the hand-off under ``build/handoff/LEVEL/``, with a ``SHA256SUMS``
list of every file.

.. list-table::
   :header-rows: 1

   * - View
     - Tile (``tsc_tile``)
     - Top (``tsc_top``)
   * - layout
     - ``tsc_tile.gds``
     - ``tsc_top.gds`` (tiles merged in, SRAMs as outline cells)
   * - abstract
     - ``tsc_tile.lef``
     - ``tsc_top.lef``
   * - timing, functional mode, one file per corner
     - ``tsc_tile_{ss,tt,ff}.lib``
     - ``tsc_top_{ss,tt,ff}.lib``
   * - timing, shift mode, one file per corner
     - ``tsc_tile_shift_{ss,tt,ff}.lib``
     - ``tsc_top_shift_{ss,tt,ff}.lib``
   * - netlist
     - ``tsc_tile.v``
     - ``tsc_top.v`` (tiles and SRAMs as instances)
   * - parasitics
     - ``tsc_tile.spef``
     - ``tsc_top.spef`` (top level only, tiles as instances)
   * - constraints
     - ``tsc_tile_func.sdc``, ``tsc_tile_shift.sdc``
     - ``tsc_top_func.sdc``, ``tsc_top_shift.sdc``
   * - reports
     - ``stage_slack.rpt``, ``fanout.rpt``
     - ``fanout.rpt``

The kit has one set of extraction rules, so one SPEF serves both corners.
The top's functional views have no arcs on ``scan_in``, because its
functional constraints set paths from the scan inputs false. The shift views,
written from the shift constraints, have them. The
reports come from the routed databases: the worst setup slack of each tile
pipeline stage at SS, and the loads of every sample-distribution and
coefficient register. The SRAMs keep the kit's own abstract, typical-only
timing model and no layout, so the integrator adds them from the kit. Timing
through the SRAMs in the top's SS and FF views rests on that typical model
and is an estimate.

The views are written with the block's constraints, OCV derates included. In
a tile view written with and without the derates, the input setup and hold
values were about 14 ps larger with them, while the clock-to-output tables were
the same. A chip-level derate on the views therefore counts that margin again
on the input arcs.

Each timing view is written in a session with only its own corner loaded and
from constraints without a driving cell on the clock port, so that the fast
view carries the fast clock-to-output and no driver delay is counted twice.

Clocks and resets
=================

- ``clk`` (``core_clk``, 740.7 ps) enters at the south edge centre and
  ``pclk`` (``apb_clk``, 10 ns) at the west edge. They are asynchronous, and no
  timing path between them needs to be met outside the block.
- Both clocks must run while their resets are asserted.
- ``rst_n`` must stay low for at least 64 ``clk`` cycles and 4 ``pclk``
  periods, and ``presetn`` for at least 4 ``pclk`` periods. Both are
  synchronized inside, so they may be driven from any clock or none.
- In scan shift both clocks run at 10 ns with ``scan_en = 1``. Chains 0 to 7
  are on ``clk`` and chain 8 on ``pclk``.

Port timing
===========

Port budgets count from the mean clock arrival at the block's port registers.
The converter input has 300 ps of input delay, the downconverter output 330 ps
of output delay, the pass-through 370 ps in and out, and APB 5 ns in and out.
The insertion delay from ``clk`` to the port registers is given by the timing
views; the integrator's tree has to deliver the block's clock that much earlier
than the launching and capturing registers outside.

Power
=====

The block is fed from VDD and VSS bumps on a 30 um square array, VSS offset by
half a pitch and both arrays centred on the die, landing on the M9 straps. M8 and M9 carry power only; signals use
M1 to M7. The static drop inside the block is held to 2.5% at the top and 0.5%
in each tile.

Use of the skew loop
====================

The loop estimates the skews from correlations of adjacent channels over
banks of 4080 samples. It needs an input whose statistics are the same for
every channel over a bank: wideband signals, or tones whose number of cycles
per 4080 samples is prime to 255. On a tone close to a frequency that divides
the bank evenly it settles on false skews (see the specification, Limits of the
estimate). Software should enable ``CTRL.LOOP_EN`` only with such inputs, or
hold the skews by override.

Tile through routing and sign-off
=================================

The tile went from its placed database through a BUFx12f clock tree with a
20 ps skew bound, repair at SS and FF, global and detailed routing, fill, the
GDS merge and its views in about 25 s from synthesis on eight threads.

.. list-table::
   :header-rows: 1

   * - Run
     - SS WNS (ps)
     - FF hold (ps)
     - Stage band (ps)
     - Utilization
   * - first make, routed
     - +31.1 (sign-off +34.1)
     - +6.7
     - --
     - 60.3%
   * - setup margin 20 in repair
     - +38.3
     - +6.8
     - 223 (the rebuilt ``out`` stage)
     - 61.0%
   * - margin 40, logic kept (final)
     - +49.5 (sign-off +53.4)
     - +5.9 (sign-off +5.8)
     - 70
     - 60.4%

A margin of 20 let repair rebuild the output logic and pushed the ``out``
stage outside the 150 ps band, so the final run keeps the synthesized logic and
repairs with a margin of 40 ps.

The whole sign-off run (``signoff run signoff/tsc_tile.toml``, 16 minutes)
passed placement, grid, structure, size, design, parasitics, electrical,
corners, slack, equiv, lvs, clocks, exceptions, constrained, sdc, routing,
crossings, rtl, drc, power and ir::

    PASS  slack        30 of 30 items passed
    PASS  clocks       10 of 10 items passed
    PASS  drc          3 of 3 items passed
    PASS  ir           2 of 2 items passed
    figures: setup_slack_ns=0.0534 hold_slack_ns=0.0058 power_mw=12.97 ir_drop_pct=0.13

Clock latency is 142.5 ps with 5.3 ps of skew and 25.2 ps of slew at TT.
``bench``, ``gatesim``, ``coverage`` and ``mutants`` fail on three testbench
runs whose schedules cannot be met (signoff/pending), and ``record`` waits for
runs/signoff.csv. The ``rtl`` check rests 148 of 6517 compare points in the
half-band on random cycles. The own stage-slack check read 227.5 ps because it
read the constraints before it knew that the clock tree was built; with the
tree taken into account it reads 70.1 ps (stages 49.5 to 119.6 ps). That fix to
the check is not made yet.

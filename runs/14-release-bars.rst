Sign-off under the release bars
===============================

Run 14 takes both levels through the sign-off command's release bars, with the frozen outline now in
the locked limits (die area at most 3,860 um2 for the tile and 84,000 um2 for the top, and the top's
aspect between 1.99 and 2.01). Under the release bars nothing may stand in ``signoff/pending``, and the
mutants count the design's own testbench alone, which is the only one the project has. The cell limits'
row left ``signoff/pending`` with the lock, which states them as ceilings on synthesis.

How it ran
----------

- A probe first ran ``signoff run --release`` at both levels on the build of run 12, whose layouts
  are run 13's and run 14's byte for byte. The tile passed. The top passed every check but
  ``record``, because ``die_aspect`` is a new recorded figure::

    FAIL  record       17 of 18 items passed, 0 s
            fail listed: 1 figures are not in runs/signoff.csv (--record writes them): die_aspect
    SIGNOFF FAIL tsc_top (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults

- ``make release`` from a fresh clone at commit ``c62317a`` emptied the build folder and rebuilt both
  levels, and every gate-level test and layout check passed. It had been started with ``--release
  --record`` to write the new figure in the same run, which the command refuses at both levels::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

  The hand-off was collected. Its timing check and the latency check failed for want of the sign-off
  reports, and ran again once the sign-off had run.
- On that build the tile's ``signoff run --release`` ran beside the top's ``signoff run --record``.
  The tile passed. The top's run read the tile's sign-off folder while the tile's run had emptied it,
  so it found no tile run for its ``levels`` check and no tile power, and wrote a power of 105.6 mW
  instead of 313.6 mW::

    FAIL  levels       0 of 1 items passed, 0 s
            fail tsc_tile: no run of its own has judged this GDS; see 'signoff help levels'

  That record was thrown away. The top's ``--record`` ran again alone at eight jobs, after the tile's
  run had ended, and wrote ``die_aspect`` with every other figure as before (about 40 minutes)::

    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS tsc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
 A level's sign-off must not run beside the level above it, as
  ``make signoff`` and ``make release`` already order them.
- The top's release run on run 14's build was not made, to leave time for the release run at the
  release commit (run 15), which runs both levels under the release bars from a fresh clone. The probe
  above had already passed every release check of the top on the same layout except the record.
- ``make release`` now passes ``--release`` alone (commit ``dba9192``).

Results
-------

The tile under the release bars::

    SIGNOFF PASS tsc_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Its figures, the top's recorded figures and every own check (gate-level scan and reset tests, flat
timing, stage slack, fanout, floorplan, pass-through) equal run 13's, except where the table below says. Both routed DEFs equal run 13's
byte for byte (sha256 ``e5de05e9...`` and ``dc284325...``). The new figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (run 13)
     - Run 14
   * - top ``die_aspect`` (recorded)
     - not recorded
     - 2.000 (goal 1.99 to 2.01)
   * - tile ``die_area_um2``, top ``die_area_um2`` (now goals)
     - 3,859.4, 83,993
     - 3,859.4 (at most 3,860), 83,993 (at most 84,000)
   * - stage slack band of the tile (own check)
     - 52.6 to 121.2 ps, on the layout tool's extraction
     - 56.4 to 121.3 ps, on the hand-off SPEF
   * - hand-off timing against the sign-off (own check, new)
     -
     - within 0.26 ps, 8 sessions
   * - ``make ci`` in a fresh clone
     - 2,558 s, steps one after another (``16e04d9``)
     - 1,293 s, steps side by side (``31be84a``)

The two surviving mutants of the top stay as before (``tsc_loop.v:49``, the correlator's clock gate
enable, and ``tsc_loop_scheduler.v:145``, the coefficient window). Neither shows at a port of the top,
so no test at the ports can catch them, and the formal proofs stand as they were.

CI time
-------

``make ci`` runs its steps side by side as far as their inputs allow, five at a time. The testbench
and the mutants start once the tile and the top's grid stand, beside the rest of the flow, and the
router takes eight threads. The first run at ``6bf802a`` (1,366 s) failed one step: two steps signed the
tile's finish stage at once, and one lost the file. Stage signatures are now renamed into place
(``31be84a``). Its run in a fresh clone with an empty home folder, beside run 14's sign-off, took
1,293 s, with every step passing:

.. list-table::
   :header-rows: 1

   * - Step
     - Seconds
     - Step
     - Seconds
   * - supplies (tile, top grid)
     - 32
     - flow (both levels)
     - 1,183
   * - model, filters, unit-tile
     - 3, 0, 1
     - fault-tests
     - 46
   * - formal
     - 216
     - bench (testbench and mutants, both levels)
     - 847
   * - equiv, tile and top
     - 16, 11
     - early sign-off, tile and top
     - 44, 76
   * - floorplan, vt, results (tile, top)
     - 1, 5; 1, 8; 0, 1
     - gate-level scan, reset, faults
     - 2, 7; 1, 3; 20
   * - flat timing, stage slack, pass-through
     - 42, 22, 4
     - fanout, final floorplan (tile, top)
     - 2, 6; 6, 33
   * - latency
     - 1
     - total
     - 1,293

The flow is the longest path (supplies, flow, then the top's early sign-off), and the testbench runs
beside it. Every step that the README's CI list names still runs.

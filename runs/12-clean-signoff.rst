One sign-off run from a clean checkout
======================================

Run 12 is the form that the specification calls signed off: one ``make signoff`` from a fresh
clone at commit ``17184ac``, beside the locked limits, with an empty build folder. It builds both
levels to GDS and views, runs the gate-level tests and the layout checks, then the whole sign-off
of the tile and of the top, and last the latency check. Commit ``e340269`` before it adds the
top's timing views and the shift-mode views of both levels, ``make handoff``, the fanout and
latency checks in ``make ci`` and ``make signoff``, and the flat timing check in the shift mode;
commit ``17184ac`` adds the formal checks of the top's two surviving mutants (``tests/formal``).

Run 11 was an earlier ``make signoff`` of the same flow changes, at a commit that is not in this
history and on a machine whose build folder was not kept. Its figures equalled run 10's; run 12
repeats it at a commit that is, and replaces it as the record.

How it ran
----------

- ``make signoff`` at four jobs (``THREADS = 4``, the router at eight, sign-off ``-j 4``):
  synthesis to GDS and views of both levels took about 10 minutes, the gate-level tests and
  layout checks a few more, the tile's whole sign-off 1,254 s and the top's 3,953 s (its deck, the last check, ended at 3,950 s). It ended
  with exit status 0 after 6,049 s.
- ``make ci`` ran beside it in a second fresh clone of ``17184ac`` with an empty home folder
  (``.ci/run`` under ``env -i``): 30 steps passed, 0 failed, 2,228 s.
- Both clones built the routed DEFs byte for byte alike (sha256 ``e5de05e9...`` for the tile's
  ``finish.def``, ``dc284325...`` for the top's ``eco.def``), and every figure below equals run
  10's.
- ``make handoff`` on run 12's build collected 27 files of both levels with their checksums. In
  each level's Liberty for SS, TT and FF, the clock-to-output tables differ by corner (tile, the
  largest value: 518, 358 and 268 ps), so no fast view took the slow corner's delays.

Results
-------

Own checks, from the ``make signoff`` log::

    CHECK scan_tsc_tile PASS 4/4 chains shift, longest 542 flops
    CHECK scan_tsc_top PASS 9/9 chains shift, longest 4928 flops on clk, 98 on pclk
    CHECK reset_tsc_tile PASS 0 unknown samples of out_data over 400 cycles after the clearing, 0 wrong
    CHECK reset_tsc_top PASS 0 unknown samples over 600 clk cycles after reset, 0 wrong, 0 of 4 reads wrong
    CHECK gate_faults PASS 5/5 bad inputs fail
    CHECK flat_setup_ss PASS 40.3ps SS setup WNS 40.3 ps, TNS 0.0 ps, 16 tiles flat (mode func)
    CHECK flat_hold_ff PASS 6.3ps FF hold WNS 6.3 ps, TNS 0.0 ps, 16 tiles flat (mode func)
    CHECK flat_setup_ss PASS 360.5ps SS setup WNS 360.5 ps, TNS 0.0 ps, 16 tiles flat (mode shift)
    CHECK flat_hold_ff PASS 6.3ps FF hold WNS 6.3 ps, TNS 0.0 ps, 16 tiles flat (mode shift)
    CHECK stage_slack PASS 68.6ps worst slacks 52.6 to 121.2 ps (SPEF tsc_tile.spef, propagated clocks)
    CHECK pass_through PASS 257/257 every bit passes 3 registers, buffers and inverters, ...
    CHECK fanout PASS 8 loads at most on u_coef.coef_active_c2[15]$_DFFE_PP_; 0 of 166 registers (coef_shadow*, coef_active*) over 24, routed
    CHECK fanout PASS 5 loads at most on coef_bus_data[29]$_SDFF_PP0_; 0 of 737 registers (in_reg*, dist_a*, dist_b*, dist_c*, coef_bus*) over 24, routed
    CHECK floorplan PASS 61.2% tsc_tile at final: every part passed
    CHECK floorplan PASS 61.1% tsc_top at final: every part passed
    CHECK latency PASS 16 cycles, as specified and within 20 (1 figure line)

Sign-off verdicts::

    SIGNOFF PASS tsc_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS tsc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The top's figures line::

    figures: bench_latency_cycles=16 bench_skew_update_cycles=256 bench_vectors_per_cycle=1 synth_cells=16704
    die_area_um2=83993 core_area_um2=83993 cell_area_um2=4362.5 wire_length_um=7.2354e+05 power_mw=313.59
    period_ns=0.7407 setup_slack_ns=0.043238 hold_slack_ns=0.00677 timed_endpoints=29188 exceptions=18
    excepted_endpoints=1406 max_delays_ns=12.222

Notes the runs printed, and what they leave out:

- The top's mutants: 29 of 30 and 19 of 20 caught, with the same two survivors as in run 10. The formal checks in ``tests/formal`` (run by ``make ci``, not by
  the sign-off command) prove the correlator gate mutant (``tsc_loop.v:49``) equivalent at the
  loop's ports and show that the coefficient window mutant (``tsc_loop_scheduler.v:145``) changes
  the coefficient bus only between tile loads.
- The RTL check is not a full proof at either level: 146 of 6,517 compare points of the tile
  and 34 of 19,481 of the top rest on 20,000 random cycles. The equivalence step of ``make ci``
  proves each level's final netlist equal to its RTL.
- The deck ran on 36 of the tile's 50 windows and on 173 of the top's 861. Runs of the deck
  alone on the same GDS, ``signoff run ... --only drc --seed N`` with its own ``--out``, drew
  other windows and also passed: seeds 2, 3 and 4 at the tile (``-j 2``; 462, 543 and 713 s) and
  seeds 2 and 3 at the top (seed 2 at ``-j 2`` in 4,478 s beside the top's whole run, seed 3 at
  ``-j 8`` in 1,347 s). Each draw took 173 windows at the top and 36 at the tile. The command
  does not report which windows a draw takes, so the share of the die covered by all draws
  together is not known.
- Power and IR drop of the top are estimates, because the SRAMs have a typical model only and
  count at 3 mW each. The tiles count at the 13.0 mW of their own run.
- ``lvs`` traces the GDS's metal and vias to the cells' pins. The kit has no LVS deck, so no
  device was extracted.

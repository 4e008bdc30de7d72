Release 1.2
===========

Run 23 is ``make release SIGNOFF_FULL_JOBS=6`` from a fresh clone at commit ``d5401b2``, the release 1.2
commit, started with an empty home folder. It emptied the build folder, rebuilt the tile and the top, ran the
gate-level tests and the layout checks, then the sign-off of each level under the release bars, the latency
check, and the hand-off with its timing check. It ended after 4,389 s with make's exit status 0, the first
1,072 s beside a CI run in another fresh clone at the same commit (32 of 32 steps passed).

Results
-------

.. code-block:: text

    CHECK scan_tsc_top PASS 9/9 chains shift, longest 4933 flops on clk, 98 on pclk
    CHECK reset_tsc_top PASS 0 unknown samples over 600 clk cycles after reset, 0 wrong, 0 of 4 reads wrong
    CHECK flat_setup_ss PASS 35.8ps SS setup WNS 35.8 ps, TNS 0.0 ps, 16 tiles flat (mode func)
    CHECK flat_hold_ff PASS 3.0ps FF hold WNS 3.0 ps, TNS 0.0 ps, 16 tiles flat (mode func)
    CHECK floorplan PASS 60.8% tsc_top at final: every part passed
    CHECK hold_cells PASS hold_cells.scan_link 48 within 300, hold_cells.total 2251 within 3000
    SIGNOFF PASS tsc_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS tsc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    PASS  goals        11 of 11 items passed
    PASS  record       19 of 19 items passed
    CHECK latency PASS 16 cycles, as specified and within 20 (1 figure line)
    CHECK handoff_timing PASS 0.076 ps at most between the hand-off and the sign-off over 8 sessions, within 1.0 ps

Every own check passed, as in run 22: scan shift through every chain in the new order, four-state reset,
the gate-level fault cases, flat timing, stage slack, fanout, floorplan and scan, pass-through, hold cells
and latency. The record check compared the top's figures with run 22's. The routed DEFs equal run 22's and
the CI run's byte for byte: the tile's ``e5de05e9...`` (release 1.0's) and the top's ``5880f75c...``. The
hand-off's checksums are in ``23-handoff.sha256``. The tile's GDS and SPEF differ from release 1.0's only in
the date stamped into them, and its constraints name the register that its sign-off took as reference.

.. code-block:: text

    level    mode   corner check    hand-off   sign-off    diff
    tsc_tile func   FF     hold        6.404      6.406  -0.002
    tsc_tile func   SS     setup      56.294     56.370  -0.076
    tsc_tile shift  FF     hold        6.404      6.406  -0.002
    tsc_tile shift  SS     setup    9315.595   9315.671  -0.076
    tsc_top  func   FF     hold        7.097      7.094  +0.003
    tsc_top  func   SS     setup      37.794     37.800  -0.006
    tsc_top  shift  FF     hold        7.097      7.094  +0.003
    tsc_top  shift  SS     setup     194.500    194.435  +0.065

The tile's sign-off took 1,194 s at six jobs and the top's 2,538 s, most of it in the deck.

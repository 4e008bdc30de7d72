Testbench against the surviving mutants
=======================================

Run: ``signoff run signoff/tsc_top.toml --only bench,coverage,mutants -j 4`` on the
testbench of commit ``8a18c55`` and the frozen RTL. The sign-off command draws the mutants
from the RTL as it reads it; the draw did not move between the two runs below.

Before
------

On the testbench before ``8a18c55`` three mutants of the draw survived (27 of 30 and 19 of
20 caught):

- ``rtl/tile/tsc_tile_booth_rows.v:41``, ``~high`` stuck at 0 in the +2 digit select of
  one Booth row (``g_lane[4]`` product 2, ``g_lane[2]`` product 1). The loop's coefficients
  in the testbench's runs never held a +2 digit in those rows, so the fault never reached
  an output.
- ``rtl/top/tsc_loop.v:49``, ``correlator_enable`` stuck at 1 (the correlator's clock gate
  always open).
- ``rtl/top/tsc_loop_scheduler.v:145``, ``coef_window`` stuck at 1.

Change
------

The override run now ends with a coefficient-variety phase: random full-scale input with
STEP = 7 moves every skew by thousands each update period, and skew writes aimed between
the sampling edge and the next update add each radix-4 Booth digit case (+2 and -2 in
every digit of c1, c2 and c3 of every lane) that the loop has not reached. The testbench
counts the cases from the coefficient sets it predicts and fails unless all 1216 that the
coefficient ranges allow are reached (76 a lane; 8 of the 84 a lane cannot occur, as the
comment at ``BOOTH_CASES`` says). The run then spoils a bank with an input gap, turns
LOOP_EN off for four periods and reads the CORR registers while the correlator is held.

The first form of the search loops, fully unrolled by Verilator, took over 31 GB and had
not finished after half an hour; with the loops kept rolled (``unroll_disable``) the
Verilator front end takes 27 s and 0.6 GB, as before the change.

After
-----

Summary lines of the run::

    PASS  coverage     3 of 3 items passed, 385 s
    PASS  mutants      2 of 2 items passed, 1061 s
            note: survivor 15 (all): rtl/top/tsc_loop.v:49: u_loop.correlator_enable stuck at 1
            note: survivor 106 (control): rtl/top/tsc_loop_scheduler.v:145: '(phase >= 8'd65) && (phase <= WINDOW_END)' stuck at 1, in the logic of u_loop.u_scheduler.coef_window
    figures: bench_latency_cycles=16 bench_skew_update_cycles=256 bench_vectors_per_cycle=1

29 of 30 mutants are caught (96.7%) and 19 of 20 control mutants (95%); coverage is 99.06%
of lines and 98.70% of branches. The bench check of that run also passed every run; its
one failing item was the pending row for it, which was then removed.

The two survivors
-----------------

Both are open. The sign-off command's proof did not decide either within its time, and no
proof of our own has been run. The reasoning below says why the testbench has not caught
them; it is not a proof, and a better test is still owed if one exists.

- ``correlator_enable`` stuck at 1 keeps the correlator's clock running. Every register
  behind the gate but the input register ``sample`` changes only while ``read_valid`` is
  high, and ``sample`` is read only then. ``read_valid`` rises three edges after a read is
  issued, and a read is issued only while LOOP_EN, ``bank_ok`` or ``update_ok`` hold the
  gate open, so the gate is open in the edge before every word that counts. The held-
  correlator sequence in the override run reads CORR across such a stretch and sees no
  difference.
- ``coef_window`` stuck at 1 lets the skew snapshot in the coefficient unit rotate and the
  multiplier's operands reload outside the window. The sampling edge (+65) has priority over
  the rotation and reloads the snapshot before the window opens at +66; the values
  rotated or multiplied outside the window leave the multiplier pipeline (two stages) and
  the ``square`` and ``previous_cross`` registers before the first tile load at +72. Tile
  loads happen only at edges +72 to +70+2*LANES, inside the window.

Tile survivors below the rounding point
---------------------------------------

The tile's whole run on commit ``8a18c55`` (``10-rebuild-and-signoff.rst``) caught 25 of its
30 mutants, one short of the bar. All five survivors sit far below the guard bit of the output
sum S: bit 5 dropped from the sticky OR, bit 27 of the first sum word inverted, the sticky of
bits 30 to 20 held at 1, one carry-save bit of the c2 product held at 1 and one partial-product
bit of the c1 product held at 0. They change an output only when the fraction of S lies on a
rounding tie or a few units of 2^27 from one, which random input practically never gives.

Commit ``73a2f0f`` ends the override run with a phase of rounding-tie windows. With SKEW[7],
SKEW[8] and SKEW[9] at 300, 1201 and -450, lane 8 runs c1 = 1201, c2 = -1802701 and
c3 = -900750, and the fraction of S is a linear function of the lane's 11 window samples
modulo 2^53. ``tests/cases/tie_windows.py`` reduces the lattice of windows that leave the
fraction at zero and solves for windows at the tie and at the tie plus 1, 2^5, 2^19, 2^20,
2^27, 2^30, 2^31, 2^41, 2^42 and 2^51 (single sticky bits at each piece edge of the output
adder). The testbench adds random whole steps of the lattice, which change only the quotient,
and negates half the windows. In one run this gives 522 windows, 132 exact ties with an even
and 129 with an odd quotient, and the run fails with fewer than 64 of either. The c2 chosen
has Booth digits 9 and 10 set, which the c1 and c2 survivors need.

On the mutated build of the sign-off command (its inputs copied out of the run), all five are
caught by the override run, from four random start states; the unmutated build passes every
run, and the eleven runs take about 14 s in Verilator together. Only lane 8 sees the ties,
which serves faults in the shared tile module but not a fault that only one other instance
would carry. The tables hold only for this skew set and the specified filters; a change to
either fails the set check or the tie count, and the generator must be run again.

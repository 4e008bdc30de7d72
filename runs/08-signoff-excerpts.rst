Sign-off excerpts, run 9
========================

Summary lines of the sign-off command's runs on the run-9 layouts. The tile's whole run
(``signoff run signoff/tsc_tile.toml -j 3 --record``), in the order the checks ended::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   macros       the layout holds no macro
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 10 s
    PASS  size         2 of 2 items passed, 22 s
    PASS  structure    6 of 6 items passed, 23 s
    PASS  grid         7 of 7 items passed, 39 s
    PASS  design       14 of 14 items passed, 40 s
    PASS  lvs          7 of 7 items passed, 62 s
    ERROR mutants      0 of 1 items passed, 133 s
    PASS  routing      6 of 6 items passed, 618 s
    ERROR gatesim      0 of 2 items passed, 681 s
    ERROR power        0 of 1 items passed, 874 s
    ERROR ir           0 of 1 items passed, 874 s
    PASS  equiv        5 of 5 items passed, 875 s
    PASS  parasitics   3 of 3 items passed, 888 s
    PASS  electrical   19 of 19 items passed, 888 s
    PASS  slack        30 of 30 items passed, 889 s
    PASS  corners      11 of 11 items passed, 889 s
    PASS  rtl          6 of 6 items passed, 1005 s
    PASS  crossings    2 of 2 items passed, 1066 s
    PASS  coverage     3 of 3 items passed, 1134 s
    PASS  exceptions   3 of 3 items passed, 1189 s
    PASS  clocks       10 of 10 items passed, 1189 s
    PASS  constrained  19 of 19 items passed, 1189 s
    PASS  sdc          20 of 20 items passed, 1190 s
    PASS  drc          3 of 3 items passed, 1494 s

The top before the ECO stage (all but the testbench group and the deck)::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 34 s
    PASS  size         2 of 2 items passed, 34 s
    PASS  structure    7 of 7 items passed, 39 s
    PASS  design       14 of 14 items passed, 54 s
    PASS  crossings    9 of 9 items passed, 62 s
    PASS  grid         7 of 7 items passed, 62 s
    PASS  equiv        6 of 6 items passed, 176 s
    ERROR power        0 of 1 items passed, 256 s
    ERROR ir           0 of 1 items passed, 256 s
    PASS  lvs          7 of 7 items passed, 289 s
    PASS  macros       11 of 11 items passed, 291 s
    OPEN  electrical   13 of 19 items passed, 296 s
    PASS  parasitics   3 of 3 items passed, 297 s
    PASS  slack        36 of 36 items passed, 298 s
    PASS  corners      11 of 11 items passed, 298 s
    PASS  rtl          7 of 7 items passed, 329 s
    PASS  routing      6 of 6 items passed, 342 s
    PASS  clocks       16 of 16 items passed, 518 s
    PASS  constrained  19 of 19 items passed, 518 s
    PASS  exceptions   3 of 3 items passed, 518 s
    PASS  sdc          21 of 21 items passed, 518 s
    N/A   faults       no [[fault]] is listed for this run
    SIGNOFF FAIL tsc_top (not signed off): 19 passed; failed: power, ir, goals; open: electrical; not applicab
    error run: the bench does not build: %Error: Verilator threw signal 9.
    error run: the bench does not build: %Error: Verilator threw signal 9.

The top after the ECO stage, electrical only::

    ERROR power        0 of 1 items passed, 193 s
    ERROR ir           0 of 1 items passed, 193 s
    FAIL  electrical   19 of 20 items passed, 356 s
    fail pending/*: nothing fails under the pending row tsc_top:electrical: remove the row
    SIGNOFF FAIL tsc_top (not signed off): 0 passed; failed: power, ir, electrical; not run: lock, design, bench, coverage, mutants, gatesim

All real items of the electrical check pass after the ECO stage; the failing item only says that the pending
row for it can go. The top's deck, on the layout after the ECO stage::

    FAIL  drc          3 of 4 items passed, 6857 s
            fail pending/*: nothing fails under the pending row tsc_top:drc: remove the row
            note: the deck ran on 173 of the die's 861 windows; --seed draws others
            note: 169413 markers lie in 13 rules that stock blocks break too, and are not judged

The tile's whole run had not finished its testbench check when these excerpts were taken. The errors of
mutants, gate-level simulation, power and IR are the Verilator builds killed for memory (signal 9), while two
gate-level builds of about 32 GB each ran at once.

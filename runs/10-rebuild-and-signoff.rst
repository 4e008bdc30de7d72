Rebuild and whole sign-off on a clean machine
=============================================

The flow of run 9 was rebuilt from an empty build folder at commit ``5def5a2`` with the
Makefile's thread counts (four in synthesis and placement, eight in routing), and again by CI
in a fresh clone at four threads in every stage. Both gave run 9's figures to the last digit:
the tile's finish report 52.6 ps setup and 12.7 ps hold, the top's ECO report 40.3 ps and
13.4 ps, and the flat check across both levels SS setup +40.3 ps and FF hold +6.3 ps. The
layouts signed off below are therefore run 9's.

Whole runs
----------

Tile, ``signoff run signoff/tsc_tile.toml -j 3 --record`` on the testbench of ``8a18c55``::

    signoff 1.6d: tsc_tile (block, asap7); logs in /var/cache/tsc-build/signoff/tsc_tile
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   macros       the layout holds no macro
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 13 s
    PASS  size         2 of 2 items passed, 30 s
    PASS  structure    6 of 6 items passed, 31 s
    PASS  design       14 of 14 items passed, 35 s
    PASS  grid         7 of 7 items passed, 43 s
    PASS  equiv        5 of 5 items passed, 55 s
    PASS  lvs          7 of 7 items passed, 72 s
    PASS  parasitics   3 of 3 items passed, 392 s
    PASS  electrical   19 of 19 items passed, 392 s
    PASS  slack        30 of 30 items passed, 392 s
    PASS  corners      11 of 11 items passed, 392 s
    PASS  clocks       10 of 10 items passed, 596 s
    PASS  exceptions   3 of 3 items passed, 596 s
    PASS  constrained  19 of 19 items passed, 596 s
    PASS  sdc          20 of 20 items passed, 596 s
    PASS  rtl          6 of 6 items passed, 601 s
    PASS  crossings    2 of 2 items passed, 604 s
    PASS  routing      6 of 6 items passed, 797 s
    PASS  coverage     3 of 3 items passed, 1612 s
    PASS  power        3 of 3 items passed, 1635 s
    PASS  bench        13 of 13 items passed, 1656 s
    PASS  ir           2 of 2 items passed, 1720 s
    PASS  drc          3 of 3 items passed, 1977 s
    PASS  gatesim      22 of 22 items passed, 1986 s
    FAIL  mutants      1 of 2 items passed, 2106 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent); see /var/cache/tsc-build/signoff/tsc_tile/mutants/mutants.csv
            note: survivor 2 (all): rtl/tile/tsc_tile_output.v:49: u_output.part_mul3[5] stuck at 0 in '|part_mul3[MUL3_BITS-1:0]', in the logic of u_o...
            note: survivor 9 (all): rtl/tile/tsc_tile_output.v:45: u_output.mul3_sum[7] inverted (Yosys's $dff, pin Q, bit 7 of 53)
            note: survivor 20 (all): rtl/tile/tsc_tile_output.v:65: '|part_sum1[SUM1_BITS-1:0]' stuck at 1, in the logic of u_output.sum1_sticky
            note: survivor 22 (all): rtl/tile/tsc_tile_csa.v:13: bit 9 of 'a[WIDTH-2:0] & c[WIDTH-2:0]' stuck at 1 in 'wire [WIDTH-2:0] majority = (a[W...
            note: survivor 23 (all): rtl/tile/tsc_tile_product_sum.v:198: u_product_sum.g_mul1[5].g_bit[26].g_reg.mul1_row stuck at 0
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL tsc_tile (not signed off): 25 passed; failed: mutants; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

Every check but mutants passes. The five surviving mutants all sit in low-order bits of the
output sum (the sticky OR of the round-half-even, one bit of the sum word, one carry-save bit
of the c2 product and one partial-product bit of the c1 product), far below the guard bit, so
they change an output only at or within a few units of a rounding tie. Random stimulus does not
land there. The record wrote the tile's figures to ``runs/signoff.csv``.

An earlier whole run of the tile with one job lost its mutant build to memory. The override
run's Booth-case search was then unrolled by Verilator, which took over 31 GB for the bench
build; with the loops kept rolled the build is small again (``09-testbench-mutants.rst``).

Top, ``signoff run signoff/tsc_top.toml -j 3 --record`` on the layout after the ECO stage,
run beside the tile's run::

    signoff 1.6d: tsc_top (block, asap7); logs in /var/cache/tsc-build/signoff/tsc_top
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 41 s
    PASS  size         2 of 2 items passed, 42 s
    PASS  structure    7 of 7 items passed, 44 s
    PASS  design       14 of 14 items passed, 56 s
    PASS  equiv        6 of 6 items passed, 69 s
    PASS  grid         7 of 7 items passed, 158 s
    PASS  crossings    9 of 9 items passed, 348 s
    PASS  lvs          7 of 7 items passed, 412 s
    PASS  macros       11 of 11 items passed, 1130 s
    PASS  parasitics   3 of 3 items passed, 1177 s
    PASS  electrical   19 of 19 items passed, 1177 s
    PASS  slack        36 of 36 items passed, 1177 s
    PASS  corners      11 of 11 items passed, 1177 s
    PASS  power        4 of 4 items passed, 1532 s
    PASS  rtl          7 of 7 items passed, 1549 s
    PASS  routing      6 of 6 items passed, 1559 s
    PASS  bench        15 of 15 items passed, 1561 s
    PASS  ir           2 of 2 items passed, 1704 s
    PASS  coverage     3 of 3 items passed, 1761 s
    PASS  clocks       16 of 16 items passed, 2010 s
    PASS  constrained  19 of 19 items passed, 2010 s
    PASS  exceptions   3 of 3 items passed, 2010 s
    PASS  sdc          21 of 21 items passed, 2011 s
    PASS  gatesim      22 of 22 items passed, 2248 s
    PASS  mutants      2 of 2 items passed, 4582 s
    PASS  drc          3 of 3 items passed, 5316 s
            note: the deck ran on 173 of the die's 861 windows; --seed draws others
    OPEN  levels       0 of 1 items passed, 0 s
            fail tsc_tile: no run of its own has judged this GDS; see 'signoff help levels' [open: the tile's own whole sign-off is not PASS (testbench...
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN tsc_top (not signed off): 28 passed; open: levels; not applicable: frozen, antenna, rebuilt, faults, record

Every check of the top but ``levels`` passes, and ``levels`` stays open because no whole run of the tile has
passed on this GDS yet; its pending row says so.

Second tile run and the top's open item
---------------------------------------

With the rounding-tie phase of commit ``73a2f0f`` in the testbench
(``09-testbench-mutants.rst``) the tile's whole run passes, and the tile is signed off::

    signoff 1.6d: tsc_tile (block, asap7); logs in /var/cache/tsc-build/signoff/tsc_tile
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    N/A   macros       the layout holds no macro
    PASS  size         2 of 2 items passed, 26 s
    PASS  structure    6 of 6 items passed, 28 s
    PASS  design       14 of 14 items passed, 32 s
    PASS  equiv        5 of 5 items passed, 58 s
    PASS  lvs          7 of 7 items passed, 64 s
    PASS  routing      6 of 6 items passed, 103 s
    PASS  crossings    2 of 2 items passed, 824 s
    PASS  parasitics   3 of 3 items passed, 834 s
    PASS  electrical   19 of 19 items passed, 834 s
    PASS  slack        30 of 30 items passed, 834 s
    PASS  corners      11 of 11 items passed, 834 s
    PASS  rtl          6 of 6 items passed, 904 s
    PASS  placement    4 of 4 items passed, 958 s
    PASS  grid         7 of 7 items passed, 962 s
    PASS  coverage     3 of 3 items passed, 1129 s
    PASS  power        3 of 3 items passed, 1132 s
    PASS  exceptions   3 of 3 items passed, 1170 s
    PASS  clocks       10 of 10 items passed, 1171 s
    PASS  constrained  19 of 19 items passed, 1171 s
    PASS  sdc          20 of 20 items passed, 1171 s
    PASS  bench        13 of 13 items passed, 1212 s
    PASS  ir           2 of 2 items passed, 1242 s
    PASS  gatesim      22 of 22 items passed, 1422 s
    PASS  drc          3 of 3 items passed, 1443 s
    PASS  mutants      2 of 2 items passed, 1462 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS tsc_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

The mutant check catches 30 of 30 (one more proved equivalent) and 18 of 18 control
mutants; the draw gave only 18 control mutants that are not equivalent. The top's testbench
group on the same testbench (``--only bench,coverage,mutants,gatesim``) passes with the same
two survivors as before (29 of 30, 19 of 20), and its ``levels`` check, run alone after the
tile's pass, passes::

    PASS  levels       1 of 1 items passed, 11 s

Top, second whole run
---------------------

The top's second whole run, started after the tile's pass on the same layout and testbench, ends
SIGNOFF PASS, so both levels are signed off (``signoff run signoff/tsc_top.toml -j 6 --record``)::

    signoff 1.6d: tsc_top (block, asap7); logs in /var/cache/tsc-build/signoff/tsc_top
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 31 s
    PASS  size         2 of 2 items passed, 40 s
    PASS  structure    7 of 7 items passed, 41 s
    PASS  design       14 of 14 items passed, 53 s
    PASS  equiv        6 of 6 items passed, 114 s
    PASS  crossings    9 of 9 items passed, 119 s
    PASS  grid         7 of 7 items passed, 134 s
    PASS  parasitics   3 of 3 items passed, 243 s
    PASS  electrical   19 of 19 items passed, 244 s
    PASS  slack        36 of 36 items passed, 246 s
    PASS  corners      11 of 11 items passed, 255 s
    PASS  lvs          7 of 7 items passed, 384 s
    PASS  routing      6 of 6 items passed, 436 s
    PASS  clocks       16 of 16 items passed, 642 s
    PASS  constrained  19 of 19 items passed, 642 s
    PASS  exceptions   3 of 3 items passed, 642 s
    PASS  sdc          21 of 21 items passed, 643 s
    PASS  macros       11 of 11 items passed, 863 s
    PASS  rtl          7 of 7 items passed, 937 s
    PASS  bench        15 of 15 items passed, 967 s
    PASS  coverage     3 of 3 items passed, 977 s
    PASS  power        4 of 4 items passed, 1001 s
    PASS  ir           2 of 2 items passed, 1098 s
    PASS  gatesim      22 of 22 items passed, 1179 s
    PASS  mutants      2 of 2 items passed, 2185 s
    PASS  drc          3 of 3 items passed, 2463 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS tsc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile
     - Top
   * - Setup slack, SS (func)
     - +56.4 ps
     - +43.2 ps
   * - Hold slack, FF (func)
     - +6.4 ps
     - +6.8 ps
   * - Power on the workload run (TT)
     - 13.0 mW
     - 105.6 mW in the first run, where the tiles counted only as their Liberty gives; 313.6 mW in
       the second, with each tile at the 13.0 mW of its own run (estimates, SRAMs at 3 mW each)
   * - Static IR drop
     - 0.13% VDD and VSS
     - 1.30% VDD, 2.17% VSS (first run), 1.31% and 2.18% (second run); estimates
   * - Clock skew, latency (SS)
     - --
     - 44.4 ps, 374 ps
   * - Coverage, lines and branches
     - 100% / 100%
     - 99.06% / 98.70%
   * - Mutants, all and control
     - 30 of 30 and 18 of 18 (second run; the first caught 25 of 30)
     - 29 of 30 and 19 of 20
   * - Deck
     - 0 violations, 36 of 50 windows drawn by the sign-off command
     - 0 violations, 173 of 861 windows drawn by the sign-off command

Not checked here: the deck on the windows that the sign-off command did not draw at either level, and flat timing by the
sign-off command, which times the top through the tile's Liberty views (the project's flat
check covers that, above).

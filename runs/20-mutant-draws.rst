Mutant draws of release 1.1's testbench
=======================================

Run 20 is ``signoff run signoff/tsc_top_eco1.toml --only lock,design,mutants --seed N -j 5`` for seeds 2 and
3, before and after the testbench patch of the commit that adds this record, and once with the default
draw after it (``-j 10``). The layout is not involved. ``--only lock,design,bench`` passed 16 of 16 runs on
the correct RTL with the new patch (304 s).

.. list-table::
   :header-rows: 1

   * - Draw
     - Before
     - After
   * - seed 2, all
     - 23 of 30 (76.7%)
     - 28 of 30 (93.3%)
   * - seed 2, control
     - 18 of 20
     - 18 of 20
   * - seed 3, all
     - 22 of 30 (73.3%)
     - 26 of 30 (86.7%)
   * - seed 3, control
     - 16 of 20
     - 16 of 20
   * - default, all and control
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20

The new checks:

- ``clip`` writes a second set of 16 odd skews of up to a quarter sample and streams 2 x 512 vectors of
  11-sample windows whose output sums sit exactly on a rounding tie of their own lane, from a table that
  ``python3 model/tsc_model.py --ties=SKEWS`` prints (the patched model, which needs sympy for it; CI does
  not run it). At a tie, an error in a product
  row, the carry-save tree or a sticky bit changes the rounding for one parity. Each lane gets at least 8
  ties of each parity (39 at least in the run). Before, only lane 8 had tie windows.
- ``clipped`` reads all 16 ``CORR`` registers while the banks hold negative full scale (255 x 32768 each),
  where before only lanes 0, 7 and 15 were read.

Newly caught: seed 2 #1, #24 (lane 5 sticky bits), #7 (lane 15 carry-save bit 33), #28 (lane 12 row 4),
#30 (``CORR[13]`` bit 11 stuck at 1); seed 3 #1 (lane 1 carry bit 37), #7 (lane 2 ``sub2_d1[3]``), #11
(lane 5 shadow c2 bit 3), #30 (lane 6 row 10 bit 27).

Left: seed 3 #27 and #28 (Booth digit 11 marks 111 as negative) are equivalent, since that row becomes
2^DW - 1 and the next row gains 1 at the same weight. Seed 3 #21 (the correlator gate's test pin inverted)
holds the gate open, the fault that ``tests/formal`` proves invisible. Seed 2 #2 (the coefficient window
opens at phase 1), seed 2 #14 (``u_apb.req_wdata`` loads at every ``pclk`` edge, which shows only if a
master changes ``pwdata`` during a transfer) and seed 3 #18 (the correlator gate without ``rst | loop_en``)
are argued invisible at the ports, not proved. The control survivors were not worked on, since both draws
meet the 70% bar. The clip test grew from 22,543 to 26,416 clock cycles and clipped from 2,948 to 3,973.

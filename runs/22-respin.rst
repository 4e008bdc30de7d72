Top respin of release 1.2
=========================

Run 22 rebuilds the top from the merged source (release 1.1's function, commit ``5017ee4``) with the
tile of release 1.0 unchanged, and takes it through the whole sign-off of both levels (``make signoff``,
recorded). Its layout comes from commit ``4cae845``. The attempts before it ran on the same synthesized
netlist (16,632 cells) and the same placement, in build folders of their own, and differ from the tree
stage on. Slacks in the attempts are the layout tool's own, after the repair on the routed database
(``eco SS`` and ``eco FF`` in the stage log); the sign-off's extraction reads about 3 ps more setup at the
top. Hold cells and scan links come from ``flow/common/hold_count.py`` on each attempt's final DEF.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Attempt
     - Change against the one before
     - Hold cells (scan links)
     - Cell area (um2)
     - Setup SS / hold FF (ps)
     - Port registers at SS, mean / spread (ps)
   * - 1
     - release 1.0's flow on the merged source, tree builder's rule on the trunks (double spacing)
     - 4,346 (1,217)
     - not taken
     - +40.0 / +8.0
     - 366.0 / 24.7
   * - 2
     - trunk rule of release 1.2 (double spacing, double width on M6 and M7, leaves on the default rule)
     - 3,895 (1,223)
     - not taken
     - +40.0 / +8.0
     - 393.0 / 36.1
   * - 3
     - no hold repair in the tree stage; the first runs on the global routes
     - 3,746 (1,181)
     - 4,409.4
     - +39.4 / +6.4
     -
   * - 4
     - hold repair without the smallest delay cell (HB1)
     - 3,334 (1,040)
     - 4,408.0
     - +39.5 / +6.3
     -
   * - 5
     - SRAM clock pins one buffer earlier (each SRAM's leaf buffer removed); not kept
     - 3,484 (1,029)
     - not taken
     - +18.7 / +6.0
     -
   * - 6
     - attempt 4 with the scan order by clock leaf
     - 2,664 (47)
     - 4,338.9
     - +25.6 / +7.3
     -
   * - 7
     - hold repair with HB2 to HB4 alone (buffers barred), and the layout tool's price of area in the
       routed repair raised (``tools/README.rst``); the price was dropped
     - 2,251 (48)
     - 4,309.2
     - +34.1 / +7.2
     -
   * - 8 (run 22)
     - attempt 7 without the raised price of area
     - 2,251 (48)
     - 4,309.2
     - +35.0 / +7.2
     - 388.4 / 38.9

Attempts 1 and 2 differ only in the trunk rule. The double width made the trunks slower: their wire
capacitance rose from 886 to 1,080 fF, the mean arrival at the port registers moved 27 ps later and their
spread grew by 11 ps, because the trunk buffers are strong and their wires short. The rule is kept as the
plan asks, and the cost is listed as open. Hold cells differed by 451 between the two, with the same
netlist and tree, which shows how far the count moves with the routes alone.

Attempt 5 tried the earlier SRAM clock that the plan allows. After the tree the SRAM clock pins arrived at
368.8 to 402.2 ps at SS against 377.3 to 393.3 ps balanced, some of them later, since each parent buffer
now drove its SRAM pins directly. It saved 29 cells on the SRAM inputs and left the write data of a capture
SRAM at +18.7 ps of setup (``u_capture.g_capture_ram[1].u_sram.u_ram/wd_in[42]``). The balanced arrival gives those inputs +77.5 ps
(attempt 2), so the SRAM clock stays balanced with the registers and the specification says so.

Attempt 6 added the scan order and lost setup. The worst path ran from ``coef_bus_data[0]``, launched by
a leaf at 445 ps, to tiles 12 to 15 (+25.6 ps), and the routed repair stopped at its price of area. Its
cell area missed the goal by 9 um2. Barring the buffers from hold repair (attempt 7) gave fewer and larger
delay cells, 30 um2 less hold area and a different repair on the routes, which met both. A higher price of
area in the routed repair brought nothing and was dropped.

Before the scan order landed, it was tried on release 1.0's netlist with release 1.0's flow. The rule that
ships cut the scan-link hold cells from 1,577 to 58 there. Three other rules were tried and dropped: a
10 um window for the latest branch, which added about 1,080 setup buffers in the spine and left 1,661
router violations after the routed repair; the nearest group with a penalty for tree distance, whose
scan-link cells rose from 177 after the tree to 400 after routing; and chains that start at the group
nearest their head, which left one path at -9.9 ps after the routed repair.

Scan order
----------

The order runs in the tree stage, after the tree is built and before any repair
(``flow/top/scan_order.tcl``). It keeps each chain's flops and lengths, groups the flops of one leaf buffer,
and follows the clock tree depth first, choosing at each buffer the latest branch among those within 5 um
of the nearest. On the final top the chains cross leaves 450 times, 181 of them with the capture later
than the launch (at worst 37.0 ps, on the placement estimates after the tree). The scan links total
16,597 um against 24,170 um before the order. The first flop of chain 8 is now ``u_apb.scratch[18]``, which
``signoff/unconstrained`` names.

Before and after
----------------

Release 1.1 is run 18's ECO top (figures from run 18 and run 21). The tree figures come from
``flow/top/clock_tree.tcl`` at SS: after the tree on placement estimates, and on the final database with
the hand-off SPEF. Release 1.1's tree is release 1.0's.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - Hold cells, total
     - 4,239
     - 2,251
   * - on scan links
     - 1,592
     - 48
   * - on pass-through entry registers
     - 785
     - 802
   * - on converter input registers
     - 445
     - 480
   * - on output ports
     - 557
     - 161
   * - on SRAM inputs
     - 162
     - 82
   * - on tile inputs
     - 30
     - 25
   * - other
     - 668
     - 653
   * - Hold cell area (um2)
     - 299.5
     - 181.4
   * - Scan links within one leaf (hold cells)
     - 2,586 (12)
     - 4,419 (1)
   * - Scan links across leaves (hold cells)
     - 2,283 (1,580)
     - 450 (44)
   * - Top cell area (um2)
     - 4,406.7
     - 4,309.2
   * - Power on the workload (mW, estimate)
     - 314.0
     - 312.7
   * - of which the top's clock / registers / logic
     - 6.76 / 12.73 / 23.55
     - 6.56 / 12.73 / 22.24
   * - Setup at SS (sign-off)
     - +39.8 ps
     - +37.8 ps
   * - Hold at FF (sign-off)
     - +7.1 ps
     - +7.1 ps
   * - Port registers after the tree: mean / spread
     - 381.4 / 17.6 ps
     - 381.0 / 16.2 ps
   * - Port registers, final: mean / spread
     - 377.3 / 35.9 ps
     - 388.4 / 38.9 ps
   * - All top registers, final: mean / spread
     - 382.1 / 39.9 ps
     - 395.5 / 44.2 ps
   * - Trunk nets and their extracted wire capacitance
     - 162, 941.4 fF
     - 142, 1,056.5 fF
   * - SLVT share
     - 8.6%
     - 10.0%

Release 1.2's top has 20 fewer trunk nets because its tree is built anew on the merged netlist.

Sign-off
--------

``make signoff`` at commit ``2bbcb98`` (the flow of ``4cae845``) took 6,307 s. Both levels end SIGNOFF PASS,
the tile with 27 checks and the top with 29, the goals of ``signoff/tsc_top.toml`` included, and every own
check passes. The tile's routed DEF is release 1.0's (``e5de05e9...``), and the top's is ``5880f75c...``, the
same as in the fresh-clone CI run at ``2fe644d``::

    SIGNOFF PASS tsc_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tsc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    cell_area_um2 4309.2 (at most 4330)
    power_mw 312.74 (at most 314)
    setup_slack_func_SS_ns 0.0378 (at least 0.0348)
    hold_slack_func_FF_ns 0.007094 (at least 0.006)
    hold_slack_shift_FF_ns 0.007094 (at least 0.006)
    drop/VDD 1.1916 % (at most 2.5), 8.34 mV at clkbuf_leaf_6_u_loop__0945_ (391.446, 36.99)
    drop/VSS 2.177 % (at most 2.5), 15.2 mV at u_loop.u_snapshot.g_bank1[2].u_snapshot_ram.u_ram (401.5, 98.544)
    CHECK scan_tsc_top PASS 9/9 chains shift, longest 4933 flops on clk, 98 on pclk
    CHECK reset_tsc_top PASS 0 unknown samples over 600 clk cycles after reset, 0 wrong, 0 of 4 reads wrong
    CHECK flat_setup_ss PASS 35.8ps SS setup WNS 35.8 ps, TNS 0.0 ps, 16 tiles flat (mode func)
    CHECK flat_hold_ff PASS 3.0ps FF hold WNS 3.0 ps, TNS 0.0 ps, 16 tiles flat (mode func)
    CHECK floorplan PASS 60.8% tsc_top at final: every part passed
    CHECK vt PASS 10.0% 2820 SLVT of 28069 cells in tsc_top, at most 32% allowed
    CHECK hold_cells PASS hold_cells.scan_link 48 within 300, hold_cells.total 2251 within 3000
    CHECK latency PASS 16 cycles, as specified and within 20 (1 figure line)

The worst setup path at SS runs from the input ``dac_in_data[126]`` into ``pass_entry_data[126]`` (+37.8 ps),
and the worst hold path at FF is a scan link in the loop, ``u_loop.u_lms.hold[0][24]`` to
``u_loop.u_lms.previous_q[0]/SI`` (+7.1 ps). The testbench, coverage (99.08% of lines, 98.80% of branches)
and mutants (29 of 30, 19 of 20) are release 1.1's on the merged source. The hold cells draw 0.61 mW on the
workload, against 1.07 mW in release 1.1 (the sign-off's instance power). The layout picture of the new top is
``doc/tsc_top.png`` (``make picture``).

The flat check's hold at FF fell from +6.4 to +3.0 ps. Its worst path runs from ``pass_exit_data[97]`` to the
output ``dac_out_data[97]``: in flat timing the output budget counts from a register inside a tile, whose clock
arrives later than the top's own reference, and the output paths now carry 161 hold cells against 557. The
check's bar is 0, and the sign-off's hold at FF, which times the tiles by their views, is +7.1 ps.

What was not checked
--------------------

- The hold padding on the port paths is more than the 6 ps margin needs at the end: the converter inputs
  keep at least +32.8 ps of hold slack and the pass-through entries +46.1 ps, since the first repair ran
  on the global routes (``make port-hold``). Cells that the routed database no longer needs are not taken
  out.
- The order's crossings with a later capture are judged on placement estimates; only the routed hold
  repair and the sign-off see them on routes.
- The unit tests outside CI (``make unit-tests``) were run on the merged source: the infrastructure test
  still held release 1.0's register map, where word 7 is unmapped, and failed three checks on ``OUT_CLIP``'s
  word. Its map now follows the interface specification, and 11 of 11 unit runs pass.
- The hand-off timing check first failed on the new top: the top's functional setup at SS read 36.098 ps
  from the hand-off against 37.800 ps in the sign-off (1.702 ps, over the 1 ps bound). The hand-off
  constraints' session had picked ``u_loop.u_lms.hold[11][11]`` as the register nearest the mean arrival and
  the sign-off ``u_loop.u_snapshot.write_data[186]``. The hand-off constraints now name the register of the
  sign-off's own effective constraints for each mode and corner, and the eight sessions agree within
  0.076 ps.

Hold cells of releases 1.0 and 1.1
==================================

Run 21 counts the hold cells at the top of the two signed-off releases with the project's own count,
``flow/common/hold_count.py``, before release 1.2 changes the layout. It reads a routed top DEF with the
kit's cell LEFs, the SRAM LEF and the tile abstract. A hold cell is an instance that hold repair placed
(``hold<N>``, and ``eco1_hold<N>`` in release 1.1's ECO). Each one is traced forward through buffers and
delay cells to the pin that it pads and classed by that pin. Where the chain of cells forks to pins of
different classes, the cell goes to the class of the pin behind the most cells. Scan links are traced
backward from every ``SI`` of a top scan flop to the launching pin, and a link crosses leaves when the
instances that drive the two flops' clock nets differ.

The DEFs are those of run 19 (``make release`` at ``2cf6b48``): ``build/tsc_top_eco1/route.def`` for
release 1.1 and ``build/tsc_top/eco.def`` for release 1.0. Each count took 1.6 s.

.. list-table:: Hold cells by the pin that they pad
   :header-rows: 1

   * - Padded pin
     - Release 1.0
     - Release 1.1
     - Release 1.1 area (um2)
   * - scan link (``SI`` of a scan flop)
     - 1,577
     - 1,592
     - 111.6
   * - pass-through entry register
     - 785
     - 785
     - 61.2
   * - converter input register (``in_reg``)
     - 445
     - 445
     - 35.8
   * - output port
     - 558
     - 557
     - 34.1
   * - SRAM input
     - 162
     - 162
     - 11.0
   * - tile input
     - 30
     - 30
     - 1.8
   * - other
     - 652
     - 668
     - 44.1
   * - total
     - 4,209
     - 4,239
     - 299.5

.. list-table:: Scan links of release 1.1's top
   :header-rows: 1

   * - Link
     - Links
     - Hold cells
     - Other buffers and delay cells
   * - within one leaf
     - 2,586
     - 12
     - 74
   * - crossing leaves
     - 2,283
     - 1,580
     - 139
   * - from a tile's scan output
     - 8
     - 0
     - 18
   * - from a scan input port
     - 1
     - 0
     - 5

Release 1.0's top gives the same split as the plan's table: 2,274 links across leaves with 1,709 buffers and
delay cells (1,573 of them hold cells) and 2,563 within one leaf with 70 (4). The classes of the padded pins
differ from the plan's by the fork rule. About 100 cells feed both a named pin and a gate, and the plan's
figures (560 output, 190 SRAM, 654 other and tile) come out when a named pin wins over a gate. Two of the
plan's 1,575 scan-link cells were not found under any rule that was tried.

With release 1.2's bounds the count fails on release 1.1's top, as it must::

    CHECK hold_cells FAIL hold_cells.scan_link 1592 over the bound of 300, hold_cells.total 4239 over the bound of 3000

The fault tests (``tests/checks/run_fault_tests.sh``) give it a small design with every class and twelve
cases: the good design with its sixteen figures checked exactly, a missing, truncated or sectionless DEF, an
unparsed statement, a bound exceeded, a bound on an unknown figure, a master missing from the LEFs, a gate
named like a hold cell, no hold cell and no scan flop. All 112 cases of the suite pass.

=================
Integration notes
=================

``tsc_top`` is the time-skew correction back end of a 16-way time-interleaved
RF-sampling ADC, hardened in ASAP7 as one block of 409.86 x 204.93 um. It
contains sixteen copies of the hardened tile ``tsc_tile`` (40.608 x 95.04 um,
instances ``g_lane[K].u_tile``), eleven 256x64 SRAMs (``fakeram_256x64``) and
its own logic. It runs on ``clk`` at 1.35 GHz and on the APB clock ``pclk`` at
100 MHz. The chip places it once, feeds it through bumps on its M9 straps and
connects the signal pins at its edges.

The ports and registers are specified in the interface specification, and the
floorplan, grid and budgets are derived in the floorplan note (Floorplan,
clocking and budgets). The top's figures below come from run 22, which built
the layout of release 1.2 (commit ``4cae845``) and signed it off. The release
runs of releases 1.2 and 1.3, runs 23 and 25, repeat it under the release bars
with the same layouts. The tile is release 1.0's, so its figures are still
those of run 13, whose layouts are byte for byte the same in runs 12 to 14.

Release 1.3
===========

Release 1.3 has the layouts, views and constraints of release 1.2. For the
chip:

- The stage slack report (Reports) has a row for each of the thirteen stages
  of the tile pipeline, where release 1.2's had six rows, each the worst of a
  group of stages.
- The RTL ties the scan outputs of chains without tiles low, which matters
  only below ``LANES`` = 16. The netlists of the built design are release
  1.2's.
- The specification states the skew loop's limits on its input (Use of the
  skew loop), and the interface specification several rules on capture
  readback, APB reset, wait states and stopped clocks (Resets).

Release 1.2
===========

Release 1.1 (commit ``2cf6b48``) added the register ``OUT_CLIP`` (0x01C), one
sticky flag per output lane that shows when an output sample reached the
converter's full scale (interface specification, Register map; specification,
Output full-scale flags). It was a functional ECO on the routed top of release
1.0, and its views were named ``tsc_top_eco1``. Release 1.2 merged that
function into the source and rebuilt the top from its RTL, and the ECO level
left the build. For the chip, against release 1.1:

- The pins, their order and shapes, the outline, the power grid, the bumps,
  the port budgets (minimum delays 0), the locked limits and the names of
  clocks, modes, ports and scan chains are those of releases 1.0 and 1.1. The
  top's abstract from run 22 is byte for byte release 1.0's.
- The tile is release 1.0's: its routed layout is byte for byte the same,
  and so are its abstract, netlist and Liberty.
- The top has a new layout, so its GDS, netlist, SPEF, Liberty and constraints
  are new. They are back in the hand-off's ``tsc_top/`` folder under the name
  ``tsc_top``, and the folder ``tsc_top_eco1/`` is gone.
- ``OUT_CLIP`` behaves as in release 1.1. Software reads it and writes 1 to
  clear its bits, and the APB side forwards word 7 to the core, where release
  1.0 answered it with ``pslverr = 1``.
- The top's flops of each scan chain are ordered by clock leaf after the clock
  tree is built. The chains keep their ports and tiles, the longest now has
  4,933 flops, and the hand-off lists every chain in shift order (Scan).
- The clock reaches the top's registers later than in release 1.1, because the
  trunks route on a wider rule (Insertion delay).
- The top carries 2,251 hold cells, 48 of them on scan links, against 4,239
  and 1,592 in release 1.1.

.. list-table:: Top figures of releases 1.1 and 1.2
   :header-rows: 1

   * - Figure
     - Release 1.1 (runs 18 and 21)
     - Release 1.2 (run 22)
   * - setup slack at SS (sign-off)
     - +39.8 ps
     - +37.8 ps
   * - hold slack at FF (sign-off)
     - +7.1 ps
     - +7.1 ps
   * - flat timing, setup at SS and hold at FF
     - +37.5 ps, +6.4 ps
     - +35.8 ps, +3.0 ps
   * - power at the workload, TT (estimate)
     - 314.0 mW
     - 312.7 mW
   * - static IR drop (estimate)
     - 1.31% VDD, 2.18% VSS
     - 1.19% VDD, 2.18% VSS
   * - hold cells, of which on scan links
     - 4,239, 1,592
     - 2,251, 48
   * - longest scan chain
     - 4,942 flops
     - 4,933 flops

The flat timing check times the top with the tiles' routed netlists in place
of their timing views. Its worst hold path runs from ``pass_exit_data[97]`` to
the output ``dac_out_data[97]``. With the tiles flat, the output budget counts
from a register inside a tile, whose clock arrives later than the top's
reference register, so the check asks more hold of the outputs than the top's
own constraints do.

Hand-off views
==============

``make handoff`` builds both levels from the repository where needed and
collects the hand-off under ``build/handoff/LEVEL/``, with a ``SHA256SUMS``
list of every file. ``make handoff-timing`` then times the hand-off alone and
compares it with the sign-off. ``make release`` runs both after the sign-off
from an empty build folder.

Manifest
--------

Every file below is built by ``make release`` at the release 1.3 commit
``19c643b`` (run 25 in the run records, at ``f8af0d7``, which differs only in
files that the build does not read), and ``SHA256SUMS`` in the hand-off folder holds their
checksums. A copy of that file from run 25 is kept with its run record.
Against release 1.2's hand-off (run 23), only the stage slack report and the
GDS and SPEF of both levels have new checksums. The GDS and SPEF carry the
date on which their writers ran; on the same machine they equal a rebuild of
release 1.2's source, by KLayout's layout comparison and, for the SPEF, line
for line but for its date. Views marked as estimates time paths through the
SRAMs, whose kit model is typical only.

.. list-table::
   :header-rows: 1

   * - File
     - Level
     - Corner
     - Mode
     - View
   * - ``tsc_tile.gds``, ``tsc_top.gds``
     - tile, top
     - all
     - all
     - layout (the top's holds the tiles, and its SRAMs as outline cells)
   * - ``tsc_tile.lef``, ``tsc_top.lef``
     - tile, top
     - all
     - all
     - abstract
   * - ``tsc_tile.v``, ``tsc_top.v``
     - tile, top
     - all
     - all
     - routed netlist without fill and taps (the top's with tiles and SRAMs as
       instances)
   * - ``tsc_tile.spef``, ``tsc_top.spef``
     - tile, top
     - all (one set of extraction rules)
     - all
     - parasitics of the routed level (the top's of its own nets)
   * - ``tsc_tile_{ss,tt,ff}.lib``
     - tile
     - SS, TT, FF
     - func
     - timing
   * - ``tsc_tile_shift_{ss,tt,ff}.lib``
     - tile
     - SS, TT, FF
     - shift
     - timing
   * - ``tsc_top_{ss,tt,ff}.lib``
     - top
     - SS, TT, FF
     - func
     - timing (estimate)
   * - ``tsc_top_shift_{ss,tt,ff}.lib``
     - top
     - SS, TT, FF
     - shift
     - timing (estimate)
   * - ``tsc_tile_{func,shift}_{ss,tt,ff}.sdc``
     - tile
     - SS, TT, FF
     - func, shift
     - constraints
   * - ``tsc_top_{func,shift}_{ss,tt,ff}.sdc``
     - top
     - SS, TT, FF
     - func, shift
     - constraints
   * - ``tsc_tile/stage_slack.rpt``
     - tile
     - SS
     - func
     - worst setup slack of each pipeline stage
   * - ``tsc_tile/fanout.rpt``, ``tsc_top/fanout.rpt``
     - tile, top
     - none
     - none
     - loads of the coefficient and sample-distribution registers
   * - ``tsc_top/tsc_top_scan_order.txt``
     - top
     - none
     - shift
     - every scan chain in shift order from its scan input, the tile chains by
       name and each top flop with its clock leaf
   * - ``timing.rpt``
     - tile, top
     - SS, FF
     - func, shift
     - hand-off timing against the sign-off

Constraints
-----------

The block's own constraints take the port budgets from the sign-off's helper
for the mean clock arrival, which an integrator does not have. The hand-off
constraints stand alone. For each level, mode and corner, a session on the
routed database with the hand-off SPEF reads the block's constraints, and
each budget is written out as a plain ``set_input_delay`` or
``set_output_delay`` against the register that the sign-off's timing of that
mode and corner took as lying nearest the mean clock arrival
(``-reference_pin``), read from its effective constraints. Many registers lie
within a picosecond of the mean, and a pick of its own in the hand-off's
session was 1.7 ps off on release 1.2's top. The register differs between
corners, so each corner has its own file. The files also propagate the
clocks, because the netlist holds the built trees. Each names only pins and
ports of its own level.

In a session that reads only the hand-off files and the kit's Liberty (the
netlist, its SPEF, the hand-off constraints, and at the top the tile's
functional views and the SRAM's model, as in the top's sign-off), setup at SS
and hold at FF equal the sign-off's figures within 0.076 ps (run 25), where
``make handoff-timing`` allows 1.0 ps. The tile's sessions in functional mode
gave these lines in run 25:

.. code-block:: text

    level    mode   corner check    hand-off   sign-off    diff
    tsc_tile func   FF     hold        6.404      6.406  -0.002
    tsc_tile func   SS     setup      56.294     56.370  -0.076

Timing views
------------

The kit has one set of extraction rules, so one SPEF serves every corner. The
hand-off SPEF comes from the same extraction as the sign-off's, with the
kit's via resistances. The top's functional views have no arcs on ``scan_in``,
because its functional constraints set paths from the scan inputs false. The
shift views, written from the shift constraints, have them. The SRAMs keep the
kit's own abstract, typical-only timing model and no layout, so the integrator
adds them from the kit. Timing through the SRAMs in the top's SS and FF views
rests on that typical model and is an estimate.

The views are written with the block's constraints, OCV derates included. In
a tile view written with and without the derates, the input setup and hold
values were about 14 ps larger with them, while the clock-to-output tables were
the same. A chip-level derate on the views therefore counts that margin again
on the input arcs.

Each timing view is written in a session with only its own corner loaded and
from constraints without a driving cell on the clock port, so that the fast
view carries the fast clock-to-output and no driver delay is counted twice.

Reports
-------

The stage slack report gives the worst setup slack of each of the thirteen
stages of the tile pipeline at SS on the routed tile (DEF ``e5de05e9...``).
The requirements bound the spread of these thirteen figures to a 150 ps band;
it is 100.4 ps. The coefficient registers load from the tile's ports and are
listed outside the band.

.. code-block:: text

    stage  endpoints  slack ps  worst endpoint
    win          132     121.3  win_samples[67]$_DFF_P_
    hb1          212      56.4  u_halfband.g_midpoint[0].hb1_inner[22]$_DFF_P_
    hb2          136      62.6  u_halfband.g_midpoint[2].hb2_midpoint[24]$_DFF_P_
    sub1         140      60.5  u_subfilter.sub1_g[24]$_DFF_P_
    sub2         111      58.0  u_subfilter.sub2_d2[38]$_DFF_P_
    mul1         795     156.8  u_product_sum.g_mul1[4].g_bit[29].g_reg.mul1_row$_DFF_P_
    mul2         136      67.0  u_product_sum.g_mul2[0].g_bit[49].g_reg.mul2_row$_DFF_P_
    mul3         108     140.1  u_output.mul3_sticky$_DFF_P_
    sum1          86      93.2  u_output.sum1_sticky$_DFF_P_
    sum2          64      87.2  u_output.sum2_sticky$_DFF_P_
    sum3          43     135.8  u_output.sum3_guard$_DFF_P_
    sum4          22      69.4  u_output.sum4_quotient[19]$_DFF_P_
    out           16     115.1  u_output.out_sample[4]$_DFF_P_
    loaded from the ports, outside the band:
    coef         166      61.6  u_coef.coef_shadow_c3[22]$_DFFE_PP_

The fanout reports give the loads of the tile's coefficient registers and of
the top's sample-distribution and coefficient bus registers, against a limit
of 24. The top's rows are those of run 22's final top:

.. code-block:: text

    group         registers  loads  worst register
    coef_shadow*         83      5  u_coef.coef_shadow_c1[10]$_DFFE_PP_
    coef_active*         83      8  u_coef.coef_active_c2[15]$_DFFE_PP_
    in_reg*             193      2  in_reg_data[0]$_SDFF_PP0_
    dist_a*             192      3  dist_a[10]$_DFF_P_
    dist_b*             192      5  dist_b[72]$_DFF_P_
    dist_c*              60      4  dist_c[25]$_DFF_P_
    coef_bus*           100      5  coef_bus_data[15]$_SDFF_PP0_

Pins
====

Every signal pin of the top stands on the die edge, on M7 at the north and
south edges and on M6 at the west and east edges. The converter input and
``clk`` are on the south edge, the downconverter output on the north edge, the
APB, the resets, the pass-through entry and the scan inputs on the west edge,
and the pass-through exit and the scan outputs on the east edge. The tables
below are generated from the abstracts (``make pin-tables``). Positions are
pin centres along the edge, measured from the south-west corner, so from west
to east on the north and south edges and from south to north on the west and
east edges. A bus that other pins split into stretches more than 10 um apart
has a row for each stretch.

.. include:: pins_tsc_top.rst

The supply pins are the grid's straps. The chip connects VDD and VSS at the
bumps on the M9 straps only (see Power). The abstract also lists supply shapes
on M1, M2, M5 and M8, to which the chip does not connect.

The tile is hardened once and is placed by the top. Its pins all face the
spine on the south edge, the window bits on M3 in order and the rest on M5
between the power straps. Its table matters only where the tile is reused.

.. include:: pins_tsc_tile.rst

Clocks
======

.. list-table::
   :header-rows: 1

   * - Port
     - Clock
     - Period, mode func
     - Period, mode shift
     - Uncertainty, setup and hold
   * - ``clk``
     - ``core_clk``
     - 740.7 ps
     - 10 ns
     - 22 ps, 8 ps
   * - ``pclk``
     - ``apb_clk``
     - 10 ns
     - 10 ns
     - 300 ps, 8 ps

The two clocks are asynchronous. Every crossing passes a synchronizer or
carries data held under a synchronized handshake inside the block, so no path
between them needs to be timed outside. The block was timed with 5% OCV on
cell and net delays, with the uncertainties above, and any chip jitter beyond
them comes out of the port budgets.

Insertion delay
---------------

The trees start at the clock pins. The top's tree balances its own registers,
the SRAM clock pins and the tile clock pins, allowing for the tile's own
insertion delay from its timing view. The SRAM clock pins stay balanced with
the registers, because an earlier SRAM clock, tried for release 1.2, lost setup
on the SRAM inputs. The top's clock nets above the leaf level route on a rule
of double spacing, with double width on M6 and M7, and the leaf nets on the
default rule.

``make clock-latency`` reports the latency on the routed databases with the
hand-off SPEF and propagated clocks, one session per corner. The latency of a
pin is taken midway between its early and late arrival, which takes the 5%
derate out. The top's rows come from run 22 and the tile's from run 13. The
row of tile registers adds the tile's own latency to the tile clock pins.

.. list-table:: Clock latency from the clock pin (ps)
   :header-rows: 1

   * - Level
     - Clock
     - Sinks
     - Pins
     - SS min
     - SS mean
     - SS max
     - FF min
     - FF mean
     - FF max
   * - top
     - ``clk``
     - top registers
     - 4,780
     - 376.3
     - 395.5
     - 420.5
     - 232.5
     - 248.7
     - 266.4
   * - top
     - ``clk``
     - SRAM clock pins
     - 11
     - 386.0
     - 396.1
     - 404.0
     - 239.8
     - 249.7
     - 256.0
   * - top
     - ``clk``
     - tile clock pins
     - 16
     - 244.1
     - 255.4
     - 268.1
     - 151.3
     - 160.2
     - 171.3
   * - top
     - ``clk``
     - tile registers (tile pin plus tile latency)
     - 34,672
     - 380.6
     - 394.8
     - 411.0
     - 233.5
     - 245.1
     - 259.3
   * - top
     - ``pclk``
     - top registers
     - 98
     - 339.7
     - 346.6
     - 357.7
     - 220.3
     - 227.2
     - 238.2
   * - tile
     - ``clk``
     - tile registers
     - 2,167
     - 136.5
     - 139.4
     - 142.9
     - 82.2
     - 84.9
     - 88.0

With the derate applied, the earliest and latest ``clk`` arrivals at the top's
registers are 348.1 and 449.3 ps at SS and 216.3 and 283.6 ps at FF. The mean
arrival at the top's registers is 13.4 ps later at SS than in release 1.1
(382.1 ps on release 1.1's final top in the clock tree report, run 22 record).
The wider trunk wires add capacitance, which costs more delay than their lower
resistance saves, because the trunk buffers are strong and their wires short
(floorplan note).

``make clock-tree`` reports the top's tree at SS after the tree stage, on
placement estimates, and on the final database with the hand-off SPEF. The
spread is the latest arrival less the earliest, each taken midway between early
and late.

.. list-table:: Top clock tree at SS, run 22
   :header-rows: 1

   * - Figure
     - After the tree
     - Final
   * - top registers (4,780), mean and spread
     - 387.4 ps, 51.0 ps
     - 395.5 ps, 44.2 ps
   * - port registers (965), mean and spread
     - 381.0 ps, 16.2 ps
     - 388.4 ps, 38.9 ps
   * - trunk nets (142), wire capacitance
     - 920.1 fF
     - 1,056.5 fF
   * - leaf nets (273), wire capacitance
     - 1,137.2 fF
     - 1,071.6 fF

The port budgets count from the mean arrival at the block's registers. The
port registers lie within 19.7 ps of it at SS on the final top (376.3 to
415.2 ps against 395.5 ps). To balance the chip's tree, the integrator brings
the edge to the ``clk`` pin earlier than to the chip registers that talk to the
block, by the mean latency (395.5 ps at SS and 248.7 ps at FF), and likewise to
``pclk`` (346.6 and 227.2 ps). The timing views carry these delays in their
arcs, so chip-level timing with the views needs no added latency. The tile's
view states its own insertion delay on ``clk`` as a clock tree path, which the
top's tree builder used.

Port timing
===========

The budgets below are those of the block's constraints. Each counts from the
mean arrival of the named clock at the block's registers. An input delay is
the time after that edge at which the data reaches the pin, and an output delay
is the time that the chip needs from the pin to its capturing register's edge.
With minimum delays of 0, the block's outputs may change from the reference
edge on and its inputs must hold until that edge, so the chip's side of each
path must be hold-clean by itself.

.. list-table:: Top, mode func
   :header-rows: 1

   * - Group
     - Ports
     - Clock
     - Input delay max, min (ps)
     - Output delay max, min (ps)
   * - converter input
     - ``adc_valid``, ``adc_data``
     - ``core_clk``
     - 300, 0
     -
   * - downconverter output
     - ``ddc_valid``, ``ddc_data``
     - ``core_clk``
     -
     - 330, 0
   * - pass-through entry
     - ``dac_in_valid``, ``dac_in_data``
     - ``core_clk``
     - 370, 0
     -
   * - pass-through exit
     - ``dac_out_valid``, ``dac_out_data``
     - ``core_clk``
     -
     - 370, 0
   * - APB
     - ``psel``, ``penable``, ``pwrite``, ``paddr``, ``pwdata`` in, ``prdata``,
       ``pready``, ``pslverr`` out
     - ``apb_clk``
     - 5000, 0
     - 5000, 0
   * - scan, chains 0 to 7
     - ``scan_in[7:0]``, ``scan_out[7:0]``
     - ``core_clk``
     - false path
     - false path
   * - scan, chain 8
     - ``scan_in[8]``, ``scan_out[8]``
     - ``apb_clk``
     - false path
     - false path
   * - core reset
     - ``rst_n``
     - ``core_clk``
     - 0, at most 740.7 ps to the synchronizer, no hold check
     -
   * - APB reset
     - ``presetn``
     - ``apb_clk``
     - 0, at most 10,000 ps to the synchronizer, no hold check
     -

In mode shift every data, APB and scan port has a budget of 3000 ps in and
out, minimum 0, against its own clock. The converter, pass-through and scan
ports of chains 0 to 7 count from ``core_clk``, and the APB ports and chain 8
from ``apb_clk``. The resets are constrained as in mode func. ``scan_en`` is
held at 0 in mode func and at 1 in mode shift, so no path from it is timed and
the tester must hold it steady around every active clock edge.

Because the minimum delays are 0, the block pads its own converter and
pass-through inputs and its outputs for hold. A minimum input delay of D from
the chip, or a minimum output delay of D (the chip's shortest path from the pin
less its hold time), would let some of that padding go. The table is an
estimate from ``make port-hold`` on run 22's final top. For each endpoint it
takes the hold cells on the worst hold path, and counts how many of them, the
smallest first, fit in the slack beyond the flow's 6 ps hold margin plus D. It
sums cell delays along that path and does not rerun the repair. A cell on the
worst paths of several endpoints counts for each of them, and the hold-cell
count of the final top gives 1,443 distinct cells that pad these pins (480,
802 and 161).

.. list-table:: Hold cells that a minimum delay D from the chip would free (estimate, run 22)
   :header-rows: 1

   * - Ports
     - Endpoints
     - Hold cells on worst paths
     - Worst hold slack
     - D = 0
     - D = 10 ps
     - D = 20 ps
     - D = 30 ps
   * - converter input
     - 193
     - 618
     - 32.8 ps
     - 356
     - 423
     - 459
     - 605
   * - pass-through entry
     - 257
     - 803
     - 46.1 ps
     - 377
     - 547
     - 550
     - 591
   * - converter and pass-through outputs
     - 514
     - 183
     - 14.5 ps
     - 183
     - 183
     - 183
     - 183

The column D = 0 is padding that the final database no longer needs. The first
hold repair runs on the global routes, and the cells that the routed paths turn
out not to need are not taken out. Beyond that column, a minimum input delay of
10 ps would free 237 more cells on the inputs, and one of 30 ps 463 more. The
outputs need none of their padding, so a minimum output delay gains nothing
there.

The tile's budgets are the same in both modes, against ``core_clk`` at
740.7 ps in mode func and 10 ns in mode shift. They are derived in the
floorplan note, Hops and timing budget.

.. list-table:: Tile, modes func and shift
   :header-rows: 1

   * - Ports
     - Input delay max, min (ps)
     - Output delay max, min (ps)
   * - ``win_data``, ``coef_data``, ``coef_load``, ``coef_commit``, ``scan_in``
     - 500, 30
     -
   * - ``out_data``, ``scan_out``
     -
     - 400, -10

The block's constraints drive every input of the top, clocks included, with
``BUFx2_ASAP7_75t_L`` and load every output with 3 fF. In the tile ``clk`` is
driven by ``BUFx4_ASAP7_75t_L`` and the other inputs by ``BUFx2_ASAP7_75t_L``.
The slew limit is 250 ps at the top and 160 ps in the tile. The timing views
are written without the driving cells, so chip-level timing applies the
chip's own drivers and loads to them.

Resets
======

``rst_n`` resets the core domain and ``presetn`` the APB domain. Both are
active low and asynchronous at the pins, and each passes a two-flop
synchronizer inside, so they may be driven from any clock or none. The clocks
must run while a reset is asserted. Outside reset, ``pclk`` may stop between
transfers, and ``clk`` may stop while no access to a core-domain register is
in progress; such an access needs ``clk``.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clocks running
   * - ``rst_n`` alone
     - 64 ``clk`` cycles and 4 ``pclk`` periods
     - ``clk`` and ``pclk``
   * - ``presetn`` alone
     - 4 ``pclk`` periods
     - ``pclk`` (the core is not reset and runs on ``clk``)
   * - both
     - the longer of the two
     - ``clk`` and ``pclk``

At the nominal clocks the core reset lasts at least 47.4 ns. The core acts out
of reset from the third rising ``clk`` edge after ``rst_n`` rises, or one edge
later when the rise falls in the synchronizer's setup window, and the APB side
likewise on ``pclk``. While the core is in reset ``ddc_valid`` is low and an
APB access to a core register ends with ``pslverr = 1``. What each reset clears
is given in the specification, Resets.

Power
=====

Bumps
-----

The block is fed at bumps that land on its M9 straps. M9 carries
pairs of VSS and VDD straps of 2.0 um over the full height, each net at 8 um
pitch, and M8 and M9 carry power only. Each supply has a 30 um square array of
bumps, the VSS array offset by half a pitch in x and y, and the two arrays
together are centred on the die. The bump list is written by the flow
(``power_sources.toml`` in the top's reports) and used by the sign-off as feed
points.

.. list-table::
   :header-rows: 1

   * - Net
     - Bumps
     - Array
     - Centres x (um)
     - Centres y (um)
   * - VDD
     - 98
     - 14 x 7 at 30 um
     - 9.93 to 399.93
     - 12.465 to 192.465
   * - VSS
     - 78
     - 13 x 6 at 30 um
     - 24.93 to 384.93
     - 27.465 to 177.465

A bump is modelled as a 10 um square pad that feeds the M9 straps of its net
beneath it. Neighbouring VDD and VSS bumps are 21.2 um apart.

Static IR drop
--------------

The requirement allows 3% static drop per rail for the block. In a hierarchy
the drops of the levels add, so the 3% is shared out as 0.5% in the tile and
2.5% at the top, the tile's measured from its pins and the top's from the
bumps (floorplan note, Power grid). The block's budgets therefore take the
whole 3%, and none of it is left to the chip. The chip must deliver the nominal supply at the bumps, and the drop in
the package and the chip's own network counts against the chip's supply budget.

.. list-table:: Static drop at the workload, TT (sign-off)
   :header-rows: 1

   * - Level
     - Budget
     - Worst drop
     - Run
   * - tile
     - 0.5%
     - 0.13% (0.92 mV) on each rail
     - 13
   * - top
     - 2.5%
     - 1.19% VDD, 2.18% VSS
     - 22

The drops of the two levels add, and their sum is an upper bound, because the
worst points of the tile and the top need not lie together. Both figures are
estimates, because the SRAM power rests on the typical-only model and a fixed
figure, so the chip should not count on any part of the 3% that they leave
unused until the SRAMs are characterized. In releases 1.0 and 1.1 the top's
worst VSS point was at the snapshot SRAMs on the east edge.

Power at the workload
---------------------

The sign-off computes power at TT on the testbench's workload run (3,964 ns
at 740.7 ps in release 1.0's testbench, 4,024 ns in the merged one), with
activity from a simulation without cell delays, so glitch power is left out.
The tile's column is from run 13 and the top's from run 22, where the tile
reads 13.01 mW on the merged testbench's activity.

.. list-table:: Power at the workload, TT, mW (sign-off)
   :header-rows: 1

   * - Part
     - Tile
     - Top
   * - clock tree
     - 1.7
     - 6.6
   * - registers
     - 5.9
     - 12.7
   * - combinational cells
     - 5.4
     - 22.2
   * - 16 tiles at 13.0 mW
     -
     - 208.2
   * - 11 SRAMs
     -
     - 63.0
   * - total
     - 13.0
     - 312.7

The SRAM figure is the sum of the power that the kit's typical model gives at
the workload's activity (29.4 mW in the eight snapshot SRAMs and 0.6 mW in the
three capture SRAMs) and the 3 mW per SRAM that the requirements set for the
IR analysis (33.0 mW). The top's total is therefore an estimate and, since
both parts count the SRAMs, likely a high one. In release 1.1 the total of
314.0 mW drew about 0.45 A from VDD at 0.7 V.

Floorplan and routing
=====================

The top's abstract obstructs every layer from M1 to M9 over its whole outline,
so the chip must not route over the block or place anything on it. The
obstruction stands 0.023 um past the north and south edges. Inside, the top
routes signals and clocks on M2 to M7 and keeps M8 and M9 for the supply mesh.
The tile obstructs M1 to M5, and the top routes over the tiles on M6 and M7.

The top's rows, rails and implant layers reach its outline, because its core
is the whole die. We recommend that the chip keep the halo that the top keeps
around its own macros, 1.08 um on the west and east sides and one row
(0.27 um) on the north and south sides, so that no chip cell or rail abuts the
block. The signal pins are reached from outside the outline on their own
layer.

Inside the block, every tile and SRAM has that halo, and the 1.728 um channels
between tiles hold no cells. The layout fixes these, and the chip needs nothing
for them.

Scan
====

The block has full scan in mode shift, with ``scan_en = 1`` and both clocks at
10 ns. Chains 0 to 7 are clocked by ``clk`` and chain 8 by ``pclk``. No chain
mixes clock domains or ends on a synchronizer's first stage. Top chain ``j``
(0 to 7) runs from ``scan_in[j]`` through the four chains of tile ``2j``, then
those of tile ``2j+1``, and then through a share of the top's own
``core_clk`` flops to ``scan_out[j]``. Chain 8 holds the 98 APB-domain flops.

From release 1.2 the top's flops of each chain are ordered after the clock tree
is built, by clock leaf. The flops of one leaf buffer follow each other, and
the groups follow the clock tree depth first, so a link crosses leaves only
between groups and mostly from a later leaf to an earlier one. A
synchronizer's second stage follows its first. The order is a result of the
layout and changes with it, so the hand-off lists it in
``tsc_top/tsc_top_scan_order.txt``: every chain in shift order from its scan
input, the tile chains by name, then each top flop with its clock leaf. The
first flop of chain 8 is now ``u_apb.scratch[18]`` (``u_prst_sync.sync1`` in
releases 1.0 and 1.1).

The tables are generated from the routed layouts (``make scan-table``) by
following each scan input flop by flop. The column of leaf groups counts the
runs of one leaf along the chain against the leaves that the chain reaches.
Chain 2 has two more runs than leaves, because two of its synchronizers have
their second stage on another leaf than the first.

.. include:: scan_chains.rst

The longest chain has 4,933 flops (4,942 in release 1.1 and 4,928 in release
1.0), so a full load takes 4,933 shift cycles, 49.3 us at 10 ns. Each flop
passes its ``QN`` output to the next flop's ``SI``, so the shift data is
inverted at every stage. A scan shift through every chain passes in
simulation at both levels on run 22's layouts. Each of the tile's four chains
runs up and back down one quarter of its width, with its ports on M3 on the
south edge of that quarter.

Limits
======

Use of the skew loop
--------------------

The loop estimates the skews from correlations of adjacent channels over banks
of 4080 samples, and how near it comes depends on the input (specification,
Limits of the estimate). In the model at full scale and the reset ``STEP``, a
single tone prime to 255 between 0.25 and 0.6 of the band settles within about
900 LSB of the true skews. A wideband input up to 0.6 of the Nyquist band
typically settles about 600 LSB away, and within about 950 LSB (1,150 LSB at
``LANES`` = 8) where no two of its components lie within about 0.02 cycles per
bank (about 100 kHz) of each other's interleaving images (frequencies that add
up to a multiple of the clock frequency). Each nearer pair moves the skews
farther, about 3,300 LSB for one pair on an image, which is farther than the
skews themselves. Several such pairs add up, and no limit short of the
registers' limits was found for such inputs: they settled up to about 20,000
LSB away, and at the registers' limits at ``LANES`` = 8. Two strong tones so
placed can drive the skews to the limits of the registers. Lower tones settle
farther away, and a tone or sum of tones with whole cycle counts per 4080
samples settles on false skews. From about 0.9 of the band a tone can drive the
skews to the limits of the registers. Software must enable ``CTRL.LOOP_EN``
only within these limits, or hold the skews by override.

SRAM model
----------

The SRAMs are the kit's ``fakeram_256x64``, which has an abstract and a
typical-only timing model and no layout. Their arcs take twice the block's
derate (10%) at every corner, and timing through them in the SS and FF views
is an estimate. Their power is an estimate as given above. Their contents are
undefined at power-up, so a read of ``CAP_DATA`` before the first capture
returns whatever the SRAMs hold.

Other limits
------------

- The sign-off's design rule deck ran on the windows that the sign-off command
  drew (36 of 50 in the tile, and 173 of 861 on release 1.0's top), not on the
  whole die. The chip's own check covers the rest.
- In mode func the unread ``paddr[1:0]`` and the first stage of each scan
  chain are unconstrained endpoints, because the scan inputs are false paths
  there. Mode shift times the chains.

Top routing without violations
==============================

Run 7 left the top with 116 router markers, 2,685 M6 width errors in the
deck and 72 pins over the slew limit. Run 8 went through three layouts of the
top, each from the floorplan, with the routed tile's views.

Causes and fixes
----------------

- Slew. Every pass-through leg was one wire of about 200 um from an INVx13,
  which no cell can repeat over the tiles. The worst pin read 444 ps at SS;
  sizing the driver from INVx8 to INVx13 on the routed database only took it
  to 439 ps, so the wire itself was the cause. Each leg now has a buffer in the
  spine at the point that halves its length (``flow/top/global.tcl``).
- M6.W.2. A via stack from M5 to an M8 strap of 0.96 um drew M6 and M7 pads
  as tall as the strap, against a width limit of 0.64 um. Six rows of cuts
  keep the pads at 0.454 um.
- Router shorts at the side edges. The last M5 pair stood at x = 412.2 um,
  under the ``dac_out`` pins on M6. The straps now start 2.28 um in.
- SRAM corners. Abutting SRAMs left pins at their shared corners without
  access (8 markers on M4). They now stand 0.576 um apart.
- M8 pairs beside the spine. With the lattice at fifteen steps the first run
  ended with 15 markers; the next, with only the SRAM gap changed, with
  28,873, almost all "more nets than tracks" on M6 and M7 at
  y = 109.1 to 111.0 um and 95.1 to 96.5 um, exactly under the M8 pairs next to
  the spine, where the legs and tile pin wires turn into it. Without those two
  pairs the router ended with no violation.

Results
-------

.. list-table::
   :header-rows: 1

   * - Layout
     - Router markers
     - Setup SS (ps)
     - Hold FF (ps)
     - Worst slew SS (ps)
   * - run 7
     - 116
     - +34.8
     - +7.3
     - 444
   * - 8a, buffers, six-row stacks, M5 offset
     - 15
     - +26.3
     - +6.8
     - 338
   * - 8b, SRAM gap added
     - 28,873
     - --
     - --
     - --
   * - 8c, no M8 pair beside the spine
     - 0
     - +42.6
     - +6.4
     - 287 (flow), 266 (sign-off)

Sign-off on 8c (all checks but the testbench group and the deck) passed
structure, placement, grid, equivalence (8 s in the flow's own check, after
the capture SRAMs got their own clock gate), LVS, routing, parasitics, slack,
clocks, corners, power (104.8 mW) and the rest, and failed::

    fail slew/func/SS: 3 pins over; worst pass_mid_data[251]$_DFF_P_/D 0.2661 ns
    fail port_buffers: 1 ports meet logic with no buffer or pad between: adc_valid
    fail drop/VSS: 2.5339 % (at most 2.5), 17.7 mV at
         u_loop.u_snapshot.g_bank1[0].u_snapshot_ram.u_ram (404.2, 185.04)

The VSS bump array stopped one row short of the north edge (its rows ran from
22.5 to 172.5 um on a 206.28 um die), so the north-east SRAMs were fed from
far away. Both bump arrays are now centred on the die together. The port
buffer of ``adc_valid`` was absorbed into logic rebuilt by the timing repair
at routing, and two half legs and a few APB nets end a little over the limit.
An ECO stage on the routed database (``flow/top/eco.tcl``) puts the port
buffer back and repairs the slew; its first version let the design repair cut
every long routed wire (2,994 buffers) and lost 58 ps of setup, so the repair
is now held to real violations.

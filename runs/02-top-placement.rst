Top through placement
=====================

The top ran from synthesis to placement in about 25 s with four threads, with
the tile's placed abstract and its ideal-clock timing views.

.. list-table::
   :header-rows: 1

   * - Variant
     - WNS (ps)
     - Overflow (tracks, trial global route)
   * - pass-through legs buffered, loop free
     - -28.6
     - 12,922
   * - legs unbuffered, loop free
     - -194
     - 4,007
   * - legs unbuffered, loop and register block fenced east
     - -50 to -169
     - 1,918 to 2,907

Buffered pass-through legs pulled all 512 of their buffers into the spine and
overflowed global routing there. Each leg is now one INVx5 beside its source
register and one unbuffered wire on M6. Without a fence the loop spread into
the spine, so ``u_loop`` and ``u_core_regs`` are fenced at the east end, and
the port, distribution and coefficient-bus registers are pre-placed before
global placement.

With the fence the worst path was the capture SRAM's read data into the
register block's ``ack_rdata``: 240 ps of SRAM clock-to-output with the 10%
derate and about 350 um of wire in one cycle, 32 endpoints at -131.5 ps
(TNS -1,907 ps). The SRAM's address inputs had only 52 to 89 ps of slack, so
clocking the SRAMs early could not help. Run 3 changes the RTL.

After global routing without repair, 66 pass-through legs exceed the 250 ps
slew limit; the routing stage has to repair them on global-route parasitics.

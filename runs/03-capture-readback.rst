Capture read data registered
============================

Run 4 missed by 131.5 ps on the path from the capture SRAMs' read data to
``u_core_regs.ack_rdata`` across the die. The capture unit now registers the
selected 32-bit word beside the SRAMs and answers one core cycle later, which
adds one core cycle to a ``CAP_DATA`` read and stays well inside the limit of
8 APB wait states. The unit tests of the infrastructure pass unchanged.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 4
     - Run 5
   * - WNS (ps)
     - -131.5
     - -19.4
   * - TNS (ps)
     - -1,907
     - -57.8
   * - hold, ideal clocks (ps)
     - +19.8
     - +19.6

The worst endpoint is still ``ack_rdata``, now from the register read
multiplexer, within the -37 ps that the clock tree and repair are expected to
recover.

=====================
Interface
=====================

This is what is seen at the ports and registers of ``tsc_top`` and
``tsc_tile``. Behaviour behind them is in the specification
(``doc/specification.rst``), whose terms (``E0``, period, bank, usable) are used
here. Widths are given for ``LANES = 16``.

Top-level ports
===============

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Description
   * - ``clk``
     - in
     - 1
     - --
     - south, centre
     - core clock, 740.7 ps
   * - ``rst_n``
     - in
     - 1
     - async
     - west
     - core reset, active low
   * - ``adc_valid``
     - in
     - 1
     - ``clk``
     - south, centre third
     - input vector valid
   * - ``adc_data``
     - in
     - 12 x ``LANES``
     - ``clk``
     - south, centre third
     - sample ``K`` in bits ``12K+11:12K``, two's complement
   * - ``ddc_valid``
     - out
     - 1
     - ``clk``
     - north
     - output vector valid
   * - ``ddc_data``
     - out
     - 16 x ``LANES``
     - ``clk``
     - north, above the tile columns
     - output sample ``K`` in bits ``16K+15:16K``, two's complement, 4 fractional bits
   * - ``dac_in_valid``, ``dac_in_data[255:0]``
     - in
     - 1, 256
     - ``clk``
     - west
     - pass-through entry
   * - ``dac_out_valid``, ``dac_out_data[255:0]``
     - out
     - 1, 256
     - ``clk``
     - east
     - pass-through exit, the entry delayed by 3 register stages
   * - ``pclk``
     - in
     - 1
     - --
     - west
     - APB clock, 10 ns, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - async
     - west
     - APB reset, active low
   * - ``psel``, ``penable``, ``pwrite``
     - in
     - 1
     - ``pclk``
     - west
     - APB control
   * - ``paddr``
     - in
     - 12
     - ``pclk``
     - west
     - byte address; bits 1:0 are ignored
   * - ``pwdata``
     - in
     - 32
     - ``pclk``
     - west
     - write data
   * - ``prdata``
     - out
     - 32
     - ``pclk``
     - west
     - read data, valid with ``pready``; zero when no read completes
   * - ``pready``
     - out
     - 1
     - ``pclk``
     - west
     - transfer completes
   * - ``pslverr``
     - out
     - 1
     - ``pclk``
     - west
     - error, valid with ``pready``
   * - ``scan_en``
     - in
     - 1
     - --
     - west
     - scan shift enable; 0 in mode ``func``
   * - ``scan_in``
     - in
     - 9
     - --
     - west
     - chains 0 to 7 on ``clk``, chain 8 on ``pclk``
   * - ``scan_out``
     - out
     - 9
     - --
     - east
     - chain outputs

APB
---

The APB interface follows the AMBA APB protocol (APB3 signals, no ``pprot`` or
``pstrb``). The setup phase is the cycle with ``psel = 1`` and
``penable = 0``; the access phase lasts from the next cycle until ``pready``
is 1. ``paddr``, ``pwrite`` and ``pwdata`` must be stable from the setup phase
to the end of the access phase. A transfer completes at the rising ``pclk`` edge
where ``psel``, ``penable`` and ``pready`` are all 1; ``prdata`` and
``pslverr`` are valid in that cycle. ``pready`` is low outside an access phase.
From ``presetn`` falling until the APB side acts in reset, the block may still
complete an abandoned transfer, so ``pready``, ``pslverr`` and ``prdata`` can
show it with ``psel`` low in those cycles.

Register map
============

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Domain
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - APB
     - 0x5453_4301
     - block identifier and version
   * - 0x004
     - ``SCRATCH``
     - RW
     - APB
     - 0
     - 31:0 free for software
   * - 0x008
     - ``STATUS``
     - RO
     - APB
     - --
     - 0 ``CORE_RESET``: 1 while the APB side sees the core in reset
   * - 0x010
     - ``CTRL``
     - RW
     - core
     - 0
     - 0 ``LOOP_EN``: skew estimation and updates on
   * - 0x014
     - ``STEP``
     - RW
     - core
     - 12
     - 4:0 LMS step size (right shift)
   * - 0x018
     - ``LOOP_STATUS``
     - RO
     - core
     - 0
     - 15:0 ``UPDATES``: count of applied updates, wraps; 16 ``LAST_OK``: the last bank judged was usable
   * - 0x01C
     - ``OUT_CLIP``
     - RW1C
     - core
     - 0
     - ``LANES-1:0`` ``CLIP[K]``: output sample ``K`` reached full scale (at least +32752 or at most -32752) with ``ddc_valid = 1`` since the bit was last cleared; write 1 to clear. From release 1.1
   * - 0x020
     - ``CAP_CTRL``
     - RW
     - core
     - 0
     - write: 0 ``ARM``. read: 0 ``BUSY``, 1 ``DONE`` (a capture completed since reset)
   * - 0x024
     - ``CAP_ADDR``
     - RW
     - core
     - 0
     - 7:0 ``VECTOR``, 10:8 ``WORD``
   * - 0x028
     - ``CAP_DATA``
     - RO
     - core
     - --
     - word ``WORD`` of captured vector ``VECTOR``; the read advances ``CAP_ADDR``
   * - 0x040 + 4K
     - ``SKEW[K]``
     - RW
     - core
     - 0
     - 15:0 skew of channel ``K``, signed; reads as sign-extended to 32 bits
   * - 0x080 + 4K
     - ``CORR[K]``
     - RO
     - core
     - 0
     - 24:0 correlator result ``R_K`` of the last usable bank, sign-extended

Unused bits read as zero and ignore writes. A vector has ``12 x LANES / 32``
words, rounded up (six at ``LANES`` = 16). Words beyond the last read as zero,
and a read of the last word or of any ``WORD`` value beyond it advances to word
0 of the next vector. An address that the map does not list, or ``SKEW`` and
``CORR`` entries at ``K >= LANES``, completes at once with ``pslverr = 1``,
``prdata = 0`` and no effect. A write to a read-only register
is ignored and completes without error (``ID``, ``STATUS``, ``LOOP_STATUS``,
``CAP_DATA``, ``CORR``).

Outcomes where requests meet
----------------------------

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - APB write of ``SKEW[K]`` at the edge of an LMS update
     - the APB value wins for channel ``K``; the others update
   * - APB write of ``SKEW[K]`` at any other time
     - held until an update changes it; reaches the tiles with the next commit
       if performed at or before edge ``E0 + 256P + 64``, where the skews are
       sampled, else one period later
   * - APB read of ``SKEW[K]`` at the edge of an update
     - returns the value before the update
   * - APB read of ``CORR[K]`` or ``LOOP_STATUS`` at the edge of an update
     - returns the values before the update
   * - ``CAP_CTRL.ARM`` while a capture runs
     - ignored; the running capture continues
   * - ``CAP_DATA`` read while a capture runs
     - ``pslverr = 1``, ``prdata = 0``, ``CAP_ADDR`` unchanged
   * - ``CAP_DATA`` read before the first capture after power-up
     - completes without error; the data is whatever the SRAMs hold
   * - ``CAP_ADDR`` write while a capture runs
     - performed; the capture does not use ``CAP_ADDR``
   * - ``CTRL.LOOP_EN`` cleared during a period
     - that period's bank and the one being written are not usable; updates
       already computed from usable banks still apply
   * - ``STEP`` written between a bank and its update
     - the value after edge ``E0 + 256(p+2) + 12`` is used for the update at
       ``E0 + 256(p+2) + 32``
   * - ``OUT_CLIP`` write of 1 to bit ``K`` at the edge where a hit sets bit ``K``
     - the set wins and bit ``K`` stays 1; the other bits written as 1 clear
   * - ``OUT_CLIP`` read at the edge where a hit sets a bit
     - returns the value before the set; the next read sees the bit
   * - core-domain access during core reset
     - ``pslverr = 1``, ``prdata = 0``, no effect
   * - core reset during a core-domain access
     - completes with ``pslverr = 1`` unless the core acknowledged first, in
       which case it completes without error with read data from before the
       reset
   * - APB reset during a core-domain access
     - the transfer is abandoned; a write may or may not have been performed,
       and never after the APB side leaves reset

Tile ports
==========

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``win_data``
     - in
     - 132
     - ``x(m-5+i)`` in bits ``12i+11:12i``; registered at the tile boundary
   * - ``coef_data``
     - in
     - 83
     - ``c1`` in 15:0, ``c2`` in 49:16, ``c3`` in 82:50
   * - ``coef_load``
     - in
     - 1
     - load the shadow set at this edge
   * - ``coef_commit``
     - in
     - 1
     - load the active set from the shadow set at this edge
   * - ``out_data``
     - out
     - 16
     - corrected sample, from the ``out`` register
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4, 4
     - four scan chains

Timing at the tile boundary
---------------------------

Every tile input goes straight to a register, and ``out_data`` comes straight
from the ``out`` register. The budgets are in the tile's constraints and derived
in the floorplan notes.

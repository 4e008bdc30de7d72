Release 1.3
===========

Run 25 is ``make release SIGNOFF_FULL_JOBS=6`` from a fresh clone at commit ``f8af0d7``, started with an empty
home folder on a new machine. That commit holds the two repairs of release 1.3: the scan outputs of chains
without tiles tied low in ``rtl/top/tsc_top.v`` (equal to the locked copy again), and the stage slack check
judging the thirteen stages of the tile one by one. It emptied the build folder, rebuilt the tile and the top,
ran the gate-level tests and the layout checks, the sign-off of each level under the release bars, the latency
check, and the hand-off with its timing check. It ended after 4,319 s with make's exit status 0.

Results
-------

.. code-block:: text

    CHECK scan_tsc_top PASS 9/9 chains shift, longest 4933 flops on clk, 98 on pclk
    CHECK flat_setup_ss PASS 35.8ps SS setup WNS 35.8 ps, TNS 0.0 ps, 16 tiles flat (mode func)
    CHECK flat_hold_ff PASS 3.0ps FF hold WNS 3.0 ps, TNS 0.0 ps, 16 tiles flat (mode func)
    CHECK stage_slack PASS 100.4ps worst slacks of 13 stages 56.4 to 156.8 ps (SPEF tsc_tile.spef, propagated clocks)
    CHECK hold_cells PASS hold_cells.scan_link 48 within 300, hold_cells.total 2251 within 3000
    SIGNOFF PASS tsc_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS tsc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    PASS  goals        11 of 11 items passed
    PASS  record       19 of 19 items passed
    CHECK latency PASS 16 cycles, as specified and within 20 (1 figure line)
    CHECK handoff_timing PASS 0.076 ps at most between the hand-off and the sign-off over 8 sessions, within 1.0 ps

Every own check passed with run 23's figures. The top's synthesized netlist is the one that release 1.2's
source gives (``bf1d4902...``), since the changed branch is not elaborated at ``LANES`` = 16, and the routed
DEFs equal runs 22 and 23 byte for byte: the tile's ``e5de05e9...`` and the top's ``5880f75c...``. The
sign-off figures equal run 23's (record 19 of 19 at the top, 17 of 17 in the tile).

The stage slack report, now one row a stage, as the hand-off carries it:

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

.. list-table::
   :header-rows: 1

   * - Stage slack report
     - Rows in the band
     - Band
   * - release 1.2 (run 23): leading letters, ``coef`` counted as ``mul``
     - 6 groups
     - 64.9 ps (56.4 to 121.3 ps)
   * - release 1.3 (run 25): stage name with its digit
     - 13 stages
     - 100.4 ps (56.4 to 156.8 ps)

Of the stages that release 1.2's report hid, ``mul1`` has the most slack and sets the top of the band, and
``sum3`` and ``mul3`` lie within 21 ps of it.

The hand-off's checksums are in ``25-handoff.sha256``. Against run 23's, only ``tsc_tile/stage_slack.rpt``
and the GDS and SPEF of both levels differ. The GDS and SPEF carry their writers' date; a rebuild of release
1.2's source on the same machine in the same session gave GDS equal by KLayout's layout comparison and SPEF
equal line for line without the ``*DATE`` line.

.. code-block:: text

    level    mode   corner check    hand-off   sign-off    diff
    tsc_tile func   FF     hold        6.404      6.406  -0.002
    tsc_tile func   SS     setup      56.294     56.370  -0.076
    tsc_top  func   FF     hold        7.097      7.094  +0.003
    tsc_top  func   SS     setup      37.794     37.800  -0.006

The tile's sign-off took about 18 minutes at six jobs and the top's 42.

Before the run
--------------

- The scan output case of the infrastructure unit test failed on the earlier RTL at ``LANES`` = 8
  (``scan_in 199 gives scan_out 090``) and passed at both ``LANES`` after the copy. ``make unit-tests`` on the
  new RTL: tile, loop 11 of 11 and infrastructure 4 of 4 passed (148 s).
- The stage slack fault case that slows every stage but ``sum2`` passed the six-group check (band 85.0 ps) and
  fails the new one (``out`` 155.1 to ``sum2`` 643.9 ps). The fault suite passes 114 of 114 as expected.
- ``make ci`` in a fresh clone with an empty home folder at ``3278821``: 32 of 32 steps in 1,122 s, with the
  same routed DEFs.

After the run
-------------

The release commit ``19c643b`` adds to ``f8af0d7`` the skew loop's figure script and record (run 24), the
specification's loop limits, the release notes and this record, none of which the build reads. ``make ci`` in a fresh
clone with an empty home folder at ``19c643b`` passed 32 of 32 steps in 943 s, with the routed DEFs
``e5de05e9...`` and ``5880f75c...``.

Not run: no new layout attempt was needed, since the band holds on the routed tile.

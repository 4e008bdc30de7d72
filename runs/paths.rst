Worst paths of the final layouts
================================

These are the five worst setup paths at SS and hold paths at FF of each level and mode, on the routed
databases with the hand-off parasitics and propagated clocks (``make paths``). Below each table is the
worst path of every class over the whole level. The layouts are those of runs 12 to 14, whose routed
DEFs are equal byte for byte (sha256 ``e5de05e9...`` for the tile's, ``dc284325...`` for the top's), and
the worst slacks lie within 0.3 ps of the sign-off's. Times are in ps. Launch and capture are the clock
arrivals at the registers' clock pins. Data runs from the launching clock pin to the endpoint and is split
into cell delay and wire (RC) delay, and stages counts the cells on the path. CRPR is the common-path
credit. A port launches at its budget's arrival, and a path under ``set_max_delay
-ignore_clock_latency`` at zero.

What limits the margin
----------------------

In the tile, logic depth limits setup. The worst paths run from the sample window into the first
half-band stage (``win_samples`` to ``u_halfband...hb1_inner``, 22 to 23 cells) and through the
subfilter's first carry-save stage (18 cells). Of the 740.7 ps period, 620 ps is cell delay and only
3.5 ps is wire, because the tile is small. The clock costs a net 15 ps (the capture edge arrives 26.6 ps
before the launch edge, less 11.4 ps of CRPR), setup time 23 ps and uncertainty 22 ps, which leaves
+56.3 ps. For a faster speed grade we would first split the half-band's first stage with one more
register (the latency target of 20 cycles leaves four to spare) and let the tile use more SLVT cells,
which it holds at 22.5% against the 32% limit. Skewing the clock towards the half-band registers would
give a few picoseconds more.

At the top, the loop's coefficient multiplier (``u_loop.u_coef.u_multiplier``, 16 to 20 cells) and the
correlator's accumulators fed from the scheduler (19 cells) are the worst, with the converter input
``adc_valid`` to ``in_reg_data`` within 2 ps of them. Here the clock costs more: the capture edge
arrives 73 ps before the launch edge on the worst path, less 33 ps of CRPR, so 40 ps goes to skew,
against 15 ps in the tile. The top's tree spans the whole die and feeds the 16 tiles at their insertion
delay. First tries for a faster grade would be one more pipeline stage in the multiplier and the
accumulator, which the loop's 256-cycle update interval allows, a tighter skew target in the loop's part
of the tree, and moving the ``adc_valid`` fan-out into a register per lane group. The shift mode's worst
setup path is the APB to core crossing (``u_apb.req_addr`` to ``u_core_regs.ack_rdata``) under its
two-period maximum delay of 1,481.4 ps, with 378 ps to spare.

Hold
----

At both levels the five worst hold paths are scan paths: a flop's ``QN`` straight into the next flop's
``SI``, with the capture clock 14 to 34 ps later than the launch clock. In the tile the worst is +6.40 ps,
the worst port path (``win_data`` into ``win_samples``) +12.8 ps and the worst path inside the tile
+13.5 ps. At the top the worst is +6.85 ps (in the loop), the worst functional path inside the top +9.9 ps,
top to SRAM +15.3 ps, top to tile +23.1 ps, port +24.5 ps and tile to top +44.1 ps. The tile carries 144
hold buffers (10.64 um2, 0.5% of its cell area), so the 16 tiles carry 2,304. The top carries 4,209 of its
own (297.62 um2, 6.8% of its cell area). Hold buffers are counted as the instances that the repair named
``hold*``. The functional and shift modes give the same hold paths, since both hold checks see the same
clocks.

Tile paths
----------

Tile, setup at SS, mode func::

    startpoint                                        endpoint                                            slack   launch  capture     data     cell     wire stages    setup uncertainty     crpr
    win_samples[60]$_DFF_P_/QN                        u_halfband.g_midpoint[0].hb1_inner[22]$_DFF_P_/D    56.29    152.4    125.8    623.8    620.3      3.5     23     23.4        22.0     11.4
    win_samples[60]$_DFF_P_/QN                        u_halfband.g_midpoint[0].hb1_inner[18]$_DFF_P_/D    57.35    152.4    126.0    622.7    619.6      3.1     22     23.8        22.0     11.4
    u_subfilter.sub1_h3[12]$_DFF_P_/QN                u_subfilter.sub2_d2[38]$_DFF_P_/D                   57.52    153.1    126.5    625.6    622.9      2.6     18     16.8        22.0      7.8
    win_samples[60]$_DFF_P_/QN                        u_halfband.g_midpoint[0].hb1_inner[20]$_DFF_P_/D    58.02    152.4    125.8    620.5    617.4      3.2     22     25.0        22.0     11.4
    win_samples[60]$_DFF_P_/QN                        u_halfband.g_midpoint[0].hb1_inner[21]$_DFF_P_/D    58.03    152.4    127.9    627.8    624.4      3.5     23     26.0        22.0     17.7

    worst of each class
      in tile             56.29  win_samples[60]$_DFF_P_/QN -> u_halfband.g_midpoint[0].hb1_inner[22]$_DFF_P_/D
      port                61.18  coef_load -> u_coef.coef_shadow_c3[22]$_DFFE_PP_/D
      scan               125.80  scan_in[0] -> u_halfband.g_midpoint[1].hb1_outer[9]$_DFF_P_/SI

Tile, hold at FF, mode func::

    startpoint                         endpoint                             slack   launch  capture     data     cell     wire stages     hold uncertainty     crpr  class
    win_samples[41]$_DFF_P_/QN         win_samples[52]$_DFF_P_/SI            6.40     79.8     94.8     27.6     27.1      0.5      0      7.6         8.0     -9.5  scan
    u_subfilter.sub1_g[22]$_DFF_P_/QN  u_subfilter.sub1_f[8]$_DFF_P_/SI      6.53     76.9     90.5     27.1     27.0      0.1      0      8.0         8.0     -9.1  scan
    win_samples[12]$_DFF_P_/QN         win_samples[25]$_DFF_P_/SI            6.68     79.7     94.5     24.0     23.8      0.2      0      4.0         8.0     -9.5  scan
    win_samples[13]$_DFF_P_/QN         win_samples[27]$_DFF_P_/SI            6.95     79.7     94.4     24.1     23.8      0.3      0      4.0         8.0     -9.5  scan
    win_samples[122]$_DFF_P_/QN        win_samples[123]$_DFF_P_/SI           7.20     78.7     92.3     23.7     23.6      0.1      0      8.0         8.0    -13.0  scan

    worst of each class
      in tile             13.53  u_output.sum2_sum[21]$_DFF_P_/QN -> u_output.sum3_sum[10]$_DFF_P_/D
      port                12.79  win_data[54] -> win_samples[54]$_DFF_P_/D
      scan                 6.40  win_samples[41]$_DFF_P_/QN -> win_samples[52]$_DFF_P_/SI

Tile, setup at SS, mode shift::

    startpoint                                        endpoint                                            slack   launch  capture     data     cell     wire stages    setup uncertainty     crpr
    win_samples[60]$_DFF_P_/QN                        u_halfband.g_midpoint[0].hb1_inner[22]$_DFF_P_/D  9315.59    152.4    125.8    623.8    620.3      3.5     23     23.4        22.0     11.4
    win_samples[60]$_DFF_P_/QN                        u_halfband.g_midpoint[0].hb1_inner[18]$_DFF_P_/D  9316.65    152.4    126.0    622.7    619.6      3.1     22     23.8        22.0     11.4
    u_subfilter.sub1_h3[12]$_DFF_P_/QN                u_subfilter.sub2_d2[38]$_DFF_P_/D                 9316.82    153.1    126.5    625.6    622.9      2.6     18     16.8        22.0      7.8
    win_samples[60]$_DFF_P_/QN                        u_halfband.g_midpoint[0].hb1_inner[20]$_DFF_P_/D  9317.32    152.4    125.8    620.5    617.4      3.2     22     25.0        22.0     11.4
    win_samples[60]$_DFF_P_/QN                        u_halfband.g_midpoint[0].hb1_inner[21]$_DFF_P_/D  9317.33    152.4    127.9    627.8    624.4      3.5     23     26.0        22.0     17.7

    worst of each class
      in tile           9315.59  win_samples[60]$_DFF_P_/QN -> u_halfband.g_midpoint[0].hb1_inner[22]$_DFF_P_/D
      port              9320.48  coef_load -> u_coef.coef_shadow_c3[22]$_DFFE_PP_/D
      scan              9385.10  scan_in[0] -> u_halfband.g_midpoint[1].hb1_outer[9]$_DFF_P_/SI

Tile, hold at FF, mode shift::

    startpoint                         endpoint                             slack   launch  capture     data     cell     wire stages     hold uncertainty     crpr  class
    win_samples[41]$_DFF_P_/QN         win_samples[52]$_DFF_P_/SI            6.40     79.8     94.8     27.6     27.1      0.5      0      7.6         8.0     -9.5  scan
    u_subfilter.sub1_g[22]$_DFF_P_/QN  u_subfilter.sub1_f[8]$_DFF_P_/SI      6.53     76.9     90.5     27.1     27.0      0.1      0      8.0         8.0     -9.1  scan
    win_samples[12]$_DFF_P_/QN         win_samples[25]$_DFF_P_/SI            6.68     79.7     94.5     24.0     23.8      0.2      0      4.0         8.0     -9.5  scan
    win_samples[13]$_DFF_P_/QN         win_samples[27]$_DFF_P_/SI            6.95     79.7     94.4     24.1     23.8      0.3      0      4.0         8.0     -9.5  scan
    win_samples[122]$_DFF_P_/QN        win_samples[123]$_DFF_P_/SI           7.20     78.7     92.3     23.7     23.6      0.1      0      8.0         8.0    -13.0  scan

    worst of each class
      in tile             13.53  u_output.sum2_sum[21]$_DFF_P_/QN -> u_output.sum3_sum[10]$_DFF_P_/D
      port                12.79  win_data[54] -> win_samples[54]$_DFF_P_/D
      scan                 6.40  win_samples[41]$_DFF_P_/QN -> win_samples[52]$_DFF_P_/SI

Top paths
---------

Top, setup at SS, mode func::

    startpoint                                         endpoint                                             slack   launch  capture     data     cell     wire stages    setup uncertainty     crpr
    u_loop.u_coef.u_multiplier.high[1]$_DFF_P_/QN      u_loop.u_coef.u_multiplier.product[26]$_DFF_P_/D     42.98    413.9    340.5    611.8    606.6      5.2     20     23.8        22.0     33.3
    u_loop.u_coef.operand_b[10]$_DFFE_PP_/QN           u_loop.u_coef.u_multiplier.high[22]$_DFF_P_/D        43.93    402.4    342.7    622.2    619.9      2.3     16     26.2        22.0     33.3
    adc_valid                                          in_reg_data[15]$_SDFF_PP0_/D                         44.77    703.6    343.7    294.5    280.7     13.8     11     19.6        22.0      0.0
    adc_valid                                          in_reg_data[14]$_SDFF_PP0_/D                         44.87    703.6    343.7    294.5    280.6     13.9     10     19.4        22.0      0.0
    u_loop.u_scheduler.read_first$_SDFF_PP0_/QN        u_loop.u_correlator.g_pair[2].sum[19]$_DFFE_PP_/D    44.97    397.5    345.4    616.6    598.1     18.5     19     25.5        22.0     20.4

    worst of each class
      in top              42.98  u_loop.u_coef.u_multiplier.high[1]$_DFF_P_/QN -> u_loop.u_coef.u_multiplier.product[26]$_DFF_P_/D
      port                44.77  adc_valid -> in_reg_data[15]$_SDFF_PP0_/D
      scan               217.29  g_lane[9].u_tile/scan_out[3] -> u_loop.u_lms.delta[6][2]$_DFF_P_/SI
      sram to top        200.83  u_capture.g_capture_ram[2].u_sram.u_ram/rd_out[53] -> u_capture.read_data[21]$_DFFE_PP_/D
      tile to top        364.12  g_lane[6].u_tile/out_data[12] -> out_reg_data[108]$_DFF_P_/D
      top to sram         61.82  in_reg_data[105]$_SDFF_PP0_/QN -> u_capture.g_capture_ram[1].u_sram.u_ram/wd_in[41]
      top to tile         80.23  coef_bus_data[80]$_SDFF_PP0_/QN -> g_lane[0].u_tile/coef_data[80]

Top, hold at FF, mode func::

    startpoint                                          endpoint                                              slack   launch  capture     data     cell     wire stages     hold uncertainty     crpr  class
    u_loop.u_coef.u_multiplier.product[8]$_DFF_P_/QN    u_loop.u_coef.u_multiplier.product[9]$_DFF_P_/SI       6.85    227.6    249.8     25.0     25.0      0.1      0      7.7         8.0    -19.7  scan
    u_loop.u_coef.snapshot[8][15]$_DFFE_PP_/QN          u_loop.u_coef.snapshot[4][14]$_DFFE_PP_/SI             6.93    223.8    254.0     31.8     31.7      0.1      0      6.3         8.0    -19.7  scan
    u_loop.u_correlator.previous_sign$_DFFE_PP_/QN      u_loop.u_correlator.g_pair[6].sum[11]$_DFFE_PP_/SI     7.27    219.9    251.8     22.5     22.4      0.1      0      5.5         8.0    -30.2  scan
    u_core_regs.cap_arm$_SDFF_PP0_/QN                   u_loop.u_coef.u_multiplier.low[8]$_DFF_P_/SI           7.72    227.8    261.7     24.7     24.6      0.2      0      7.9         8.0    -32.7  scan
    u_loop.u_coef.square[1]$_DFF_P_/QN                  u_loop.u_coef.square[0]$_DFF_P_/SI                     7.90    216.2    248.3     25.0     25.0      0.1      0      6.0         8.0    -29.0  scan

    worst of each class
      in top               9.88  u_loop.u_lms.hold[14][1]$_DFF_P_/QN -> u_loop.u_lms.g_skew[9].correlation[1]$_SDFFE_PP0P_/D
      port                24.49  pass_exit_data[149]$_DFF_P_/QN -> dac_out_data[149]
      scan                 6.85  u_loop.u_coef.u_multiplier.product[8]$_DFF_P_/QN -> u_loop.u_coef.u_multiplier.product[9]$_DFF_P_/SI
      tile to top         44.09  g_lane[14].u_tile/out_data[7] -> out_reg_data[231]$_DFF_P_/D
      top to sram         15.26  u_loop.u_snapshot.write_data[123]$_DFF_P_/QN -> u_loop.u_snapshot.g_bank0[1].u_snapshot_ram.u_ram/wd_in[59]
      top to tile         23.10  dist_c[19]$_DFF_P_/QN -> g_lane[1].u_tile/win_data[7]

Top, setup at SS, mode shift::

    startpoint                             endpoint                                 slack   launch  capture     data     cell     wire stages    setup uncertainty     crpr
    u_apb.req_addr[3]$_DFFE_PP_/QN         u_core_regs.ack_rdata[11]$_DFFE_PP_/D   377.71      0.0      0.0   1086.7    973.6    113.2     21     16.9         0.0      0.0
    u_apb.req_addr[3]$_DFFE_PP_/QN         u_core_regs.ack_rdata[12]$_DFFE_PP_/D   402.24      0.0      0.0   1060.4    934.1    126.3     21     18.8         0.0      0.0
    u_apb.req_addr[3]$_DFFE_PP_/QN         u_core_regs.ack_rdata[2]$_DFFE_PP_/D    408.28      0.0      0.0   1053.5    939.6    114.0     20     19.6         0.0      0.0
    u_apb.req_addr[3]$_DFFE_PP_/QN         u_core_regs.ack_rdata[13]$_DFFE_PP_/D   445.91      0.0      0.0   1015.7    888.5    127.2     18     19.8         0.0      0.0
    u_apb.req_addr[3]$_DFFE_PP_/QN         u_core_regs.ack_rdata[8]$_DFFE_PP_/D    451.14      0.0      0.0   1013.1    910.2    103.0     19     17.1         0.0      0.0

    worst of each class
      in top             377.71  u_apb.req_addr[3]$_DFFE_PP_/QN -> u_core_regs.ack_rdata[11]$_DFFE_PP_/D
      port               660.21  rst_n -> u_rst_sync.sync1$_DFF_P_/D
      scan              6301.25  scan_in[7] -> g_lane[14].u_tile/scan_in[0]
      sram to top       9460.13  u_capture.g_capture_ram[2].u_sram.u_ram/rd_out[53] -> u_capture.read_data[21]$_DFFE_PP_/D
      tile to top       9623.42  g_lane[6].u_tile/out_data[12] -> out_reg_data[108]$_DFF_P_/D
      top to sram       9321.12  in_reg_data[105]$_SDFF_PP0_/QN -> u_capture.g_capture_ram[1].u_sram.u_ram/wd_in[41]
      top to tile       9339.53  coef_bus_data[80]$_SDFF_PP0_/QN -> g_lane[0].u_tile/coef_data[80]

Top, hold at FF, mode shift::

    startpoint                                          endpoint                                              slack   launch  capture     data     cell     wire stages     hold uncertainty     crpr  class
    u_loop.u_coef.u_multiplier.product[8]$_DFF_P_/QN    u_loop.u_coef.u_multiplier.product[9]$_DFF_P_/SI       6.85    227.6    249.8     25.0     25.0      0.1      0      7.7         8.0    -19.7  scan
    u_loop.u_coef.snapshot[8][15]$_DFFE_PP_/QN          u_loop.u_coef.snapshot[4][14]$_DFFE_PP_/SI             6.93    223.8    254.0     31.8     31.7      0.1      0      6.3         8.0    -19.7  scan
    u_loop.u_correlator.previous_sign$_DFFE_PP_/QN      u_loop.u_correlator.g_pair[6].sum[11]$_DFFE_PP_/SI     7.27    219.9    251.8     22.5     22.4      0.1      0      5.5         8.0    -30.2  scan
    u_core_regs.cap_arm$_SDFF_PP0_/QN                   u_loop.u_coef.u_multiplier.low[8]$_DFF_P_/SI           7.72    227.8    261.7     24.7     24.6      0.2      0      7.9         8.0    -32.7  scan
    u_loop.u_coef.square[1]$_DFF_P_/QN                  u_loop.u_coef.square[0]$_DFF_P_/SI                     7.90    216.2    248.3     25.0     25.0      0.1      0      6.0         8.0    -29.0  scan

    worst of each class
      in top               9.88  u_loop.u_lms.hold[14][1]$_DFF_P_/QN -> u_loop.u_lms.g_skew[9].correlation[1]$_SDFFE_PP0P_/D
      port                24.49  pass_exit_data[149]$_DFF_P_/QN -> dac_out_data[149]
      scan                 6.85  u_loop.u_coef.u_multiplier.product[8]$_DFF_P_/QN -> u_loop.u_coef.u_multiplier.product[9]$_DFF_P_/SI
      tile to top         44.09  g_lane[14].u_tile/out_data[7] -> out_reg_data[231]$_DFF_P_/D
      top to sram         15.26  u_loop.u_snapshot.write_data[123]$_DFF_P_/QN -> u_loop.u_snapshot.g_bank0[1].u_snapshot_ram.u_ram/wd_in[59]
      top to tile         23.10  dist_c[19]$_DFF_P_/QN -> g_lane[1].u_tile/win_data[7]

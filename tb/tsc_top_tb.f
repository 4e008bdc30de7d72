tb/models/fakeram_256x64.v
tb/models/ICGx1_ASAP7_75t_L.v
rtl/common/tsc_clock_gate.v
rtl/common/tsc_reset_sync.v
rtl/common/tsc_sram_256x64.v
rtl/common/tsc_sync.v
rtl/tile/tsc_tile.v
rtl/tile/tsc_tile_booth_rows.v
rtl/tile/tsc_tile_coef.v
rtl/tile/tsc_tile_csa.v
rtl/tile/tsc_tile_csa_tree.v
rtl/tile/tsc_tile_halfband.v
rtl/tile/tsc_tile_output.v
rtl/tile/tsc_tile_product_sum.v
rtl/tile/tsc_tile_subfilter.v
rtl/top/tsc_apb.v
rtl/top/tsc_capture.v
rtl/top/tsc_core_regs.v
rtl/top/tsc_loop.v
rtl/top/tsc_loop_coef.v
rtl/top/tsc_loop_correlator.v
rtl/top/tsc_loop_lms.v
rtl/top/tsc_loop_multiplier.v
rtl/top/tsc_loop_scheduler.v
rtl/top/tsc_loop_snapshot.v
rtl/top/tsc_top.v
tb/tsc_top_tb.sv

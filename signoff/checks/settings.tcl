# UTILIZATION
# Bounds in percent of the placeable core area, by level and stage. Taps, clock tree and repair raise the
# figure after placement, so the early stages have more room below 62.
set utilization_bounds {
  tsc_tile {prestitch {35 62} place {40 62} cts {45 62} route {55 62} final {55 62}}
  tsc_top  {prestitch {35 62} place {40 62} cts {45 62} route {55 62} final {55 62}}
}

# KEEP-OUTS
set channel_max_um 10.0

# PINS
set tile_pin_side south
set tile_pin_layers {M3 M5}
set top_pin_sides {
  south {adc_* clk}
  north {ddc_*}
  west  {pclk presetn psel penable pwrite paddr* pwdata* prdata* pready pslverr rst_n dac_in_* scan_en scan_in*}
  east  {dac_out_* scan_out*}
}

# ROUTING LAYERS
set top_signal_layer {tsc_tile M5 tsc_top M7}

# SCAN
set scan_chains {tsc_tile 4 tsc_top 9}
# The chains of one clock domain stay within 1% of each other. The top's chain 8 is its only pclk chain, so it
# is compared with no other.
set scan_balance_pct 1.0
set scan_flop_masters {SDFH*}
# The first flop of tsc_sync and of tsc_reset_sync.
set first_stage_names {*sync_stage1* *rst_sync.sync1*}

# VT MIX
set slvt_max_pct 32.0

# FANOUT
set fanout_max 24
set fanout_registers {
  tsc_tile {coef_shadow* coef_active*}
  tsc_top  {in_reg* dist_a* dist_b* dist_c* coef_bus*}
}

# STAGE SLACK
# The stages of the specification's tile table, in pipeline order. The coefficient registers load from the
# tile's ports, so their row is reported outside the band.
set stage_names {win hb1 hb2 sub1 sub2 mul1 mul2 mul3 sum1 sum2 sum3 sum4 out}
set stage_port_loaded {coef}
set stage_spread_max_ps 150.0

# PASS-THROUGH
set pass_width 256
set pass_registers 3
set pass_buffer_masters {BUF* HB*}
set pass_inverter_masters {INV* CKINV*}
# The valid bits clear in core reset, so each valid register has one gate that takes the reset. Only an AND
# or a NOR can clear its output whatever the data, and the value is its inversion from the data input.
set pass_reset_gates {AND2* 0 NOR2* 1}
set pass_reset_sources {u_rst_sync.sync2*}

# TILE VIEWS FOR THE TOP
# The top's DEF needs the tile's abstract, and its chain lengths need the tile's latest DEF.
set tile_lef $root/build/tsc_tile/views/tsc_tile.lef
if {[info exists ::env(TILE_LEF)]} { set tile_lef $::env(TILE_LEF) }
set tile_def $root/build/tsc_tile/place.def
foreach stage {route finish} {
  if {[file exists $root/build/tsc_tile/$stage.def]} { set tile_def $root/build/tsc_tile/$stage.def }
}
if {[info exists ::env(TILE_DEF)]} { set tile_def $::env(TILE_DEF) }

# LAYERS
# Signals and the clock stay on M2 to M7; M8 and M9 carry the supply mesh alone.
set signal_layers M2-M7
set clock_layers M2-M7

# PLACEMENT
set place_density 0.70

# HOLD REPAIR
# Hold repair pads with the kit's delay cells HB2 to HB4 alone, which the dont-use list bars for their size. The
# smallest delay cell and the buffers pad less for their width (at FF about 80 ps per um for HB4, 63 for HB2,
# 51 for HB1 and 48 for BUFx2), so a path gets fewer cells and less area.
set hold_cells {*/HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}
proc repair_hold {} {
  set buffers [get_lib_cells {*/BUF*}]
  set_dont_use $buffers
  unset_dont_use [get_lib_cells $::hold_cells]
  repair_timing -hold -hold_margin $::hold_margin
  unset_dont_use $buffers
  set_dont_use $::kit_dont_use
}

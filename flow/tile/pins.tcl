source flow/common/open.tcl

set die [[ord::get_db_block] getDieArea]
set width [ord::dbu_to_microns [$die dx]]

# CLOCK
place_pin -pin_name clk -layer M5 -location [list [expr {$width / 2}] 0] -force_to_die_boundary
set clock_gap [list [expr {$width / 2 - 0.25}] [expr {$width / 2 + 0.25}]]

# SCAN
# Chain k runs up and back down the k-th quarter of the tile, so its ports sit at that quarter's ends.
set quarter [expr {$width / $::env(SCAN_CHAINS)}]
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  place_pin -pin_name scan_in\[$chain\] -layer M3 -location [list [expr {($chain + 0.2) * $quarter}] 0] -force_to_die_boundary
  place_pin -pin_name scan_out\[$chain\] -layer M3 -location [list [expr {($chain + 0.8) * $quarter}] 0] -force_to_die_boundary
}

# WINDOW
# Every pin faces the spine on the south edge. The window bits spread over the edge in order, seven M3
# tracks apart, so that the spine's lanes reach them side by side.
set bits [llength [get_ports {win_data[*]}]]
set step 0.252
set first [expr {($width - ($bits - 1) * $step) / 2}]
for {set bit 0} {$bit < $bits} {incr bit} {
  place_pin -pin_name win_data\[$bit\] -layer M3 -location [list [expr {$first + $bit * $step}] 0] -force_to_die_boundary
}

# OTHERS
# The rest go on M5 between the straps, clear of the M3 window pins.
set_io_pin_constraint -pin_names [get_ports {coef_data[*] coef_load coef_commit out_data[*] scan_en}] -region bottom:*
place_pins -hor_layers M4 -ver_layers M5 -exclude top:* -exclude left:* -exclude right:* \
  -exclude bottom:[join $clock_gap -]

save

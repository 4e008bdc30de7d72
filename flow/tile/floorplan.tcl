source flow/common/open.tcl

# OUTLINE
# The die is a whole number of 0.432 um steps wide and 2.16 um steps high, so that sites, rows and the
# M3, M4 and M5 tracks line up with the top's in both orientations (R0, MX).
set die_width 40.608
set die_height 95.04
set margin 0.54
initialize_floorplan -site $kit_site -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $kit_tracks

# TAPS
tapcell -distance 25 -tapcell_master $kit_tap -endcap_master $kit_tap

save

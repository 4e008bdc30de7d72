source flow/common/open.tcl

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 and M5 straps in the top's own rows and over the SRAMs; a mesh on M8 and M9 over the
# whole die, which takes the bumps.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# The offset keeps the outermost pairs 2.2 um inside both side edges, clear of the converter and output pins.
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 2.976 -offset 2.28

# M8 pairs sit on a lattice of fifteen steps between the middle of each band and the middle of the spine, so
# that the short M5 straps there reach the mesh. The lattice leaves out the pair on each side of the spine: its
# via stacks into the tiles stood where the pass-through legs and the tile pin wires turn into the spine, and
# the router left thousands of shorts there. The middle rows are found from the tiles, less the empty row
# beside them. Wide M8 and M9 keep the static drop from the bumps within 2.5% of the supply.
set block [ord::get_db_block]
set die_height [ord::dbu_to_microns [[$block getDieArea] dy]]
set south {}
set north {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "tsc_tile"} continue
  set box [$inst getBBox]
  set edges [list [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]]
  if {[$inst getOrient] eq "MX"} { set south $edges } else { set north $edges }
}
if {![llength $south] || ![llength $north]} { error "no tile rows found" }
set row_height 0.27
set band_middle [expr {([lindex $south 0] - $row_height) / 2}]
set spine_middle [expr {([lindex $south 1] + [lindex $north 0]) / 2}]
set top_middle [expr {([lindex $north 1] + $row_height + $die_height) / 2}]
if {abs(($spine_middle - $band_middle) - ($top_middle - $spine_middle)) > 0.001} {
  error "the bands and the spine are not evenly spaced for the M8 lattice"
}
set m8_width 0.96
set m8_spacing 0.5
set m8_steps 15
set m8_pitch [expr {round(($spine_middle - $band_middle) / $m8_steps * 1000) / 1000.0}]
foreach {first count} [list 0 [expr {$m8_steps - 1}] $m8_steps 1 [expr {$m8_steps + 2}] [expr {$m8_steps - 1}]] {
  set middle [expr {$band_middle + $first * $m8_pitch}]
  add_pdn_stripe -grid top -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch \
    -offset [expr {$middle - ($m8_width + $m8_spacing) / 2}] -number_of_straps $count
}
add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing 1.0 -pitch 8.0 -offset 1.0

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
# Via cuts between M6 and M9 need wider steps than pdngen takes by default (V6 and V8 spacing). Six rows of
# cuts under an M8 strap keep the M6 and M7 pads of the stack within their 0.64 um width limit.
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch 0.08 -max_rows 6
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# TILES
# Via stacks from the M8 pairs onto the tile's M5 straps.
define_pdn_grid -name tiles -macro -cells tsc_tile -voltage_domains CORE -halo 0
add_pdn_connect -grid tiles -layers {M5 M8} -cut_pitch 0.08 -max_rows 6

# SRAMS
# The core M5 straps cross the SRAM's M4 rails.
define_pdn_grid -name srams -macro -cells fakeram_256x64 -voltage_domains CORE -halo 0
add_pdn_connect -grid srams -layers {M4 M5}

pdngen

save

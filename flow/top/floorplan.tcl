source flow/common/open.tcl

set block [ord::get_db_block]

proc um {value} { ord::microns_to_dbu $value }
proc snap_up {value step} { expr {ceil($value / $step - 1e-9) * $step} }

# Instances of a master whose name contains a word, with the bus indices in their names.
proc instances_of {master word} {
  set found {}
  foreach inst [$::block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[[$inst getMaster] getName] ne $master || ![string match "*${word}*" $name]} continue
    lappend found [list [lmap index [regexp -all -inline {\[\d+\]} $name] { string trim $index {[]} }] $inst]
  }
  return $found
}

# TILE SIZE
# Columns are 0.432 um steps apart, which keeps the tile's sites and its M3 and M5 pin tracks on the top's grid.
set tiles [lsort -integer -index {0 0} [instances_of tsc_tile g_lane]]
if {[llength $tiles] != 16} { error "expected 16 tiles, found [llength $tiles]" }
set tile_master [[lindex $tiles 0 1] getMaster]
set tile_width [ord::dbu_to_microns [$tile_master getWidth]]
set tile_height [ord::dbu_to_microns [$tile_master getHeight]]
set tile_step [snap_up [expr {$tile_width + 1.5}] 0.432]
set tile_gap [expr {$tile_step - $tile_width}]
if {$tile_gap > 2.0} { error "tile channel of $tile_gap um is wider than 2 um" }

# OUTLINE
# The top's own cells and SRAMs need 19,600 um2 of core at 62%: about 4,440 um2 of routed cells with taps and
# 7,725 um2 of SRAMs. The die adds the tile footprints and their blocked channels, and is exactly twice as wide
# as tall and a whole number of rows high. From the south edge: band (in_reg), tile row (MX), spine, tile row
# (R0), band (out_reg). The bands are 12 rows each and the spine takes the rest; the row next to each tile
# stays empty.
set top_area 19600.0
set row_height 0.27
set footprint [expr {16 * $tile_step * $tile_height}]
set rows [expr {int(ceil(sqrt(($top_area + $footprint) / 2) / $row_height))}]
set die_height [expr {$rows * $row_height}]
set die_width [expr {2 * $die_height}]
set south_band [expr {12 * $row_height}]
set north_band [expr {12 * $row_height}]
set spine [expr {$die_height - $south_band - $north_band - 2 * $tile_height}]
if {$spine < 6.0} { error "spine of $spine um is too low for $tile_height um tiles" }
initialize_floorplan -site $kit_site -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height]
source $kit_tracks

# TILES
# Tile K stands in column K/2: even lanes in the north row (R0), odd lanes in the south row (MX), so that every
# tile faces the spine with its pins and a column holds one top scan chain.
set sram_master [[ord::get_db] findMaster fakeram_256x64]
set sram_width [ord::dbu_to_microns [$sram_master getWidth]]
set sram_height [ord::dbu_to_microns [$sram_master getHeight]]
set west_channel 7.0
set tiles_x [snap_up [expr {$sram_width + $west_channel}] 0.432]
set south_row_y $south_band
set north_row_y [expr {$die_height - $north_band - $tile_height}]
foreach entry $tiles {
  lassign $entry indices inst
  set lane [lindex $indices 0]
  set x [expr {$tiles_x + ($lane / 2) * $tile_step}]
  if {$lane % 2 == 0} {
    place_macro -macro_name [$inst getName] -location [list $x $north_row_y] -orientation R0 -exact
  } else {
    place_macro -macro_name [$inst getName] -location [list $x $south_row_y] -orientation MX -exact
  }
  $inst setPlacementStatus FIRM
}
set tiles_end [expr {$tiles_x + 8 * $tile_step - $tile_gap}]

# CAPTURE SRAMS
# One column in the south-west corner, mirrored so that the pins face the west channel. SRAM 0 is nearest to
# in_reg in the south band.
set captures [lsort -integer -index {0 end} [instances_of fakeram_256x64 capture_ram]]
if {[llength $captures] != 3} { error "expected 3 capture SRAMs, found [llength $captures]" }
# Stacked SRAMs stand 0.576 um apart, on the pin step: abutting, the router could not reach the pins at their
# shared corners.
set sram_gap 0.576
set y 0.0
foreach entry $captures {
  set inst [lindex $entry 1]
  place_macro -macro_name [$inst getName] -location [list 0 $y] -orientation MY -exact
  $inst setPlacementStatus FIRM
  set y [expr {$y + $sram_height + $sram_gap}]
}

# SNAPSHOT SRAMS
# Two columns against the north edge at the east end: bank 0 mirrored behind the last tile column, bank 1
# against the east edge, both with their pins on the east channel between them. SRAM 0 of a bank, which takes
# the westmost samples, is nearest to out_reg in the north band. The SRAMs stand on a 0.048 um step, so that
# their M4 pins meet the tracks.
set bank_x [list [expr {$tiles_end + $tile_gap}] [expr {$die_width - $sram_width}]]
set east_channel [expr {[lindex $bank_x 1] - [lindex $bank_x 0] - $sram_width}]
if {$east_channel < 8.0} { error "east channel of $east_channel um is too narrow" }
set snapshots 0
foreach entry [instances_of fakeram_256x64 snapshot_ram] {
  lassign $entry indices inst
  if {![regexp {bank\D*(\d+)} [string map {\\ {}} [$inst getName]] -> bank]} { error "no bank in [$inst getName]" }
  set index [lindex $indices end]
  set y [expr {floor(($die_height - ($index + 1) * $sram_height - $index * $sram_gap) / 0.048 + 1e-6) * 0.048}]
  set orient [expr {$bank == 0 ? "MY" : "R0"}]
  place_macro -macro_name [$inst getName] -location [list [lindex $bank_x $bank] $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  incr snapshots
}
if {$snapshots != 8} { error "expected 8 snapshot SRAMs, found $snapshots" }

# CHANNEL BLOCKAGES
# The channels between tiles hold no cells, nor does the one between the last column and bank 0, which ends
# where the bank does.
set bank_bottom [expr {floor(($die_height - 4 * $sram_height - 3 * $sram_gap) / 0.048 + 1e-6) * 0.048}]
set blocked_channels {}
for {set column 0} {$column < 8} {incr column} {
  set x0 [expr {$tiles_x + $column * $tile_step + $tile_width}]
  foreach y0 [list $south_row_y $north_row_y] {
    set y1 [expr {$y0 + $tile_height}]
    if {$column == 7} { set y0 [expr {max($y0, $bank_bottom)}] }
    lappend blocked_channels [list $x0 $y0 [expr {$x0 + $tile_gap}] $y1]
  }
}
foreach box $blocked_channels {
  lassign $box x0 y0 x1 y1
  odb::dbBlockage_create $block [um $x0] [um $y0] [um $x1] [um $y1]
}

# ROWS AND TAPS
# Rows keep 1.08 um from the sides of every macro and one row from its top and bottom, so that no rail
# touches a macro's obstruction. The slivers in the tile channels go.
set halo_x 1.08
set halo_y 0.27
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y -row_min_width 3.0
tapcell -distance 25 -tapcell_master $kit_tap -endcap_master $kit_tap -halo_width_x $halo_x -halo_width_y $halo_y

# Every row needs a tap within 30 um of each cell along both wells. A row that the tap step left without one,
# as it may do with narrow rows beside macros, gets one at each end and about every 25 um.
set tap_master [[ord::get_db] findMaster $kit_tap]
set tap_width [$tap_master getWidth]
set taps_by_row {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $tap_master} continue
  dict lappend taps_by_row [lindex [$inst getLocation] 1] [lindex [$inst getLocation] 0]
}
set added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [$box yMin]
  set present [expr {[dict exists $taps_by_row $y] ? [dict get $taps_by_row $y] : {}}]
  set left [$box xMin]
  set right [expr {[$box xMax] - $tap_width}]
  set inside [lmap x $present { if {$x >= $left && $x <= $right} { set x } else continue }]
  if {[llength $inside]} continue
  set wanted [list $left]
  set pieces [expr {int(ceil(($right - $left) / double([um 25])))}]
  for {set i 1} {$i <= $pieces} {incr i} {
    set site [$row getSpacing]
    lappend wanted [expr {$left + (($right - $left) * $i / $pieces) / $site * $site}]
  }
  foreach x [lsort -unique -integer $wanted] {
    set tap [odb::dbInst_create $block $tap_master "TAP_ROW_[incr added]"]
    $tap setOrient [$row getOrient]
    $tap setLocation $x $y
    $tap setPlacementStatus LOCKED
  }
}
puts "floorplan: $added taps added in rows that the tap step left without one"

puts [format "floorplan: die %.3f x %.3f um, tiles %.3f x %.3f um at a %.3f um step, spine %.3f um" \
  $die_width $die_height $tile_width $tile_height $tile_step $spine]
puts [format "floorplan: tiles from x %.3f to %.3f, west channel %.3f um, east channel %.3f um" \
  $tiles_x $tiles_end [expr {$tiles_x - $sram_width}] $east_channel]

save

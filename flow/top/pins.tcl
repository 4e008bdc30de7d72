source flow/common/open.tcl

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]

# Box in microns that holds every instance of a master whose name contains a word.
proc extent_of {master word} {
  set box {}
  foreach inst [$::block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[[$inst getMaster] getName] ne $master || ![string match "*${word}*" $name]} continue
    set edges [lmap dbu [list [[$inst getBBox] xMin] [[$inst getBBox] yMin] [[$inst getBBox] xMax] [[$inst getBBox] yMax]] {
      ord::dbu_to_microns $dbu
    }]
    if {![llength $box]} { set box $edges; continue }
    set box [list [expr {min([lindex $box 0], [lindex $edges 0])}] [expr {min([lindex $box 1], [lindex $edges 1])}] \
                  [expr {max([lindex $box 2], [lindex $edges 2])}] [expr {max([lindex $box 3], [lindex $edges 3])}]]
  }
  if {![llength $box]} { error "no instance of $master with $word in its name" }
  return $box
}

proc bus {name low high} {
  set bits {}
  for {set i $low} {$i <= $high} {incr i} { lappend bits "$name\[$i\]" }
  return $bits
}

# Spreads ports evenly over a stretch of one edge, in the order given. North and south pins are on M7, west
# and east pins on M6, which passes over the SRAM columns.
proc place_edge_pins {names edge from to} {
  set step [expr {($to - $from) / [llength $names]}]
  set layer [expr {$edge in {north south} ? "M7" : "M6"}]
  set i 0
  foreach name $names {
    set along [expr {$from + ($i + 0.5) * $step}]
    switch $edge {
      south { set location [list $along 0] }
      north { set location [list $along $::die_height] }
      west  { set location [list 0 $along] }
      east  { set location [list $::die_width $along] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr i
  }
}

# Snapping each pin to its track is expected, one message a pin.
suppress_message PPL 70

# SOUTH
# The converter input in the centre third in sample order, the clock at the centre of the edge.
set third [expr {$die_width / 3}]
set centre [expr {$die_width / 2}]
place_edge_pins [bus adc_data 0 95] south $third [expr {$centre - 0.8}]
place_pin -pin_name clk -layer M7 -location [list $centre 0] -force_to_die_boundary
place_edge_pins [concat adc_valid [bus adc_data 96 191]] south [expr {$centre + 0.8}] [expr {2 * $third}]

# NORTH
# Column c holds tiles 2c and 2c+1, so output samples 2c and 2c+1 (32 bits) lie above it, and the output
# bus runs in bit order from west to east.
for {set column 0} {$column < 8} {incr column} {
  lassign [extent_of tsc_tile "g_lane\\\[[expr {2 * $column}]\\\]"] x0 - x1
  place_edge_pins [bus ddc_data [expr {32 * $column}] [expr {32 * $column + 31}]] north $x0 $x1
}
lassign [extent_of tsc_tile "g_lane\\\[6\\\]"] - - west_end
lassign [extent_of tsc_tile "g_lane\\\[8\\\]"] east_end
place_pin -pin_name ddc_valid -layer M7 -location [list [expr {($west_end + $east_end) / 2}] $die_height] \
  -force_to_die_boundary

# WEST AND EAST
# The pass-through buses are centred on the spine, whose middle stage they meet, so that no leg has to climb
# more than 63 um. The resets, scan and APB ports take the rest of the west edge, the scan outputs the rest
# of the east edge.
lassign [extent_of tsc_tile "g_lane\\\[1\\\]"] - - - south_top
lassign [extent_of tsc_tile "g_lane\\\[0\\\]"] - north_bottom
set spine_middle [expr {($south_top + $north_bottom) / 2}]
set bus_low [expr {$spine_middle - 63}]
set bus_high [expr {$spine_middle + 63}]
set apb_pins [concat pclk presetn psel penable pwrite [bus paddr 0 11] [bus pwdata 0 31] [bus prdata 0 31] pready pslverr]
set west_low [concat rst_n scan_en [bus scan_in 0 8] [lrange $apb_pins 0 40]]
set west_high [lrange $apb_pins 41 end]
place_edge_pins [concat [bus dac_in_data 0 255] dac_in_valid] west $bus_low $bus_high
place_edge_pins $west_low west 1.0 [expr {$bus_low - 1.0}]
place_edge_pins $west_high west [expr {$bus_high + 1.0}] [expr {$die_height - 1.0}]
place_edge_pins [concat [bus dac_out_data 0 255] dac_out_valid] east $bus_low $bus_high
place_edge_pins [bus scan_out 0 8] east 2.0 [expr {$bus_low - 1.0}]

set unplaced [lmap port [$block getBTerms] {
  if {[$port getSigType] in {POWER GROUND} || [llength [$port getBPins]]} continue
  $port getName
}]
if {[llength $unplaced]} { error "ports without a place: $unplaced" }

save

source flow/common/open.tcl

set block [ord::get_db_block]
proc um {value} { ord::microns_to_dbu $value }
proc microns {dbu} { ord::dbu_to_microns $dbu }

# Box in microns that holds every instance of a master whose name contains a word.
proc extent_of {master word} {
  set box {}
  foreach inst [$::block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[[$inst getMaster] getName] ne $master || ![string match "*${word}*" $name]} continue
    set bbox [$inst getBBox]
    set edges [lmap dbu [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]] { microns $dbu }]
    if {![llength $box]} { set box $edges; continue }
    set box [list [expr {min([lindex $box 0], [lindex $edges 0])}] [expr {min([lindex $box 1], [lindex $edges 1])}] \
                  [expr {max([lindex $box 2], [lindex $edges 2])}] [expr {max([lindex $box 3], [lindex $edges 3])}]]
  }
  if {![llength $box]} { error "no instance of $master with $word in its name" }
  return $box
}

# Registers by their RTL name, without the cell kind that synthesis appends.
set registers {}
foreach inst [$block getInsts] {
  if {[regexp {^(.*)\$_[A-Z0-9_]+_$} [string map {\\ {}} [$inst getName]] -> name]} { dict set registers $name $inst }
}
proc find_inst {name} {
  if {![dict exists $::registers $name]} { error "no register $name" }
  dict get $::registers $name
}

# Centre of a port's pin in microns.
proc pin_centre {name} {
  set port [$::block findBTerm $name]
  if {$port eq "NULL"} { error "no port $name" }
  set box [[lindex [$port getBPins] 0] getBBox]
  list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Free stretches of every row, keyed by the row's lower edge, less the cells that stand already.
set free_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend free_rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
foreach inst [$block getInsts] {
  if {![$inst isPlaced] || ![string match CORE* [[$inst getMaster] getType]]} continue
  set box [$inst getBBox]
  set y [$box yMin]
  if {![dict exists $free_rows $y]} continue
  set pieces {}
  foreach piece [dict get $free_rows $y] {
    lassign $piece x0 x1 orient
    if {[$box xMax] <= $x0 || [$box xMin] >= $x1} { lappend pieces $piece; continue }
    if {[$box xMin] > $x0} { lappend pieces [list $x0 [$box xMin] $orient] }
    if {[$box xMax] < $x1} { lappend pieces [list [$box xMax] $x1 $orient] }
  }
  dict set free_rows $y $pieces
}
set site_width [[lindex [$block getRows] 0] getSpacing]
set preplaced {}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Puts a cell at the free site nearest to (x, y) within a box, all in microns, and fixes it there.
proc preplace {inst x y box} {
  lassign [lmap value $box { um $value }] bx0 by0 bx1 by1
  set width [[$inst getMaster] getWidth]
  set best {}
  dict for {row pieces} $::free_rows {
    if {$row < $by0 || $row + $::row_height > $by1} continue
    foreach piece $pieces {
      lassign $piece x0 x1 orient
      set low [expr {max($x0, $bx0)}]
      set high [expr {min($x1, $bx1) - $width}]
      if {$high < $low} continue
      set at [expr {min(max([um $x] - $width / 2, $low), $high)}]
      set at [expr {$x0 + (($at - $x0) / $::site_width) * $::site_width}]
      if {$at < $low} { incr at $::site_width }
      if {$at > $high} continue
      set cost [expr {abs($at + $width / 2 - [um $x]) + 4 * abs($row + $::row_height / 2 - [um $y])}]
      if {![llength $best] || $cost < [lindex $best 0]} { set best [list $cost $row $piece $at] }
    }
  }
  if {![llength $best]} { error "no room for [$inst getName] in $box" }
  lassign $best - row piece at
  lassign $piece x0 x1 orient
  $inst setOrient $orient
  $inst setLocation $at $row
  $inst setPlacementStatus FIRM
  lappend ::preplaced $inst
  set pieces [lsearch -all -inline -not -exact [dict get $::free_rows $row] $piece]
  if {$at > $x0} { lappend pieces [list $x0 $at $orient] }
  if {$at + $width < $x1} { lappend pieces [list [expr {$at + $width}] $x1 $orient] }
  dict set ::free_rows $row $pieces
}

# PRE-PLACED REGISTERS
# The port registers, the pass-through stages, the sample distribution and the coefficient bus are fixed where
# the floorplan plans them before the cells are spread. Their gates and buffers are placed freely around them.
set die [$block getDieArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
lassign [extent_of tsc_tile g_lane] tiles_x0 - tiles_x1
lassign [extent_of tsc_tile "g_lane\\\[1\\\]"] - south_y0 - south_y1
lassign [extent_of tsc_tile "g_lane\\\[0\\\]"] - north_y0 - north_y1
lassign [extent_of fakeram_256x64 capture_ram] - - capture_x1
lassign [extent_of fakeram_256x64 snapshot_ram] banks_x0 bank_y0 banks_x1
set sram_width [microns [[[ord::get_db] findMaster fakeram_256x64] getWidth]]
set centre [expr {$die_width / 2}]
set spine_y [expr {($south_y1 + $north_y0) / 2}]

set south_band [list [expr {$die_width / 3}] 0 [expr {2 * $die_width / 3}] $south_y0]
set north_band [list $tiles_x0 $north_y1 $tiles_x1 $die_height]
set west_end [list 0 0 $tiles_x0 $die_height]
set east_channel [list [expr {$banks_x0 + $sram_width}] $bank_y0 [expr {$banks_x1 - $sram_width}] $die_height]
set spine_centre [list [expr {$centre - 60}] $south_y1 [expr {$centre + 60}] $north_y0]
set spine [list $tiles_x0 $south_y1 $tiles_x1 $north_y0]

# in_reg under the converter pins, out_reg under the output pins
for {set bit 0} {$bit < 192} {incr bit} {
  lassign [pin_centre adc_data\[$bit\]] x
  preplace [find_inst in_reg_data\[$bit\]] $x [expr {($bit % 4) * 0.54}] $south_band
}
lassign [pin_centre adc_valid] x
preplace [find_inst in_reg_valid] $x 0 $south_band
for {set bit 0} {$bit < 256} {incr bit} {
  lassign [pin_centre ddc_data\[$bit\]] x
  preplace [find_inst out_reg_data\[$bit\]] $x [expr {$die_height - ($bit % 4) * 0.54}] $north_band
}

# pass-through entry and exit beside their pins, the middle stage in bit order in a block at the spine centre,
# which the buses on both edges face
for {set bit 0} {$bit <= 256} {incr bit} {
  if {$bit < 256} {
    set names [list dac_in_data\[$bit\] dac_out_data\[$bit\] pass_entry_data\[$bit\] pass_mid_data\[$bit\] \
                 pass_exit_data\[$bit\]]
  } else {
    set names [list dac_in_valid dac_out_valid pass_entry_valid pass_mid_valid pass_exit_valid]
  }
  lassign $names in out entry mid exit
  lassign [pin_centre $in] - y
  preplace [find_inst $entry] $capture_x1 $y $west_end
  set x [expr {$centre - 26 + 4.0 * ($bit % 14)}]
  set y [expr {$south_y1 + 0.5 + ($north_y0 - $south_y1 - 1.0) * $bit / 256.0}]
  preplace [find_inst $mid] $x $y $spine_centre
  lassign [pin_centre $out] - y
  preplace [find_inst $exit] [lindex $east_channel 2] $y $east_channel
}

# PASS-THROUGH LEGS
# Each leg of about 200 um starts at a strong inverter beside its source register and has one buffer halfway,
# in the spine, since no cell stands over the tiles: unrepeated, such a wire reached 444 ps of slew at SS. The
# buffer splits the leg's length in half. Both halves run over the tiles on M6 and M7 and turn into the spine
# only at their ends, and the repairs leave them alone.
set pass_box [list $capture_x1 $south_y1 [lindex $east_channel 0] $north_y0]
set repeater [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
set repeaters {}
foreach pair {{pass_entry pass_mid} {pass_mid pass_exit}} {
  lassign $pair from to
  for {set bit 0} {$bit < 256} {incr bit} {
    set suffix _data\[$bit\]
    set source [find_inst $from$suffix]
    set sink [find_inst $to$suffix]
    set net [[$sink findITerm D] getNet]
    set driver ""
    foreach term [$net getITerms] { if {[$term isOutputSignal]} { set driver [$term getInst] } }
    if {$driver eq "" || ![regexp {^INV} [[$driver getMaster] getName]]} { error "no inverter drives $to$suffix" }
    $driver swapMaster [[ord::get_db] findMaster INVx5_ASAP7_75t_L]
    set box [$source getBBox]
    lassign [lmap dbu [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { microns $dbu }] x0 y0 x1 y1
    preplace $driver $x1 $y0 [list [expr {$x0 - 10.8}] [expr {$y0 - 2.7}] [expr {$x1 + 10.8}] [expr {$y1 + 2.7}]]

    # halfway along the path that turns into the spine at the west end of leg one and the east end of leg two
    lassign [lmap dbu [[$source findITerm QN] getAvgXY] { microns $dbu }] - xs ys
    lassign [lmap dbu [[$sink findITerm D] getAvgXY] { microns $dbu }] - xd yd
    set half [expr {(abs($xd - $xs) + abs($yd - $ys)) / 2}]
    if {$from eq "pass_entry"} {
      set x [expr {min($xs + max($half - abs($spine_y - $ys), 0), $xd)}]
    } else {
      set x [expr {min($xs + $half, $xd)}]
    }
    set y [expr {$south_y1 + 0.5 + ($north_y0 - $south_y1 - 1.0) * $bit / 256.0}]
    set buffer [odb::dbInst_create $block $repeater ${to}_leg_buffer_$bit]
    set leg [odb::dbNet_create $block ${to}_leg_$bit]
    set sink_pin [$sink findITerm D]
    $sink_pin disconnect
    $sink_pin connect $leg
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $leg
    lappend repeaters [list $buffer $x $y]
    set_dont_touch [get_nets [list [$net getName] [$leg getName]]]
  }
}
global_connect

# sample distribution along the spine: sample j of dist_a and dist_b in the half column of tile j, whose window
# it centres; dist_c, which only tiles 0 to 4 read, at the west end
for {set sample 0} {$sample < 16} {incr sample} {
  lassign [extent_of tsc_tile "g_lane\\\[$sample\\\]"] x0 - x1
  set x [expr {$x0 + ($sample % 2 ? 0.75 : 0.25) * ($x1 - $x0)}]
  for {set bit 0} {$bit < 12} {incr bit} {
    set index [expr {12 * $sample + $bit}]
    set y [expr {$spine_y + (($bit % 6) - 2.5) * 0.81}]
    foreach stage {dist_a dist_b} {
      if {[dict exists $registers $stage\[$index\]]} { preplace [find_inst $stage\[$index\]] $x $y $spine }
    }
    if {[dict exists $registers dist_c\[$index\]]} {
      set x [expr {$tiles_x0 + 2.0 * ($sample - 11) + 20}]
      preplace [find_inst dist_c\[$index\]] $x $y $spine
    }
  }
}

# coefficient bus at the spine centre
for {set bit 0} {$bit < 83} {incr bit} {
  set x [expr {$centre - 40 + 80.0 * $bit / 83}]
  preplace [find_inst coef_bus_data\[$bit\]] $x $spine_y $spine_centre
}
for {set lane 0} {$lane < 16} {incr lane} {
  set x [expr {$centre - 40 + 80.0 * $lane / 16}]
  preplace [find_inst coef_bus_load\[$lane\]] $x $spine_y $spine_centre
}
preplace [find_inst coef_bus_commit] $centre $spine_y $spine_centre

# pass-through buffers around the registers above
foreach entry $repeaters {
  lassign $entry buffer x y
  preplace $buffer $x $y $pass_box
}

# LOOP REGION
# The loop and the register block, which reads 656 bits of loop state, stay at the east end, so that only the
# coefficient bus, the snapshot data and the register interface leave it through the spine and the bands.
# Strips along bank 1 and the east edge stay outside for the pass-through exit and the port buffers.
set loop_region [odb::dbRegion_create $block loop]
$loop_region setRegionType INCLUSIVE
set strip 4.0                           ;# um kept outside along bank 1 and the east edge
lassign $east_channel x0 y0 x1 y1
odb::dbBox_create $loop_region [um $x0] [um $y0] [um [expr {$x1 - $strip}]] [um $y1]
odb::dbBox_create $loop_region [um $tiles_x1] 0 [um [expr {$die_width - $strip}]] [um $y0]
set members 0
set gates 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {![regexp {^(u_loop|u_core_regs)\.} $name] || [$inst getPlacementStatus] eq "FIRM"} continue
  $loop_region addInst $inst
  incr members
  if {![[$inst getMaster] isSequential]} { incr gates }
}
# Gates carry their module's path only if synthesis writes it; without it the logic would stand outside.
if {!$gates} { error "no gate of the loop carries its module path, so the loop region would hold only registers" }
puts "loop region: $members cells"

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density

# Repair may size the fixed registers up, so legalization may move them a little.
foreach inst $preplaced { $inst setPlacementStatus PLACED }

save

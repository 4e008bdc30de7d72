#!/usr/bin/env tclsh
set script [file normalize [info script]]
source [file join [file dirname $script] common.tcl]
launch floorplan $script

# ARGUMENTS
# check_floorplan.tcl LEVEL DEF STAGE [SETTINGS]
lassign $argv level path stage extra_settings
if {$stage eq ""} { verdict floorplan 0 - "usage: check_floorplan.tcl LEVEL DEF STAGE \[SETTINGS\]" }
if {$extra_settings ne ""} {
  need_file floorplan $extra_settings
  source $extra_settings
}
set block [open_design floorplan $level $path]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set core [$block getCoreArea]

# Prints one part's result with its first problems; the first of all goes into the verdict.
set failures {}
proc report {name problems summary} {
  if {![llength $problems]} {
    puts [format "  %-12s PASS %s" $name $summary]
    return
  }
  puts [format "  %-12s FAIL %d problems" $name [llength $problems]]
  foreach problem [lrange $problems 0 [expr {$::problem_lines - 1}]] { puts "      $problem" }
  set more [expr {[llength $problems] > 1 ? " (and [expr {[llength $problems] - 1}] more)" : ""}]
  lappend ::failures "$name: [lindex $problems 0]$more"
}

proc box_area {x0 y0 x1 y1} { expr {max(0.0, $x1 - $x0) * max(0.0, $y1 - $y0)} }

# Area of a box that a list of boxes covers, counted once where they overlap.
proc covered_area {box boxes} {
  lassign $box bx0 by0 bx1 by1
  set clipped {}
  set xs [list $bx0 $bx1]
  set ys [list $by0 $by1]
  foreach other $boxes {
    lassign $other x0 y0 x1 y1
    set x0 [expr {max($x0, $bx0)}]
    set y0 [expr {max($y0, $by0)}]
    set x1 [expr {min($x1, $bx1)}]
    set y1 [expr {min($y1, $by1)}]
    if {$x1 <= $x0 || $y1 <= $y0} continue
    lappend clipped [list $x0 $y0 $x1 $y1]
    lappend xs $x0 $x1
    lappend ys $y0 $y1
  }
  set xs [lsort -real -unique $xs]
  set ys [lsort -real -unique $ys]
  set area 0.0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set cx [expr {([lindex $xs $i] + [lindex $xs $i+1]) / 2.0}]
      set cy [expr {([lindex $ys $j] + [lindex $ys $j+1]) / 2.0}]
      foreach other $clipped {
        lassign $other x0 y0 x1 y1
        if {$cx > $x0 && $cx < $x1 && $cy > $y0 && $cy < $y1} {
          set area [expr {$area + [box_area [lindex $xs $i] [lindex $ys $j] [lindex $xs $i+1] [lindex $ys $j+1]]}]
          break
        }
      }
    }
  }
  return $area
}

proc bbox_um {object} {
  set box [$object getBBox]
  list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

# INSTANCES
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set unplaced {}
set cell_boxes {}
set tiles {}
set srams {}
set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  set name [$master getName]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {![$inst isPlaced]} { lappend unplaced [plain [$inst getName]] }
  if {[string match CORE* $type]} {
    lappend cell_boxes [concat [list [plain [$inst getName]]] [bbox_um $inst]]
    if {$type eq "CORE_SPACER" || [regexp {^(FILLER|DECAP)} $name]} continue
    if {$type eq "CORE_WELLTAP"} {
      set tap_area [expr {$tap_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
    }
    if {[regexp {^(ASYNC_)?DFF|^SDF} $name]} { lappend flops $inst }
  } elseif {$type eq "BLOCK"} {
    if {$name eq "tsc_tile"} {
      lappend tiles $inst
    } else {
      lappend srams $inst
      set macro_area [expr {$macro_area + $area}]
    }
  }
}

# CHANNELS
# Tiles that share a row, taken west to east; the gap between neighbours is a channel.
set channels {}
if {$level eq "tsc_top"} {
  set rows {}
  foreach inst $tiles { dict lappend rows [[$inst getBBox] yMin] [concat [list [plain [$inst getName]]] [bbox_um $inst]] }
  dict for {y row} $rows {
    set row [lsort -real -index 1 $row]
    for {set i 0} {$i < [llength $row] - 1} {incr i} {
      lassign [lindex $row $i] west - y0 x0 y1
      lassign [lindex $row $i+1] east x1 y2 - y3
      if {$x1 - $x0 <= 1e-6} continue
      lappend channels [list "$west|$east" $x0 [expr {max($y0, $y2)}] $x1 [expr {min($y1, $y3)}]]
    }
  }
}

# UTILIZATION
# Tile: cells and taps over the core. Top: cells, taps and SRAMs over the core less the tiles and the channels
# between them.
lassign [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]] cx0 cy0 cx1 cy1
set placeable [box_area $cx0 $cy0 $cx1 $cy1]
if {$placeable <= 0} { verdict floorplan 0 - "no core area in $path" }
if {$level eq "tsc_top"} {
  set taken [lmap inst $tiles { lrange [bbox_um $inst] 0 3 }]
  foreach channel $channels { lappend taken [lrange $channel 1 4] }
  set placeable [expr {$placeable - [covered_area [list $cx0 $cy0 $cx1 $cy1] $taken]}]
  if {$placeable <= 0} { verdict floorplan 0 - "the tiles and channels take the whole core" }
}
set used [expr {$cell_area + $tap_area + $macro_area}]
set utilization [expr {$placeable > 0 ? 100.0 * $used / $placeable : 0.0}]
set figure [format "%.1f%%" $utilization]
set shares [format "cells %.1f%%, taps %.1f%%, SRAMs %.1f%% of %.1f um2" [expr {100.0 * $cell_area / $placeable}] \
  [expr {100.0 * $tap_area / $placeable}] [expr {100.0 * $macro_area / $placeable}] $placeable]
set problems {}
set bounds ""
if {![dict exists $utilization_bounds $level $stage]} {
  lappend problems "no bounds for stage $stage (settings have [join [dict keys [dict get $utilization_bounds $level]] {, }])"
} else {
  lassign [dict get $utilization_bounds $level $stage] low high
  set bounds "within $low to $high% at $stage"
  if {$utilization < $low || $utilization > $high} { lappend problems "$figure is not $bounds ($shares)" }
}
if {[llength $unplaced]} { lappend problems "[llength $unplaced] instances not placed, first [lindex $unplaced 0]" }
report utilization $problems "$figure $bounds ($shares)"

# KEEP-OUTS
if {$level eq "tsc_top"} {
  set hard {}
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft] || [$blockage getMaxDensity] > 0} continue
    lappend hard [bbox_um $blockage]
  }
  set problems {}
  if {[llength $channels] != 14} { lappend problems "[llength $channels] channels between tiles, expected 14" }
  set widest 0.0
  foreach channel $channels {
    lassign $channel pair x0 y0 x1 y1
    set widest [expr {max($widest, $x1 - $x0)}]
    if {$x1 - $x0 > $channel_max_um + 1e-6} { lappend problems [format "channel %s is %.3f um wide" $pair [expr {$x1 - $x0}]] }
    set cover [covered_area [list $x0 $y0 $x1 $y1] $hard]
    if {$cover < [box_area $x0 $y0 $x1 $y1] - 1e-6} { lappend problems "channel $pair is not covered by a placement blockage" }
    foreach cell $cell_boxes {
      lassign $cell name a0 b0 a1 b1
      if {$a1 > $x0 + 1e-6 && $a0 < $x1 - 1e-6 && $b1 > $y0 + 1e-6 && $b0 < $y1 - 1e-6} {
        lappend problems "cell $name stands in channel $pair"
      }
    }
  }
  report keep-outs $problems [format "%d channels, widest %.3f um, blocked and empty" [llength $channels] $widest]
}

# PINS
proc side_of {box die} {
  set sides {}
  if {[$box yMin] <= [$die yMin]} { lappend sides south }
  if {[$box yMax] >= [$die yMax]} { lappend sides north }
  if {[$box xMin] <= [$die xMin]} { lappend sides west }
  if {[$box xMax] >= [$die xMax]} { lappend sides east }
  return $sides
}

set problems {}
set count 0
foreach port [$block getBTerms] {
  if {[$port getSigType] in {POWER GROUND}} continue
  set name [$port getName]
  incr count
  if {$level eq "tsc_tile"} {
    set wanted $tile_pin_side
  } else {
    set wanted ""
    dict for {side patterns} $top_pin_sides {
      foreach pattern $patterns { if {[string match $pattern $name]} { set wanted $side } }
    }
    if {$wanted eq ""} { lappend problems "$name has no side rule"; continue }
  }
  set boxes {}
  foreach pin [$port getBPins] { lappend boxes {*}[$pin getBoxes] }
  if {![llength $boxes]} { lappend problems "$name is not placed"; continue }
  foreach box $boxes {
    set layer [[$box getTechLayer] getName]
    if {$wanted ni [side_of $box $die]} { lappend problems "$name is not on the $wanted edge" }
    if {$level eq "tsc_tile" && $layer ni $tile_pin_layers} { lappend problems "$name is on $layer" }
  }
}
if {!$count} { lappend problems "no signal pins" }
report pins $problems "$count signal pins on their edges"

# MACROS
if {$level eq "tsc_top"} {
  set problems {}
  if {[$die dx] != 2 * [$die dy]} { lappend problems [format "die is %.3f x %.3f um, not 2:1" [um [$die dx]] [um [$die dy]]] }

  # Tiles
  if {[llength $tiles] != 16} { lappend problems "[llength $tiles] tiles, expected 16" }
  set middle [expr {([$die yMin] + [$die yMax]) / 2.0}]
  set north 0
  foreach inst $tiles {
    set box [$inst getBBox]
    set row [expr {([$box yMin] + [$box yMax]) / 2.0 > $middle ? "north" : "south"}]
    set wanted [expr {$row eq "north" ? "R0" : "MX"}]
    if {$row eq "north"} { incr north }
    if {[$inst getOrient] ne $wanted} { lappend problems "[plain [$inst getName]] in the $row row is [$inst getOrient]" }
  }
  if {$north != 8} { lappend problems "$north tiles in the north row, expected 8" }

  # SRAMs
  set tiles_east [tcl::mathfunc::max 0 {*}[lmap inst $tiles { [$inst getBBox] xMax }]]
  set groups {capture {} bank0 {} bank1 {}}
  foreach inst $srams {
    set name [plain [$inst getName]]
    if {[string match *capture* $name]} {
      dict lappend groups capture $inst
    } elseif {[regexp {bank\D*([01])\M} $name -> bank]} {
      dict lappend groups bank$bank $inst
    } else {
      lappend problems "SRAM $name belongs to no group"
    }
  }
  if {[llength $srams] != 11} { lappend problems "[llength $srams] SRAMs, expected 11" }
  foreach {group count orient} {capture 3 MY bank0 4 MY bank1 4 R0} {
    set members [dict get $groups $group]
    if {[llength $members] != $count} { lappend problems "[llength $members] SRAMs in $group, expected $count" }
    set columns [lsort -unique [lmap inst $members { [$inst getBBox] xMin }]]
    if {[llength $columns] > 1} { lappend problems "$group SRAMs stand in [llength $columns] columns" }
    foreach inst $members {
      set name [plain [$inst getName]]
      set box [$inst getBBox]
      if {[$inst getOrient] ne $orient} { lappend problems "$name is [$inst getOrient], expected $orient" }
      switch $group {
        capture { if {[$box xMin] != [$die xMin]} { lappend problems "$name is not at the west edge" } }
        bank1   { if {[$box xMax] != [$die xMax]} { lappend problems "$name is not at the east edge" } }
        bank0   { if {[$box xMin] < $tiles_east} { lappend problems "$name is not east of the tiles" } }
      }
    }
  }
  report macros $problems "16 tiles, 11 SRAMs, die 2:1"
}

# ROUTING LAYERS
set top_layer [dict get $top_signal_layer $level]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set problems {}
foreach port [$block getBTerms] {
  if {[$port getSigType] in {POWER GROUND}} continue
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getRoutingLevel] > $top_level} { lappend problems "pin [$port getName] on [$layer getName]" }
    }
  }
}
set routed 0
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  incr routed
  set highest ""
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    switch $opcode \
      $::odb::dbWireDecoder_PATH - $::odb::dbWireDecoder_JUNCTION - $::odb::dbWireDecoder_SHORT - $::odb::dbWireDecoder_VWIRE {
        set layer [$decoder getLayer]
      } $::odb::dbWireDecoder_TECH_VIA {
        set layer [[$decoder getTechVia] getTopLayer]
      } $::odb::dbWireDecoder_VIA {
        set layer [[$decoder getVia] getTopLayer]
      } default continue
    if {[$layer getRoutingLevel] > $top_level} { set highest [$layer getName] }
  }
  if {$highest ne ""} { lappend problems "net [plain [$net getName]] on $highest" }
}
report layers $problems [expr {$routed ? "$routed routed nets and every pin up to $top_layer" : "not routed, every pin up to $top_layer"}]

# SCAN
# Each chain is traced back from its scan output, through buffers, inverters and the tiles' own chains, to
# the scan input that feeds it.
set problems {}
foreach inst $flops {
  set master [[$inst getMaster] getName]
  set scan 0
  foreach pattern $scan_flop_masters { if {[string match $pattern $master]} { set scan 1 } }
  if {!$scan} { lappend problems "[plain [$inst getName]] is a $master" }
}
if {![llength $flops]} { lappend problems "no flops" }

proc driver_of {net} {
  foreach term [$net getITerms] { if {[$term isOutputSignal]} { return [list iterm $term] } }
  foreach port [$net getBTerms] { if {[$port getIoType] eq "INPUT"} { return [list bterm $port] } }
  return {}
}

proc single_input {inst} {
  set inputs [lmap term [$inst getITerms] { if {[$term isInputSignal]} { set term } else continue }]
  expr {[llength $inputs] == 1 ? [lindex $inputs 0] : ""}
}

# The port that a clock net comes from, through buffers, inverters and clock gates.
set clock_roots {}
proc clock_root {net} {
  if {$net eq "NULL"} { return "none" }
  if {[dict exists $::clock_roots $net]} { return [dict get $::clock_roots $net] }
  lassign [driver_of $net] kind term
  if {$kind eq "bterm"} {
    set root [$term getName]
  } elseif {$kind eq "iterm"} {
    set inst [$term getInst]
    set next [expr {[string match ICG* [[$inst getMaster] getName]] ? [$inst findITerm CLK] : [single_input $inst]}]
    set root [expr {$next eq "" || $next eq "NULL" ? [plain [$inst getName]] : [clock_root [$next getNet]]}]
  } else {
    set root "undriven"
  }
  dict set ::clock_roots $net $root
  return $root
}

set wanted [dict get $scan_chains $level]
set chained 0
set lengths {}
set tile_chain_flops ""
if {$stage eq "prestitch"} {
  set chain_text "chains not traced before stitching"
} else {
  for {set chain 0} {$chain < $wanted} {incr chain} {
    set port [$block findBTerm "scan_out\[$chain\]"]
    if {$port eq "NULL"} { lappend problems "no port scan_out\[$chain\]"; continue }
    set net [$port getNet]
    set flop_count 0
    set segments 0
    set domains {}
    set end ""
    set start ""
    set broken ""
    set seen {}
    while {$start eq "" && $broken eq ""} {
      if {$net eq "NULL"} { set broken "open"; break }
      if {[dict exists $seen $net]} { set broken "loop at [plain [$net getName]]"; break }
      dict set seen $net 1
      lassign [driver_of $net] kind term
      if {$kind eq ""} { set broken "undriven net [plain [$net getName]]"; break }
      if {$kind eq "bterm"} {
        set start [$term getName]
        break
      }
      set inst [$term getInst]
      set master [[$inst getMaster] getName]
      set pin [[$term getMTerm] getName]
      if {[$inst findITerm SI] ne "NULL" && $pin in {Q QN}} {
        incr flop_count
        if {$end eq ""} { set end [plain [$inst getName]] }
        dict set domains [clock_root [[$inst findITerm CLK] getNet]] 1
        set net [[$inst findITerm SI] getNet]
      } elseif {$master eq "tsc_tile" && [regexp {^scan_out\[(\d+)\]$} $pin -> index]} {
        incr segments
        if {$end eq ""} { set end "[plain [$inst getName]] chain $index" }
        dict set domains [clock_root [[$inst findITerm clk] getNet]] 1
        set net [[$inst findITerm "scan_in\[$index\]"] getNet]
      } elseif {[string match TIE* $master] && $end eq ""} {
        set broken "not stitched"
      } elseif {[set input [single_input $inst]] ne ""} {
        set net [$input getNet]
      } else {
        set broken "broken at [plain [$inst getName]] ($master)"
      }
    }
    if {$broken eq "not stitched"} { lappend problems "chain $chain not stitched"; continue }
    if {$broken ne ""} { lappend problems "chain $chain $broken"; continue }
    if {$start ne "scan_in\[$chain\]"} { lappend problems "chain $chain starts at $start" }
    if {[dict size $domains] != 1} { lappend problems "chain $chain mixes clocks [join [dict keys $domains] {, }]" }
    foreach pattern $first_stage_names {
      if {[string match $pattern $end]} { lappend problems "chain $chain ends on synchronizer stage $end" }
    }
    if {$segments && $tile_chain_flops eq ""} {
      set tile_chain_flops 0
      if {![file readable $tile_def]} {
        lappend problems "no tile DEF $tile_def for the tile chain lengths"
      } else {
        set file [open $tile_def]
        set tile_flops [regexp -all -line {^\s*-\s+\S+\s+SDFH\S*} [read $file]]
        close $file
        set tile_chain_flops [expr {$tile_flops / double([dict get $scan_chains tsc_tile])}]
      }
    }
    set length [expr {$flop_count + ($segments ? $segments * $tile_chain_flops : 0)}]
    incr chained $flop_count
    dict lappend lengths [lindex [dict keys $domains] 0] $length
  }
  # The tiles' chains are joined in the RTL, so the level counts as stitched once its own flops are on chains.
  if {!$chained && [llength $flops]} {
    set problems [concat [list "chains not stitched"] [lsearch -all -inline -not $problems "chain * not stitched"]]
  } elseif {$chained != [llength $flops]} {
    lappend problems "[expr {[llength $flops] - $chained}] of [llength $flops] flops on no chain"
  }
  set spans {}
  dict for {domain chain_lengths} $lengths {
    set longest [tcl::mathfunc::max {*}$chain_lengths]
    set shortest [tcl::mathfunc::min {*}$chain_lengths]
    set spread [expr {$shortest > 0 ? 100.0 * ($longest - $shortest) / $shortest : 100.0}]
    lappend spans [format "%s %d chains of %.0f to %.0f flops" $domain [llength $chain_lengths] $shortest $longest]
    if {$spread > $scan_balance_pct} { lappend problems [format "chains on %s differ by %.1f%%" $domain $spread] }
  }
  set chain_text [join $spans "; "]
}
set ports [llength [lsearch -all [lmap port [$block getBTerms] { $port getName }] {scan_out\[*\]}]]
if {$ports != $wanted} { lappend problems "$ports scan outputs, expected $wanted" }
report scan $problems "[llength $flops] scan flops; $chain_text"

# VERDICT
verdict floorplan [expr {![llength $failures]}] $figure \
  [expr {[llength $failures] ? [join $failures "; "] : "$level at $stage: every part passed"}]

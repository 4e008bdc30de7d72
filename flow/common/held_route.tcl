source flow/common/kit.tcl
set start [clock milliseconds]

# DESIGN
# The session reads the DEF, the known way to hold special nets for the router; a design read from the
# layout database was not tried.
foreach lib [concat [kit_libs $::env(CORNER)] $::env(MACRO_LIBS)] { read_liberty $lib }
read_lef $kit_tech_lef
foreach lef [concat $kit_cell_lefs $::env(MACRO_LEFS)] { read_lef $lef }
read_def $::env(HELD_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set cell_count [llength [$block getInsts]]

# TIMING
# The routers weigh slack at the stage's corner, with the clock tree propagated and the scan enable free as
# in the stage.
source $kit_rc
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
if {$::env(SCAN_ENABLE) ne ""} { unset_case_analysis [get_ports $::env(SCAN_ENABLE)] }

proc read_lines {path} {
  if {![file exists $path]} { return {} }
  set file [open $path]
  set lines [split [string trim [read $file]] \n]
  close $file
  return [lsearch -all -inline -not -exact $lines ""]
}

# A routed net has its wire destroyed, and a held one goes back to a plain net.
set routed {}
proc route_net {net} {
  if {[$net isSpecial]} {
    foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
    $net clearSpecial
  }
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  dict set ::routed [$net getName] $net
}
foreach name [read_lines $::env(HELD_NETS)] {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "no net $name" }
  route_net $net
}
set listed [dict size $routed]

# NEIGHBOURS
# Held wires are fixed for the router, so a pin whose M2 tracks are all taken by them has no access point
# and stops the route. The nets on the two freest tracks over such a pin are routed too, and so is every
# net over a pin that an earlier session left shut in. Tracks with a clock net go last, so that the clock
# tree keeps its wires.
proc is_clock {name} { expr {[[$::block findNet $name] getSigType] eq "CLOCK"} }
set m2 [$tech findLayer M2]
set tracks [lsort -integer -unique [[$block findTrackGrid $m2] getGridY]]
set half [expr {[$m2 getWidth] / 2}]
set reach 40
set forced {}
foreach pin [read_lines $::env(HELD_PINS)] { dict set forced $pin 1 }

set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
set occupants {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $routed [$net getName]] || [$net getWire] eq "NULL"} continue
  $shapes begin [$net getWire]
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL" || ([$via getBottomLayer] ne $m2 && [$via getTopLayer] ne $m2)} continue
    } elseif {[$shape getTechLayer] ne $m2} {
      continue
    }
    set box [$shape getBox]
    set first [lsearch -sorted -integer -bisect $tracks [expr {[$box yMin] - $half}]]
    for {set index [expr {max($first, 0)}]} {$index < [llength $tracks]} {incr index} {
      set y [lindex $tracks $index]
      if {$y > [$box yMax] + $half} break
      if {$y < [$box yMin] - $half} continue
      dict lappend occupants $y [list [$box xMin] [$box xMax] [$net getName]]
    }
  }
}

set released {}
set shut 0
dict for {name net} $routed {
  foreach term [$net getITerms] {
    if {[[[$term getInst] getMaster] isBlock]} continue
    set box [$term getBBox]
    set x0 [expr {[$box xMin] - $reach}]
    set x1 [expr {[$box xMax] + $reach}]
    set options {}
    set first [lsearch -sorted -integer -bisect $tracks [$box yMin]]
    for {set index [expr {max($first, 0)}]} {$index < [llength $tracks]} {incr index} {
      set y [lindex $tracks $index]
      if {$y > [$box yMax]} break
      if {$y < [$box yMin]} continue
      set nets {}
      if {[dict exists $occupants $y]} {
        foreach occupant [dict get $occupants $y] {
          lassign $occupant low high other
          if {$high >= $x0 && $low <= $x1 && $other ni $nets} { lappend nets $other }
        }
      }
      lappend options $nets
    }
    set ranks {}
    foreach nets $options {
      set clock 0
      foreach other $nets {
        if {[is_clock $other]} { set clock 1 }
      }
      lappend ranks [list $clock [llength $nets] $nets]
    }
    set ranks [lsort -integer -index 0 [lsort -integer -index 1 $ranks]]
    if {[dict exists $forced "[[$term getInst] getName]/[[$term getMTerm] getName]"]} {
      set free {}
      foreach rank $ranks {
        if {![lindex $rank 0]} { lappend free [lindex $rank 2] }
      }
      if {![llength $free]} { set free $options }
    } elseif {[lsearch -exact $options {}] < 0} {
      set free [lmap rank [lrange $ranks 0 1] { lindex $rank 2 }]
    } else {
      continue
    }
    incr shut
    foreach nets $free {
      foreach other $nets { dict set released $other 1 }
    }
  }
}
foreach name [dict keys $released] {
  if {![dict exists $routed $name]} { route_net [$block findNet $name] }
}
puts "held route: $listed nets listed, [expr {[dict size $routed] - $listed}] neighbours added for $shut pins shut in"

# HELD NETS
# Every other wired net becomes special, its wire shapes and vias copied one for one into special wires.
# The shapes carry the wire-end extensions, and a via goes back to its origin from its outline. Each net is
# also filed under the squares of 2 um that its shapes touch, to find it near a violation.
set square 2000
set squares {}
proc hold_net {net} {
  set swire [odb::dbSWire_create $net ROUTED]
  $::shapes begin [$net getWire]
  while {[$::shapes next $::shape]} {
    set box [$::shape getBox]
    if {[$::shape isVia]} {
      set via [$::shape getTechVia]
      if {$via eq "NULL"} { set via [$::shape getVia] }
      set outline [$via getBBox]
      odb::dbSBox_create $swire $via [expr {[$box xMin] - [$outline xMin]}] [expr {[$box yMin] - [$outline yMin]}] NONE
    } else {
      odb::dbSBox_create $swire [$::shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
    }
    for {set x [expr {[$box xMin] / $::square}]} {$x <= [$box xMax] / $::square} {incr x} {
      for {set y [expr {[$box yMin] / $::square}]} {$y <= [$box yMax] / $::square} {incr y} {
        dict set ::squares $x,$y [$net getName] 1
      }
    }
  }
  odb::dbWire_destroy [$net getWire]
  $net setSpecial
}
set held 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $routed [$net getName]] || [$net getWire] eq "NULL"} continue
  hold_net $net
  incr held
}
puts "held route: $held nets held, [dict size $routed] nets to route"

# WIRE RECORD
# One line for each op of the wire decoder, which the wire encoder takes back as it stands. A path under a
# non-default rule is marked.
set decoder [odb::dbWireDecoder]
set opcodes {}
foreach code {PATH JUNCTION SHORT VWIRE POINT POINT_EXT VIA TECH_VIA RECT ITERM BTERM RULE END_DECODE} {
  dict set opcodes [set odb::dbWireDecoder_$code] $code
}
proc wire_record {net} {
  set lines [list "net [$net getName]"]
  set wire [$net getWire]
  if {$wire eq "NULL"} { return $lines }
  $::decoder begin $wire
  while {[set code [dict get $::opcodes [$::decoder next]]] ne "END_DECODE"} {
    switch $code {
      PATH {
        set rule [expr {[$::decoder peek] == $odb::dbWireDecoder_RULE ? " rule" : ""}]
        lappend lines "path [[$::decoder getLayer] getName] [$::decoder getWireType]$rule"
      }
      POINT { lappend lines "point [$::decoder getPoint]" }
      POINT_EXT { lappend lines "point [$::decoder getPoint_ext]" }
      TECH_VIA { lappend lines "via [[$::decoder getTechVia] getName]" }
      VIA { lappend lines "block_via [[$::decoder getVia] getName]" }
      RECT { lappend lines "rect [$::decoder getRect]" }
      RULE - ITERM - BTERM {}
      default { error "net [$net getName]: no record for the wire's $code" }
    }
  }
  return $lines
}

# ROUTE
set_routing_layers -signal $::env(HELD_SIGNAL_LAYERS) -clock $::env(HELD_CLOCK_LAYERS)
# The held wires fill the gcells around the new cells, so the global route may end with overflow there. The
# detailed route clears it.
proc route {} {
  global_route -congestion_report_file $::env(HELD_CONGESTION) -allow_congestion
  detailed_route -output_drc $::env(HELD_DRC)
}
route

# CLEAN-UP
# Violations are routed again in passes of their own. The nets that a violation names, held or routed, are
# routed anew, and every other routed net is held as it stands. A violation that names no held net takes
# the held nets near it as well, on its layer and the two either side, to give the router room. Held clock
# nets stay.
set margin 50
set saved {}
proc levels {layers} { lmap layer $layers { [$::tech findLayer $layer] getNumber } }
proc nets_near {x0 y0 x1 y1 level} {
  set found {}
  for {set x [expr {($x0 - $::margin) / $::square}]} {$x <= ($x1 + $::margin) / $::square} {incr x} {
    for {set y [expr {($y0 - $::margin) / $::square}]} {$y <= ($y1 + $::margin) / $::square} {incr y} {
      if {![dict exists $::squares $x,$y]} continue
      foreach name [dict keys [dict get $::squares $x,$y]] {
        set net [$::block findNet $name]
        if {![$net isSpecial] || [dict exists $found $name] || [is_clock $name]} continue
        foreach swire [$net getSWires] {
          foreach box [$swire getWires] {
            if {[$box xMax] < $x0 - $::margin || [$box xMin] > $x1 + $::margin ||
                [$box yMax] < $y0 - $::margin || [$box yMin] > $y1 + $::margin} continue
            if {[$box isVia]} {
              set via [$box getTechVia]
              if {$via eq "NULL"} { set via [$box getBlockVia] }
              set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
            } else {
              set layers [list [[$box getTechLayer] getName]]
            }
            foreach shape_level [levels $layers] {
              if {abs($shape_level - $level) <= 2} { dict set found $name $net }
            }
          }
        }
      }
    }
  }
  return $found
}
set dbu [$tech getDbUnitsPerMicron]
set pattern {srcs: ([^\n]*)\n[^\n]*?bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)}
for {set pass 1} {$pass <= 4 && [detailed_route_num_drvs] > 0} {incr pass} {
  set file [open $::env(HELD_DRC)]
  set report [read $file]
  close $file
  set again {}
  foreach {- sources x0 y0 x1 y1 layer} [regexp -all -inline $pattern $report] {
    set named 0
    foreach source [split $sources " "] {
      if {![string match net:* $source]} continue
      set net [$block findNet [string range $source 4 end]]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      if {![dict exists $routed [$net getName]]} {
        if {[$net getSigType] eq "CLOCK"} continue
        set named 1
      }
      dict set again [$net getName] $net
    }
    if {!$named && [$tech findLayer $layer] ne "NULL"} {
      lassign [lmap value [list $x0 $y0 $x1 $y1] { expr {round($value * $dbu)} }] x0 y0 x1 y1
      set again [dict merge $again [nets_near $x0 $y0 $x1 $y1 [levels $layer]]]
    }
  }
  set added 0
  dict for {name net} $again {
    if {![dict exists $routed $name]} { incr added }
    dict unset saved $name
    route_net $net
  }
  set kept 0
  dict for {name net} $routed {
    if {[dict exists $again $name] || [dict exists $saved $name]} continue
    dict set saved $name [wire_record $net]
    if {[$net getWire] ne "NULL"} { hold_net $net }
    incr kept
  }
  puts "held route: pass $pass on [detailed_route_num_drvs] violations, [dict size $again] nets routed anew\
    ($added neighbours), $kept held as routed"
  route
}
# A diode or repeater that the route adds for an antenna would not reach the design.
if {[llength [$block getInsts]] != $cell_count} { error "the route added cells" }

set out [open $::env(HELD_OUTPUT) w]
puts $out "violations [detailed_route_num_drvs]"
dict for {name net} $routed {
  set lines [expr {[dict exists $saved $name] ? [dict get $saved $name] : [wire_record $net]}]
  puts $out [join $lines \n]
}
close $out
puts [format "held route: %d nets routed, %d violations, %.1f s" [dict size $routed] [detailed_route_num_drvs] \
  [expr {([clock milliseconds] - $start) / 1000.0}]]

source flow/common/open.tcl

# BUMPS
# VDD and VSS bumps each stand on a 30 um square array, the VSS array half a step off in x and y, so that the
# nearest bumps are 21 um apart. The two arrays together are centred on the die, which keeps the outer VSS rows
# from lying a whole pitch further from one edge than from the other. A bump feeds its net at the pad's 10 um
# square: the sign-off takes three points on every M9 strap of the net under the pad.
set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]
set bump_pitch 30.0
set pad 10.0

# M9 straps of each supply net, as {x0 x1 y0 y1} in microns
set straps {}
foreach net {VDD VSS} {
  set found {}
  foreach wire [[$block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      lappend found [lmap dbu [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]] { ord::dbu_to_microns $dbu }]
    }
  }
  if {![llength $found]} { error "no M9 straps on $net" }
  dict set straps $net $found
}

set text "\[power\]\n"
set half_pitch [expr {$bump_pitch / 2}]
set first_x [expr {($die_width - floor(($die_width - $pad) / $half_pitch) * $half_pitch) / 2}]
set first_y [expr {($die_height - floor(($die_height - $pad) / $half_pitch) * $half_pitch) / 2}]
foreach net {VDD VSS} shift {0 1} {
  set points {}
  set bumps 0
  for {set i 0} {$first_x + ($i + $shift / 2.0) * $bump_pitch + $pad / 2 <= $die_width} {incr i} {
    for {set j 0} {$first_y + ($j + $shift / 2.0) * $bump_pitch + $pad / 2 <= $die_height} {incr j} {
      set x [expr {$first_x + ($i + $shift / 2.0) * $bump_pitch}]
      set y [expr {$first_y + ($j + $shift / 2.0) * $bump_pitch}]
      set fed 0
      foreach strap [dict get $straps $net] {
        lassign $strap x0 x1 y0 y1
        set middle [expr {($x0 + $x1) / 2}]
        if {abs($middle - $x) > $pad / 2 || $y < $y0 || $y > $y1} continue
        foreach offset [list [expr {-0.4 * $pad}] 0 [expr {0.4 * $pad}]] {
          lappend points [format {["M9", %.3f, %.3f]} $middle [expr {$y + $offset}]]
        }
        incr fed
      }
      if {!$fed} { error "the $net bump at $x $y covers no M9 strap of its net" }
      incr bumps
    }
  }
  puts "$net: $bumps bumps, [llength $points] feed points"
  append text "sources.$net = \[\n  [join $points ",\n  "]\n\]\n"
}

set out [open $::env(REPORT) w]
puts -nonewline $out $text
close $out

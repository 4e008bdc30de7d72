set scan_flop_master {^SDFH}
set scan_buffer_master {^(BUF|HB)}
set clock_gate_master {^ICG}

# HELPERS
proc scan_driver {net} {
  foreach term [$net getITerms] { if {[$term isOutputSignal]} { return [list iterm $term] } }
  foreach port [$net getBTerms] { if {[$port getIoType] eq "INPUT"} { return [list bterm $port] } }
  return {}
}

proc port_xy {port} {
  set box [[lindex [$port getBPins] 0] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc pin_xy {term} { lrange [$term getAvgXY] 1 2 }

proc inst_xy {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {from to} {
  expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}
}

proc buffer_input {inst} {
  if {![regexp $::scan_buffer_master [[$inst getMaster] getName]]} { return "" }
  set inputs [lmap term [$inst getITerms] { if {[$term isInputSignal]} { set term } else continue }]
  expr {[llength $inputs] == 1 ? [lindex $inputs 0] : ""}
}

proc buffer_output {inst} {
  foreach term [$inst getITerms] { if {[$term isOutputSignal]} { return $term } }
  error "[$inst getName] has no output"
}

proc is_tile_scan_output {term chain_name} {
  upvar $chain_name tile_chain
  expr {[[[$term getInst] getMaster] isBlock] && [scan [[$term getMTerm] getName] "$::env(SCAN_OUT)\[%d\]" tile_chain] == 1}
}

# Walks chain INDEX back from its scan output to its scan input. The top flops after the last tile are the part
# that is ordered. The head is the net that feeds the first of them (a tile's scan output, or the buffer of the
# scan input port) and the tail is the pin that the last of them drives (the buffer of the scan output port,
# or the port itself). The other buffers on the way only serve the links as they are.
proc scan_chain {index} {
  set port [$::block findBTerm $::env(SCAN_OUT)\[$index\]]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} { error "$::env(SCAN_OUT)\[$index\] is missing or not driven" }
  set net [$port getNet]
  set tail $port
  set capture [port_xy $port]
  lassign [scan_driver $net] kind term
  if {$kind eq "iterm" && [set input [buffer_input [$term getInst]]] ne ""} {
    set tail $input
    set capture [pin_xy $input]
    set net [$input getNet]
  }
  set end $capture

  # Top flops
  set flops {}
  set cells {}
  set link {}
  set length 0
  set tiles 0
  while 1 {
    if {$net eq "NULL"} { error "scan chain $index is open" }
    lassign [scan_driver $net] kind term
    if {$kind eq ""} { error "scan chain $index: net [$net getName] has no driver" }
    if {$kind eq "bterm"} {
      if {[llength $link]} {
        set output [buffer_output [lindex $link end]]
        set link [lrange $link 0 end-1]
        set head [$output getNet]
        set launch [pin_xy $output]
      } else {
        set head $net
        set launch [port_xy $term]
      }
      break
    }
    set inst [$term getInst]
    if {[$inst findITerm SI] ne "NULL" && [[$term getMTerm] getName] in {Q QN}} {
      set flops [linsert $flops 0 $inst]
      set length [expr {$length + [distance [pin_xy $term] $capture]}]
      set capture [pin_xy [$inst findITerm SI]]
      lappend cells {*}$link
      set link {}
      set net [[$inst findITerm SI] getNet]
    } elseif {[is_tile_scan_output $term tile_chain]} {
      set head $net
      set launch [pin_xy $term]
      break
    } elseif {[set input [buffer_input $inst]] ne ""} {
      lappend link $inst
      set net [$input getNet]
    } else {
      error "scan chain $index is broken at [$inst getName] ([[$inst getMaster] getName])"
    }
  }
  lappend cells {*}$link
  set length [expr {$length + [distance $launch $capture]}]

  # Tile chains
  while {$kind eq "iterm"} {
    set inst [$term getInst]
    if {[is_tile_scan_output $term tile_chain]} {
      incr tiles
      set net [[$inst findITerm $::env(SCAN_IN)\[$tile_chain\]] getNet]
    } elseif {[set input [buffer_input $inst]] ne ""} {
      set net [$input getNet]
    } else {
      error "scan chain $index has [$inst getName] ahead of its tiles"
    }
    if {$net eq "NULL"} { error "scan chain $index is open among its tiles" }
    lassign [scan_driver $net] kind term
    if {$kind eq ""} { error "scan chain $index: net [$net getName] has no driver" }
  }
  if {[$term getName] ne "$::env(SCAN_IN)\[$index\]"} { error "scan chain $index starts at [$term getName]" }

  dict create flops $flops cells $cells head $head launch $launch tail $tail capture $end length $length tiles $tiles
}

proc clock_arrival {pin} {
  with_output_to_variable text [list report_arrival -scene FF -digits 3 $pin]
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { error "no clock arrival at [get_full_name $pin]" }
  expr {($early + $late) / 2}
}

proc clock_parent {inst} {
  set input [$inst findITerm CLK]
  if {![regexp $::clock_gate_master [[$inst getMaster] getName]]} {
    set inputs [lmap term [$inst getITerms] { if {[$term isInputSignal]} { set term } else continue }]
    if {[llength $inputs] != 1} { error "clock cell [$inst getName] has [llength $inputs] inputs" }
    set input [lindex $inputs 0]
  }
  lassign [scan_driver [$input getNet]] kind term
  expr {$kind eq "iterm" ? [[$term getInst] getName] : ""}
}

# CHAINS AS STITCHED
set scan_flops 0
foreach inst [$block getInsts] {
  if {[regexp $scan_flop_master [[$inst getMaster] getName]]} { incr scan_flops }
}
set chains {}
set chained {}
for {set index 0} {$index < $::env(SCAN_CHAINS)} {incr index} {
  set chain [scan_chain $index]
  foreach flop [dict get $chain flops] {
    if {[dict exists $chained [$flop getName]]} { error "[$flop getName] is on chains [dict get $chained [$flop getName]] and $index" }
    dict set chained [$flop getName] $index
  }
  dict set chains $index $chain
}
if {[dict size $chained] != $scan_flops} {
  error "[expr {$scan_flops - [dict size $chained]}] of $scan_flops scan flops are on no chain after its tiles"
}

# SYNCHRONIZER PAIRS
set second_stages {}
dict for {name index} $chained {
  if {![regsub {(sync(_stage)?)1(\\?\$|$)} $name {\12\3} partner]} continue
  if {![dict exists $chained $partner]} { error "$name has no second stage on a chain" }
  if {[dict get $chained $partner] != $index} { error "$name and $partner are on different chains" }
  dict set second_stages $name [$block findInst $partner]
}
set seconds [lmap inst [dict values $second_stages] { $inst getName }]

# LEAVES AND ARRIVALS
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set leaf_of {}
set arrival_of {}
set parent_of {}
dict for {name index} $chained {
  lassign [scan_driver [[[$block findInst $name] findITerm CLK] getNet]] kind term
  if {$kind ne "iterm"} { error "$name has no clock leaf" }
  set node [[$term getInst] getName]
  dict set leaf_of $name $node
  dict set arrival_of $name [clock_arrival [get_pins $name/CLK]]
  while {$node ne "" && ![dict exists $parent_of $node]} {
    set parent [clock_parent [$block findInst $node]]
    dict set parent_of $node $parent
    set node $parent
  }
}

# GROUP ORDER
# The groups follow the clock tree depth first, because a hold check between two leaves credits back only the
# clock path that they share. On this tree two leaves that part near the root need the capture about 20 ps
# ahead of the launch to go without padding, against a few ps for two leaves of one buffer. At each buffer the
# next branch is the latest at FF of those within 5 um of the nearest, so that crossings between neighbouring
# branches go from a later leaf to an earlier one, and the branch with the group nearest the tail comes last.
set reach [ord::microns_to_dbu 5.0]
proc order_branch {node} {
  global groups group_xy branch_children branch_xy branch_arrival last_branches reach group_order position
  if {[dict exists $groups $node]} {
    lappend group_order $node
    set position [dict get $group_xy $node]
  }
  set branches {}
  set last {}
  foreach branch [dict get $branch_children $node] {
    if {$branch in $last_branches} { lappend last $branch } else { lappend branches $branch }
  }
  while {[llength $branches]} {
    set nearest [tcl::mathfunc::min {*}[lmap branch $branches { distance $position [dict get $branch_xy $branch] }]]
    set pick ""
    foreach branch $branches {
      if {[distance $position [dict get $branch_xy $branch]] > $nearest + $reach} continue
      if {$pick eq "" || [dict get $branch_arrival $branch] > [dict get $branch_arrival $pick]} { set pick $branch }
    }
    set branches [lsearch -all -inline -not -exact $branches $pick]
    order_branch $pick
  }
  foreach branch $last { order_branch $branch }
}

# THREADING
# The first flop after the tiles captures from inside a tile, whose scan output switches after the tile's own
# tree and output stage, well after any leaf of the top. It is therefore chosen by place alone. The links from
# the scan inputs and into the scan outputs are not timed in the functional mode, and the last flop is the one
# nearest the output port.
set summary {}
dict for {index chain} $chains {
  set flops [dict get $chain flops]
  if {![llength $flops]} continue

  # Groups of leaves
  set groups {}
  foreach flop $flops {
    set name [$flop getName]
    if {$name in $seconds} continue
    set unit [list $flop]
    if {[dict exists $second_stages $name]} { lappend unit [dict get $second_stages $name] }
    dict lappend groups [dict get $leaf_of $name] $unit
  }

  # Branches above the groups
  set group_xy {}
  set totals {}
  set branch_children {}
  dict for {leaf units} $groups {
    set members [concat {*}$units]
    set count [llength $members]
    set x_sum 0
    set y_sum 0
    foreach flop $members {
      lassign [inst_xy $flop] x_flop y_flop
      incr x_sum $x_flop
      incr y_sum $y_flop
    }
    set arrival_sum [tcl::mathop::+ {*}[lmap flop $members { dict get $arrival_of [$flop getName] }]]
    dict set group_xy $leaf [list [expr {$x_sum / $count}] [expr {$y_sum / $count}]]
    set child ""
    set node $leaf
    while 1 {
      if {![dict exists $totals $node]} {
        dict set totals $node {0 0 0.0 0}
        dict set branch_children $node {}
      }
      lassign [dict get $totals $node] x_total y_total arrival_total count_total
      dict set totals $node [list [expr {$x_total + $x_sum}] [expr {$y_total + $y_sum}] \
        [expr {$arrival_total + $arrival_sum}] [expr {$count_total + $count}]]
      if {$child ne "" && $child ni [dict get $branch_children $node]} { dict lappend branch_children $node $child }
      if {$node eq ""} break
      set child $node
      set node [dict get $parent_of $node]
    }
  }
  set branch_xy {}
  set branch_arrival {}
  dict for {node total} $totals {
    lassign $total x_total y_total arrival_total count_total
    dict set branch_xy $node [list [expr {$x_total / $count_total}] [expr {$y_total / $count_total}]]
    dict set branch_arrival $node [expr {$arrival_total / $count_total}]
  }

  # Branch order
  set end_group ""
  dict for {leaf xy} $group_xy {
    set gap [distance $xy [dict get $chain capture]]
    if {$end_group eq "" || $gap < $end_gap} {
      set end_group $leaf
      set end_gap $gap
    }
  }
  set last_branches {}
  for {set node $end_group} {$node ne ""} {set node [dict get $parent_of $node]} { lappend last_branches $node }
  set group_order {}
  set position [dict get $chain launch]
  order_branch ""
  if {[llength $group_order] != [dict size $groups]} { error "scan chain $index: [llength $group_order] of [dict size $groups] groups ordered" }

  # Flop order
  set order {}
  set position [dict get $chain launch]
  foreach leaf $group_order {
    set units [dict get $groups $leaf]
    set final ""
    if {$leaf eq $end_group} {
      foreach unit $units {
        set gap [distance [inst_xy [lindex $unit end]] [dict get $chain capture]]
        if {$final eq "" || $gap < $final_gap} {
          set final $unit
          set final_gap $gap
        }
      }
      set units [lsearch -all -inline -not -exact $units $final]
    }
    while {[llength $units]} {
      set pick ""
      foreach unit $units {
        set gap [distance $position [inst_xy [lindex $unit 0]]]
        if {$pick eq "" || $gap < $pick_gap} {
          set pick $unit
          set pick_gap $gap
        }
      }
      set units [lsearch -all -inline -not -exact $units $pick]
      lappend order {*}$pick
      set position [inst_xy [lindex $pick end]]
    }
    lappend order {*}$final
  }
  if {[llength $order] != [llength $flops]} { error "scan chain $index: [llength $order] of [llength $flops] flops ordered" }

  # Links
  set net [dict get $chain head]
  foreach flop $order {
    set input [$flop findITerm SI]
    $input disconnect
    $input connect $net
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block [$flop getName]_scan]
      [$flop findITerm QN] connect $net
    }
  }
  set tail [dict get $chain tail]
  $tail disconnect
  $tail connect $net

  # Old link buffers
  # A buffer of the old links that now drives nothing goes, and the design repair buffers the new links where
  # they need it. A buffer that still drives other loads stays.
  set removed 0
  set cells [dict get $chain cells]
  set changed 1
  while {$changed} {
    set changed 0
    foreach cell $cells {
      set output [[buffer_output $cell] getNet]
      if {$output ne "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]])} continue
      set nets [lmap term [$cell getITerms] { if {[$term getNet] ne "NULL"} { $term getNet } else continue }]
      odb::dbInst_destroy $cell
      foreach old $nets {
        if {![llength [$old getITerms]] && ![llength [$old getBTerms]]} { odb::dbNet_destroy $old }
      }
      set cells [lsearch -all -inline -not -exact $cells $cell]
      incr removed
      set changed 1
      break
    }
  }
  dict set summary $index [list [dict get $chain length] $removed]
}

# CHECK AND REPORT
set rechained 0
dict for {index chain} $chains {
  set after [scan_chain $index]
  set names [lmap flop [dict get $after flops] { $flop getName }]
  if {[lsort [lmap flop [dict get $chain flops] { $flop getName }]] ne [lsort $names]} { error "scan chain $index changed its flops" }
  if {[dict get $after tiles] != [dict get $chain tiles]} { error "scan chain $index changed its tile chains" }
  incr rechained [llength $names]
  dict for {first second} $second_stages {
    set at [lsearch -exact $names $first]
    if {$at >= 0 && [lindex $names $at+1] ne [$second getName]} { error "$first is not followed by its second stage" }
  }
  if {![llength $names]} continue

  set runs 1
  set later 0
  set worst 0.0
  foreach launch [lrange $names 0 end-1] capture [lrange $names 1 end] {
    if {[dict get $leaf_of $launch] eq [dict get $leaf_of $capture]} continue
    incr runs
    set lateness [expr {[dict get $arrival_of $capture] - [dict get $arrival_of $launch]}]
    if {$lateness > 0} {
      incr later
      set worst [expr {max($worst, $lateness)}]
    }
  }
  lassign [dict get $summary $index] before removed
  puts [format "scan order chain %d: %d flops in %d groups, %d crossings, %d with a later capture (worst %.1f ps),\
    links %.0f um before and %.0f um after, %d old link buffers removed" $index [llength $names] $runs \
    [expr {$runs - 1}] $later $worst [ord::dbu_to_microns $before] [ord::dbu_to_microns [dict get $after length]] $removed]
}
if {$rechained != $scan_flops} { error "$rechained of $scan_flops scan flops on chains after the new order" }

source flow/common/open.tcl

# SCAN STITCHING
# Chain j (0 to 7) already runs from scan_in[j] through the four chains of tiles 2j and 2j+1. It goes on
# through one share of the top's core_clk flops, cut into vertical strips of equal count from west to east,
# and ends on scan_out[j]. Chain 8 holds the pclk flops. A synchronizer's second stage always follows its
# first, so that the first stage feeds nothing but the second and no chain ends on it.
set block [ord::get_db_block]

proc find_port {name} {
  set port [$::block findBTerm $name]
  if {$port eq "NULL"} { error "no port $name" }
  return $port
}

# The port that clocks a flop, through clock gates and buffers.
proc clock_root {term} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$term getNet]
    if {$net eq "NULL"} { return "" }
    foreach port [$net getBTerms] { return [$port getName] }
    set driver ""
    foreach candidate [$net getITerms] { if {[$candidate isOutputSignal]} { set driver $candidate } }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    if {[regexp {^ICG} [[$inst getMaster] getName]]} {
      set term [$inst findITerm CLK]
    } else {
      set inputs [lmap candidate [$inst getITerms] { if {[$candidate isInputSignal]} { set candidate } else continue }]
      if {[llength $inputs] != 1} { return "" }
      set term [lindex $inputs 0]
    }
  }
  return ""
}

set domains {}
foreach inst [$block getInsts] {
  if {![regexp {^SDFH} [[$inst getMaster] getName]]} continue
  set root [clock_root [$inst findITerm CLK]]
  if {$root ni {clk pclk}} { error "[$inst getName] is clocked from '$root'" }
  set box [$inst getBBox]
  dict lappend domains $root [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
foreach root {clk pclk} {
  if {![dict exists $domains $root]} { error "no scan flops on $root" }
}

# A synchronizer's second stage leaves the lists and comes back right behind its first stage.
set second_stage {}
foreach root {clk pclk} {
  set names [lmap flop [dict get $domains $root] { [lindex $flop 0] getName }]
  set seconds {}
  foreach flop [dict get $domains $root] {
    set name [[lindex $flop 0] getName]
    if {![regsub {(sync(_stage)?)1(\\?\$|$)} $name {\12\3} partner]} continue
    set at [lsearch -exact $names $partner]
    if {$at < 0} { error "$name has no second stage on the same clock" }
    dict set second_stage $name [lindex [dict get $domains $root] $at 0]
    lappend seconds $partner
  }
  dict set domains $root [lmap flop [dict get $domains $root] {
    if {[[lindex $flop 0] getName] in $seconds} continue
    set flop
  }]
}

# Threads the flops in order from a net onto a port, which loses whatever drove it before.
proc thread {net order out} {
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $::block [$inst getName]_scan]
      [$inst findITerm QN] connect $net
    }
  }
  set port [find_port $out]
  set old [$port getNet]
  if {$old ne "NULL"} {
    $port disconnect
    foreach term [$old getITerms] {
      set inst [$term getInst]
      if {[regexp {^TIE} [[$inst getMaster] getName]]} { odb::dbInst_destroy $inst }
    }
    if {![llength [$old getITerms]] && ![llength [$old getBTerms]]} { odb::dbNet_destroy $old }
  }
  $port connect $net
  return [llength $order]
}

# Orders a strip up its west half and down its east half.
proc serpentine {strip} {
  set strip [lsort -integer -index 1 $strip]
  set half [expr {[llength $strip] / 2}]
  set order [concat [lsort -integer -index 2 [lrange $strip 0 [expr {$half - 1}]]] \
                    [lsort -integer -decreasing -index 2 [lrange $strip $half end]]]
  set chain {}
  foreach flop $order {
    set inst [lindex $flop 0]
    lappend chain $inst
    if {[dict exists $::second_stage [$inst getName]]} { lappend chain [dict get $::second_stage [$inst getName]] }
  }
  return $chain
}

# CORE CHAINS
set core [lsort -integer -index 1 [dict get $domains clk]]
set first 0
for {set chain 0} {$chain < 8} {incr chain} {
  set last [expr {(($chain + 1) * [llength $core]) / 8}]
  set strip [lrange $core $first [expr {$last - 1}]]
  set first $last
  # The tile chains end on the net that drives scan_out[chain] now.
  set head [[find_port $::env(SCAN_OUT)\[$chain\]] getNet]
  if {$head eq "NULL"} { error "$::env(SCAN_OUT)\[$chain\] is not driven" }
  set count [thread $head [serpentine $strip] $::env(SCAN_OUT)\[$chain\]]
  puts "scan chain $chain: tiles [expr {2 * $chain}] and [expr {2 * $chain + 1}], then $count top flops"
}

# APB CHAIN
set port [find_port $::env(SCAN_IN)\[8\]]
set head [$port getNet]
if {$head eq "NULL"} {
  set head [odb::dbNet_create $block $::env(SCAN_IN)_8]
  $port connect $head
}
set count [thread $head [serpentine [dict get $domains pclk]] $::env(SCAN_OUT)\[8\]]
puts "scan chain 8: $count pclk flops"

save

source flow/common/open.tcl

# SCAN STITCHING
# The flops are parted into vertical strips of equal count, one chain each, from west to east. A chain runs
# up the west half of its strip and back down the east half, so that both of its ends lie on the south edge.
set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)
set flops {}
foreach inst [$block getInsts] {
  if {![regexp {^SDFH} [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
if {[llength $flops] < $chains} { error "[llength $flops] scan flops for $chains chains" }
set flops [lsort -integer -index 1 $flops]

proc find_port {block name} {
  set port [$block findBTerm $name]
  if {$port eq "NULL"} { error "no port $name" }
  return $port
}

set first 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set last [expr {(($chain + 1) * [llength $flops]) / $chains}]
  set strip [lrange $flops $first [expr {$last - 1}]]
  set first $last
  set half [expr {[llength $strip] / 2}]
  set order [concat [lsort -integer -index 2 [lrange $strip 0 [expr {$half - 1}]]] \
                    [lsort -integer -decreasing -index 2 [lrange $strip $half end]]]
  set order [lmap flop $order { lindex $flop 0 }]

  # Scan in
  set port [find_port $block $::env(SCAN_IN)\[$chain\]]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $::env(SCAN_IN)_$chain]
    $port connect $net
  }

  # Flop to flop
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block [$inst getName]_qn]
      [$inst findITerm QN] connect $net
    }
  }

  # Scan out: the tie cell that held the port low goes.
  set port [find_port $block $::env(SCAN_OUT)\[$chain\]]
  set old [$port getNet]
  if {$old ne "NULL"} {
    foreach term [$old getITerms] {
      set inst [$term getInst]
      if {![regexp {^TIE} [[$inst getMaster] getName]]} { error "$::env(SCAN_OUT)\[$chain\] is driven by [$inst getName]" }
      odb::dbInst_destroy $inst
    }
    $port disconnect
    odb::dbNet_destroy $old
  }
  $port connect $net
  puts "scan chain $chain: [llength $order] flops"
}

save

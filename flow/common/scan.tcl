source flow/common/open.tcl

# SCAN SWAP
# Each DFFHQN becomes the SDFH of the same drive and threshold. Both store the complement of D on QN, so the
# register keeps its polarity and its name. SI stays open until the chains are stitched after placement.
set db [ord::get_db]
set block [ord::get_db_block]
set enable [$block findBTerm $::env(SCAN_ENABLE)]
if {$enable eq "NULL"} { error "no port $::env(SCAN_ENABLE)" }
set enable_net [$enable getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block $::env(SCAN_ENABLE)]
  $enable connect $enable_net
}

set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^SDFH} $master]} {
    incr kept
    continue
  }
  if {![regexp {^DFFHQN(x[0-9]+)(_ASAP7_75t_[A-Z]+)$} $master -> drive suffix]} {
    if {[regexp {^DFF} $master]} { error "[$inst getName] ($master) has no scan twin" }
    continue
  }
  set scan [$db findMaster SDFH$drive$suffix]
  if {$scan eq "NULL"} { error "no master SDFH$drive$suffix" }
  set name [$inst getName]
  set nets {}
  foreach term {D CLK QN} { lappend nets $term [[$inst findITerm $term] getNet] }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $scan $name]
  foreach {term net} $nets { [$inst findITerm $term] connect $net }
  [$inst findITerm SE] connect $enable_net
  incr swapped
}
puts "scan swap: $swapped flops swapped, $kept already scan flops"
if {$swapped + $kept == 0} { error "no flops to swap" }

global_connect

save

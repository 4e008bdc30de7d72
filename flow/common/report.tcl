source flow/common/open.tcl

set block [ord::get_db_block]
set text ""
proc section {title body} {
  append ::text "\n== $title\n" $body
}
proc captured {args} {
  with_output_to_variable output $args
  return $output
}

# TIMING
set placed 0
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && ![string match PHY_* [$inst getName]]} { set placed 1; break }
}
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} { set routed 1; break }
}
if {$routed} {
  extract_parasitics -ext_model_file $kit_rcx_rules -for_timing
  set wires "extracted parasitics"
} elseif {$placed} {
  estimate_parasitics -placement
  set wires "placement parasitics"
} else {
  set wires "no wires"
}
if {$::clock_tree_built} {
  read_constraints
  append wires ", propagated clock"
}
section "Timing at $::env(CORNER), $wires" [captured report_worst_slack -max -digits 1][captured report_tns -digits 1][captured report_worst_slack -min -digits 1]

# Worst setup slack of each register group, named by the leading word of the register's own name.
set worst {}
foreach pin [all_registers -data_pins] {
  set slack [get_property $pin slack_max]
  if {$slack > 1e20} continue
  set leaf [lindex [split [get_full_name [$pin instance]] ./] end]
  regexp {^[A-Za-z]+[0-9]*} $leaf group
  if {![dict exists $worst $group] || $slack < [lindex [dict get $worst $group] 0]} {
    dict set worst $group [list $slack [get_full_name $pin]]
  }
}
foreach port [all_outputs] {
  set slack [get_property $port slack_max]
  if {$slack > 1e20} continue
  if {![dict exists $worst ports] || $slack < [lindex [dict get $worst ports] 0]} {
    dict set worst ports [list $slack [get_full_name $port]]
  }
}
set lines [format "%-10s %10s  %s\n" group "slack ps" endpoint]
foreach entry [lsort -real -index 1 [lmap {group value} $worst { list $group [lindex $value 0] [lindex $value 1] }]] {
  lassign $entry group slack pin
  append lines [format "%-10s %10.1f  %s\n" $group $slack $pin]
}
section "Worst setup slack by register group" $lines

section "Worst paths" [captured report_checks -path_delay max -group_path_count 3 \
  -format full_clock_expanded -fields {slew capacitance fanout} -digits 1]

# CELLS
set cells 0
set flops 0
set slvt 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} continue
  set name [$master getName]
  if {[regexp {^(FILLER|DECAP|TAPCELL)} $name]} continue
  incr cells
  if {[regexp {^(DFF|SDF)} $name]} { incr flops }
  if {[string match *_SL $name]} { incr slvt }
  set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
section "Cells" [format "cells %d\nflops %d\nSLVT %d (%.1f%%)\ncell area %.1f um2\ncore area %.1f um2\nutilization %.1f%% (taps, fill and decap left out)\n" \
  $cells $flops $slvt [expr {100.0 * $slvt / max($cells, 1)}] $area $core_area [expr {100.0 * $area / $core_area}]]

section "Limits" [captured report_check_types -max_slew -max_capacitance -max_fanout]

# The flow leaves scan_en free so that shift paths are repaired; the functional mode holds it at 0.
if {[llength [get_ports -quiet scan_en]]} { set_case_analysis 0 [get_ports scan_en] }
section "Unconstrained endpoints" [captured check_setup -unconstrained_endpoints -verbose]

# SUPPLY
set supply ""
foreach net {VDD VSS} {
  append supply [captured check_power_grid -net $net]
}
section "Supply nets" $supply

set out [open $::env(REPORT) w]
puts $out [string trimleft $text]
close $out

source flow/common/open.tcl

if {!$::clock_tree_built} { error "$::env(INPUT) has no clock tree" }
set block [ord::get_db_block]

# PARASITICS
# A routed database is timed with the hand-off SPEF, as the sign-off reads it; a placed one with estimates.
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  set source "extracted ($::env(SPEF))"
  read_spef $::env(SPEF)
  read_constraints
  read_spef $::env(SPEF)
} else {
  set source "placement estimates"
  estimate_parasitics -placement
  read_constraints
}
set_propagated_clock [all_clocks]
if {[llength [get_ports -quiet scan_en]]} { set_case_analysis 0 [get_ports scan_en] }

# ARRIVALS
# Midway between early and late arrival, which takes the 5% derate out.
proc arrival_at {pin} {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no core_clk arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2}
}

set port_patterns {in_reg* out_reg* pass_entry* pass_exit* u_rst_sync.sync1*}
set registers {}
set ports {}
foreach pin [all_registers -clock core_clk -rise_clock core_clk -edge_triggered -clock_pins] {
  if {[get_property [$pin instance] ref_name] in {fakeram_256x64 tsc_tile}} continue
  set time [arrival_at $pin]
  lappend registers $time
  set name [get_full_name [$pin instance]]
  foreach pattern $port_patterns { if {[string match $pattern $name]} { lappend ports $time; break } }
}
if {![llength $ports]} { error "no port registers found" }
proc summary {label times} {
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  format "%-16s %6d %8.1f %8.1f %8.1f %8.1f" $label [llength $times] $low $mean $high [expr {$high - $low}]
}

# TRUNKS
# A clock net above the leaf level drives clock buffers alone; a leaf net drives a register, a clock gate or a
# block.
proc is_sink {term} {
  set master [[$term getInst] getMaster]
  expr {[$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]}
}
set trunks 0
set trunk_wire 0.0
set leaves 0
set leaf_wire 0.0
set rules {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set leaf 0
  foreach term [$net getITerms] { if {[$term isInputSignal] && [is_sink $term]} { set leaf 1; break } }
  with_output_to_variable text [list report_net -digits 4 [$net getName]]
  if {![regexp {Wire capacitance: ([0-9.eE+-]+)} $text -> wire]} { error "no wire capacitance for [$net getName]" }
  set rule [$net getNonDefaultRule]
  set rule [expr {$rule eq "NULL" ? "default" : [$rule getName]}]
  if {$leaf} {
    incr leaves
    set leaf_wire [expr {$leaf_wire + $wire}]
    dict incr rules "leaf $rule"
  } else {
    incr trunks
    set trunk_wire [expr {$trunk_wire + $wire}]
    dict incr rules "trunk $rule"
  }
}

# REPORT
set text [format "Clock tree at %s, %s, propagated clocks (ps, fF)\n\n" $::env(CORNER) $source]
append text [format "%-16s %6s %8s %8s %8s %8s\n" sinks pins min mean max skew]
append text [summary "registers" $registers] "\n"
append text [summary "port registers" $ports] "\n\n"
append text [format "%-16s %6s %12s\n" "clock nets" nets "wire cap"]
append text [format "%-16s %6d %12.1f\n" "trunks" $trunks $trunk_wire]
append text [format "%-16s %6d %12.1f\n\n" "leaves" $leaves $leaf_wire]
foreach key [lsort [dict keys $rules]] { append text [format "rule %-24s %6d\n" $key [dict get $rules $key]] }
puts $text
set out [open $::env(REPORT) w]
puts -nonewline $out $text
close $out

#!/usr/bin/env tclsh
set script [file normalize [info script]]
source [file join [file dirname $script] common.tcl]
launch stage_slack $script

# ARGUMENTS
# check_stage_slack.tcl DEF SDC [SPEF]
lassign $argv path sdc spef
if {$sdc eq ""} { verdict stage_slack 0 - "usage: check_stage_slack.tcl DEF SDC \[SPEF\]" }
need_file stage_slack $sdc
if {$spef ne ""} { need_file stage_slack $spef }

# DESIGN AND TIMING
suppress_message STA 1212
foreach lib [kit_libs SS] {
  need_file stage_slack $lib
  read_liberty $lib
}
set block [open_design stage_slack tsc_tile $path]
source $kit_rc

proc read_wires {} {
  if {$::spef ne ""} { read_spef $::spef } else { estimate_parasitics -placement }
}
set wires [expr {$spef ne "" ? "SPEF [file tail $spef]" : "placement estimate"}]

# CLOCK TREE
# The tree stands once the clock port drives a buffer. The constraints must then see clock_tree_built before
# they are read, because the port budgets count from the registers' mean arrival only with the tree built.
# The wires come first, so that the arrival is measured on them, and again after the constraints, because a
# load set after the parasitics is not timed until they are read anew.
set tree 0
set clock_net [[$block findBTerm clk] getNet]
if {$clock_net ne "NULL"} {
  foreach term [$clock_net getITerms] {
    if {[regexp {^(BUF|CKBUF|HB)} [[[$term getInst] getMaster] getName]]} { set tree 1 }
  }
}
read_wires
set ::clock_tree_built $tree
read_sdc $sdc
if {$tree} { set_propagated_clock [all_clocks] }
read_wires

# WORST SLACK BY STAGE
# Endpoints are the D pins of the registers, grouped by the stage name, digit included, that leads each
# register's name.
set worst {}
set counts {}
set others {}
foreach pin [all_registers -data_pins] {
  if {[get_property $pin lib_pin_name] ne "D"} continue
  set slack [get_property $pin slack_max]
  if {$slack eq "" || $slack > 1e20} continue
  set name [plain [get_full_name [$pin instance]]]
  set stage [lindex [regexp -inline {^[a-z]+[0-9]*} [lindex [split $name ./] end]] 0]
  if {$stage ni $stage_names && $stage ni $stage_port_loaded} {
    lappend others $name
    continue
  }
  dict incr counts $stage
  if {![dict exists $worst $stage] || $slack < [lindex [dict get $worst $stage] 0]} {
    dict set worst $stage [list $slack $name]
  }
}

# REPORT
puts [format "  %-6s %9s %9s  %s" stage endpoints "slack ps" "worst endpoint"]
set problems {}
set slacks {}
foreach stage [concat $stage_names $stage_port_loaded] {
  if {$stage eq [lindex $stage_port_loaded 0]} { puts "  loaded from the ports, outside the band:" }
  if {![dict exists $worst $stage]} {
    puts [format "  %-6s %9d %9s" $stage 0 -]
    lappend problems "no timed endpoint in stage $stage"
    continue
  }
  lassign [dict get $worst $stage] slack name
  puts [format "  %-6s %9d %9.1f  %s" $stage [dict get $counts $stage] $slack $name]
  if {$stage in $stage_names} { lappend slacks [list $slack $stage] }
}
if {[llength $others]} { lappend problems "[llength $others] registers outside the stages, first [lindex $others 0]" }

# VERDICT
if {![llength $slacks]} { verdict stage_slack 0 - "no timed register endpoints ($wires)" }
set slacks [lsort -real -index 0 $slacks]
lassign [lindex $slacks 0] low low_stage
lassign [lindex $slacks end] high high_stage
set spread [expr {$high - $low}]
if {$spread > $stage_spread_max_ps} {
  lappend problems [format "worst slacks spread over %.1f ps, more than %.0f (%s %.1f to %s %.1f)" \
    $spread $stage_spread_max_ps $low_stage $low $high_stage $high]
}
verdict stage_slack [expr {![llength $problems]}] [format "%.1fps" $spread] \
  [expr {[llength $problems] ? [join $problems "; "] : [format "worst slacks of %d stages %.1f to %.1f ps (%s, %s clocks)" \
    [llength $slacks] $low $high $wires [expr {$tree ? "propagated" : "ideal"}]]}]

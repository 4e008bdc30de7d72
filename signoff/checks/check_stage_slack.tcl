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
# Endpoints are the D pins of the registers, grouped by the stage word that leads each register's name.
set worst {}
set counts {}
set others {}
foreach pin [all_registers -data_pins] {
  if {[get_property $pin lib_pin_name] ne "D"} continue
  set slack [get_property $pin slack_max]
  if {$slack eq "" || $slack > 1e20} continue
  set name [plain [get_full_name [$pin instance]]]
  set group [lindex [regexp -inline {^[a-z]*} [lindex [split $name ./] end]] 0]
  if {[dict exists $stage_aliases $group]} { set group [dict get $stage_aliases $group] }
  if {$group ni $stage_groups} {
    lappend others $name
    continue
  }
  dict incr counts $group
  if {![dict exists $worst $group] || $slack < [lindex [dict get $worst $group] 0]} {
    dict set worst $group [list $slack $name]
  }
}

puts [format "  %-6s %9s %9s  %s" stage endpoints "slack ps" "worst endpoint"]
set problems {}
set slacks {}
foreach group $stage_groups {
  if {![dict exists $worst $group]} {
    puts [format "  %-6s %9d %9s" $group 0 -]
    lappend problems "no timed endpoint in stage $group"
    continue
  }
  lassign [dict get $worst $group] slack name
  puts [format "  %-6s %9d %9.1f  %s" $group [dict get $counts $group] $slack $name]
  lappend slacks $slack
}
if {[llength $others]} { lappend problems "[llength $others] registers outside the stages, first [lindex $others 0]" }

# VERDICT
if {![llength $slacks]} { verdict stage_slack 0 - "no timed register endpoints ($wires)" }
set spread [expr {[tcl::mathfunc::max {*}$slacks] - [tcl::mathfunc::min {*}$slacks]}]
if {$spread > $stage_spread_max_ps} { lappend problems [format "worst slacks spread over %.1f ps, more than %.0f" $spread $stage_spread_max_ps] }
verdict stage_slack [expr {![llength $problems]}] [format "%.1fps" $spread] \
  [expr {[llength $problems] ? [join $problems "; "] : [format "worst slacks %.1f to %.1f ps (%s, %s clocks)" \
    [tcl::mathfunc::min {*}$slacks] [tcl::mathfunc::max {*}$slacks] $wires [expr {$tree ? "propagated" : "ideal"}]]}]

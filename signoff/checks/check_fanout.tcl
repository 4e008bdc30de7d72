#!/usr/bin/env tclsh
set script [file normalize [info script]]
source [file join [file dirname $script] common.tcl]
launch fanout $script

# ARGUMENTS
# check_fanout.tcl LEVEL DEF [placed]
# The limit holds on the routed database; "placed" lets the check run on a placement for a preview.
lassign $argv level path mode
if {$path eq "" || $mode ni {"" placed}} { verdict fanout 0 - "usage: check_fanout.tcl LEVEL DEF \[placed\]" }
set block [open_design fanout $level $path]

# ROUTED
set routed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} { incr routed }
}
if {!$routed && $mode ne "placed"} { verdict fanout 0 - "$path is not routed" }

# LOADS
# The flops store the complement on QN. Where the QN net feeds one inverter and otherwise only the scan path,
# that inverter restores the register's value, so its loads count as the register's own.
proc loads_of {net} {
  set loads 0
  foreach term [$net getITerms] { if {[$term isInputSignal]} { incr loads } }
  foreach port [$net getBTerms] { if {[$port getIoType] eq "OUTPUT"} { incr loads } }
  return $loads
}

set patterns [dict get $fanout_registers $level]
set registers 0
set worst 0
set worst_name ""
set over {}
set group_count {}
set group_worst {}
foreach inst [$block getInsts] {
  set name [plain [$inst getName]]
  set leaf [lindex [split $name ./] end]
  set matched ""
  foreach pattern $patterns { if {$matched eq "" && [string match $pattern $leaf]} { set matched $pattern } }
  if {$matched eq "" || ![regexp {^(ASYNC_)?DFF|^SDF} [[$inst getMaster] getName]]} continue
  incr registers
  set loads 0
  foreach term [$inst getITerms] {
    if {![$term isOutputSignal] || [$term getNet] eq "NULL"} continue
    set net [$term getNet]
    set inverters {}
    set others 0
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      if {[string match INV* [[[$load getInst] getMaster] getName]]} {
        lappend inverters [$load getInst]
      } elseif {[[$load getMTerm] getName] ne "SI"} {
        incr others
      }
    }
    foreach port [$net getBTerms] { if {![string match scan_out* [$port getName]]} { incr others } }
    incr loads [loads_of $net]
    if {[llength $inverters] == 1 && !$others} {
      set output [[lindex $inverters 0] findITerm Y]
      if {[$output getNet] ne "NULL"} { incr loads [expr {[loads_of [$output getNet]] - 1}] }
    }
  }
  if {$loads > $worst} {
    set worst $loads
    set worst_name $name
  }
  dict incr group_count $matched
  if {![dict exists $group_worst $matched] || $loads > [lindex [dict get $group_worst $matched] 0]} {
    dict set group_worst $matched [list $loads $name]
  }
  if {$loads > $fanout_max} { lappend over "$name ($loads)" }
}

# GROUPS
if {$registers} { puts [format "  %-13s %9s %6s  %s" group registers loads "worst register"] }
foreach pattern $patterns {
  if {![dict exists $group_count $pattern]} continue
  lassign [dict get $group_worst $pattern] loads name
  puts [format "  %-13s %9d %6d  %s" $pattern [dict get $group_count $pattern] $loads $name]
}

# VERDICT
foreach entry [lrange $over 0 [expr {$problem_lines - 1}]] { puts "  over $fanout_max: $entry" }
if {!$registers} { verdict fanout 0 - "no register of $level matches [join $patterns {, }]" }
set state [expr {$routed ? "routed" : "placed, not routed"}]
verdict fanout [expr {![llength $over]}] $worst \
  "loads at most on $worst_name; [llength $over] of $registers registers ([join $patterns {, }]) over $fanout_max, $state"

#!/usr/bin/env tclsh
set script [file normalize [info script]]
source [file join [file dirname $script] common.tcl]
launch vt $script

# ARGUMENTS
# check_vt.tcl LEVEL DEF
lassign $argv level path
if {$path eq ""} { verdict vt 0 - "usage: check_vt.tcl LEVEL DEF" }
set block [open_design vt $level $path]

# COUNT
# Standard cells of this level alone, taps, fill and decap left out. The tiles count at their own level.
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match CORE* [$master getType]]} continue
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} continue
  incr cells
  if {[string match *_SL [$master getName]]} { incr slvt }
}

# VERDICT
if {!$cells} { verdict vt 0 - "no standard cells in $path" }
set share [expr {100.0 * $slvt / $cells}]
verdict vt [expr {$share <= $slvt_max_pct}] [format "%.1f%%" $share] \
  [format "%d SLVT of %d cells in %s, at most %.0f%% allowed" $slvt $cells $level $slvt_max_pct]

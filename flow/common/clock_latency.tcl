source flow/common/open.tcl

if {!$::clock_tree_built} { error "$::env(INPUT) has no clock tree" }

# PARASITICS
# The hand-off SPEF, as the sign-off's timing reads it. A load set by the constraints is timed only once the
# parasitics are read again.
read_spef $::env(SPEF)
read_constraints
read_spef $::env(SPEF)
set_propagated_clock [all_clocks]
if {[llength [get_ports -quiet scan_en]]} { set_case_analysis 0 [get_ports scan_en] }

# MACRO CLOCK PINS
# The SRAMs do not count as registers, so the clock pins of every block instance are listed here.
set macro_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    if {[sta::is_clock $pin]} { lappend macro_pins $pin }
  }
}

# LATENCY BY SINK GROUP
# The latency of a pin is taken midway between its early and late arrival, which takes the 5% derate out.
# Clock gates are no sinks. A macro's pin is reported without the delay inside the macro.
set text [format "Clock latency at %s, extracted parasitics, propagated clocks (ps)\n\n" $::env(CORNER)]
append text [format "%-10s %-16s %6s %8s %8s %8s %10s %10s\n" clock sinks pins min mean max "early min" "late max"]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set head "($name ^) r "
  set groups {}
  set registers [lmap pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {$pin in $macro_pins} continue
    set pin
  }]
  foreach pin [concat $registers $macro_pins] {
    set master [get_property [$pin instance] ref_name]
    if {[string match ICG* $master]} continue
    set group [expr {$pin in $macro_pins ? $master : "registers"}]
    with_output_to_variable report [list report_arrival -digits 3 $pin]
    set at [string first $head $report]
    if {$at < 0 || [scan [string range $report [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
      if {$group eq "registers"} { error "no $name arrival at [get_full_name $pin]" }
      continue
    }
    dict lappend groups $group [list $early $late [expr {($early + $late) / 2}]]
  }
  foreach group [lsort [dict keys $groups]] {
    set arrivals [dict get $groups $group]
    set middles [lmap arrival $arrivals { lindex $arrival 2 }]
    append text [format "%-10s %-16s %6d %8.1f %8.1f %8.1f %10.1f %10.1f\n" $name $group [llength $arrivals] \
      [tcl::mathfunc::min {*}$middles] [expr {[tcl::mathop::+ {*}$middles] / [llength $middles]}] \
      [tcl::mathfunc::max {*}$middles] [tcl::mathfunc::min {*}[lmap arrival $arrivals { lindex $arrival 0 }]] \
      [tcl::mathfunc::max {*}[lmap arrival $arrivals { lindex $arrival 1 }]]]
  }
}

# WITH MACRO LATENCY
with_output_to_variable latency {report_clock_latency -include_internal_latency -digits 1}
append text "\n" $latency

set out [open $::env(REPORT) w]
puts -nonewline $out $text
close $out

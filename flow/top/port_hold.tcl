# Both corners in one session, as the flow's hold repair sees them: a path's hold may bind at SS.
set corners {SS FF}
source flow/common/open.tcl

if {!$::clock_tree_built} { error "$::env(INPUT) has no clock tree" }
foreach corner $corners { read_spef -corner $corner $::env(SPEF) }
read_constraints
foreach corner $corners { read_spef -corner $corner $::env(SPEF) }
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_en]

# ENDPOINTS
# The paths that the ports' minimum delays of 0 leave to the block: from the converter and pass-through inputs
# into their entry registers, and from the exit registers to the outputs.
set classes {
  "converter input" {in_reg*}
  "pass-through entry" {pass_entry*}
}
set endpoints {}
foreach {class pattern} $classes {
  foreach cell [get_cells -filter "ref_name =~ SDFH*" $pattern] {
    dict lappend endpoints $class [get_pins -of_objects $cell -filter "lib_pin_name == D"]
  }
}
foreach port [all_outputs] {
  set name [get_full_name $port]
  if {[string match scan_out* $name] || [string match prdata* $name] || $name in {pready pslverr}} continue
  dict lappend endpoints "output port" $port
}

# HOLD PADDING
# The delay of each hold cell on the worst hold path to an endpoint, from the path report. A path may drop the
# cells, smallest first, whose delays add up to its slack beyond the flow's hold margin, and a minimum input or
# output delay of d from the chip adds d to that.
proc padding {endpoint} {
  with_output_to_variable text [list report_checks -path_delay min -to $endpoint -digits 3 -fields {}]
  set delays {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s+([-0-9.]+)\s+[-0-9.]+ [v^] (eco\d+_)?hold\d+/\S+ } $line -> delay]} { lappend delays $delay }
  }
  if {![regexp {([-0-9.]+)\s+slack} $text -> slack]} { error "no hold slack to [get_full_name $endpoint]" }
  list $slack $delays
}

set margins {0 10 20 30}
set text "Hold padding on the port paths at SS and FF, extracted parasitics (ps)\n\n"
append text [format "%-20s %9s %6s %9s %9s" class endpoints cells "padding" "worst" ]
foreach margin $margins { append text [format " %9s" "cells-$margin"] }
append text "\n"
foreach class [dict keys $endpoints] {
  set cells 0
  set total 0.0
  set worst 1e9
  set saved [lrepeat [llength $margins] 0]
  foreach endpoint [dict get $endpoints $class] {
    lassign [padding $endpoint] slack delays
    set worst [expr {min($worst, $slack)}]
    incr cells [llength $delays]
    set total [expr {$total + [tcl::mathop::+ 0.0 {*}$delays]}]
    set index 0
    foreach margin $margins {
      set sum 0.0
      set count 0
      set budget [expr {$slack - $::hold_margin + $margin}]
      foreach delay [lsort -real $delays] {
        if {$sum + $delay > $budget} break
        set sum [expr {$sum + $delay}]
        incr count
      }
      lset saved $index [expr {[lindex $saved $index] + $count}]
      incr index
    }
  }
  append text [format "%-20s %9d %6d %9.1f %9.1f" $class [llength [dict get $endpoints $class]] $cells $total $worst]
  foreach count $saved { append text [format " %9d" $count] }
  append text "\n"
}
append text "\npadding: the hold cells' delay summed over the endpoints; worst: the worst hold slack; cells-D: the\n"
append text "cells that could go with the slack beyond the hold margin and a minimum input or output delay of\n"
append text "D ps from the chip\n"
puts $text
set out [open $::env(REPORT) w]
puts -nonewline $out $text
close $out

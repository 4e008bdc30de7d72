source flow/common/kit.tcl

set input $::env(INPUT)
if {![file readable $input]} { error "missing input $input" }
read_db $input
foreach lib [concat [kit_libs $::env(CORNER)] $::env(MACRO_LIBS)] { read_liberty $lib }

# PARASITICS
# The level's hand-off SPEF, which is what the sign-off times. The layout tool's own extraction gave the
# tile 10.9% more wire capacitance and 3.8 ps less setup slack.
if {![file readable $::env(SPEF)]} { error "missing input $::env(SPEF)" }
read_spef $::env(SPEF)

# CONSTRAINTS
# The port budgets count from the mean clock arrival, which the SDC takes as it is read.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# WORST PATHS
# Five paths per path group, then the five worst over all groups, one per endpoint.
set check $::env(CHECK)
set delay [expr {$check eq "setup" ? "max" : "min"}]
set ends {}
foreach end [find_timing_paths -path_delay $delay -group_path_count 5 -endpoint_path_count 1] {
  lappend ends [list [$end slack] $end]
}
set worst {}
set seen {}
foreach entry [lsort -real -index 0 $ends] {
  set end [lindex $entry 1]
  set endpoint [get_full_name [get_property $end endpoint]]
  if {$endpoint in $seen} continue
  lappend seen $endpoint
  lappend worst $end
  if {[llength $worst] == 5} break
}

proc ps {seconds} { expr {$seconds * 1e12} }

proc is_port {pin} { $pin is_top_level_port }

proc is_driver {pin} {
  expr {[is_port $pin] ? [get_property $pin direction] eq "input" : [get_property $pin direction] eq "output"}
}

# Every register of both levels takes the rising edge, so the launch is read at the rising arrival.
proc clock_pin {pin} {
  if {[is_port $pin]} { return "" }
  foreach other [get_pins -of_objects [$pin instance]] {
    if {[get_property $other direction] eq "input" && [sta::is_clock $other]} { return $other }
  }
  return ""
}

# Where a pin lies: a port, a macro by its kind, or the level itself.
set level [string map {tsc_ {}} $::env(DESIGN)]
proc side {pin} {
  if {[is_port $pin]} { return port }
  set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
  if {![$master isBlock]} { return $::level }
  if {[string match fakeram* [$master getName]]} { return sram }
  return [string map {tsc_ {}} [$master getName]]
}

proc path_class {start finish} {
  set names [list [get_full_name $start] [get_full_name $finish]]
  if {[get_property $finish lib_pin_name] eq "SI" || [lsearch -regexp $names {(^|/)scan_(in|out)\[}] >= 0} {
    return scan
  }
  set from [side $start]
  set to [side $finish]
  if {"port" in [list $from $to]} { return port }
  if {$from eq $to} { return "in $from" }
  return "$from to $to"
}

set rows {}
foreach end $worst {
  set start [get_property $end startpoint]
  set finish [get_property $end endpoint]
  set points [get_property $end points]

  # Every path delay of these constraints ignores clock latency, so such a path starts at zero.
  set clock [clock_pin $start]
  if {[$end is_path_delay]} {
    set launch 0.0
  } elseif {$clock eq ""} {
    set launch [ps [[lindex $points 0] arrival]]
  } else {
    set launch [get_property $clock arrival_${delay}_rise]
  }

  # A step onto a driving pin is a cell arc, and a step onto a load is a wire.
  set cell 0.0
  set wire 0.0
  set stages -1
  set previous $launch
  foreach point $points {
    set arrival [ps [$point arrival]]
    if {[is_driver [$point pin]]} {
      set cell [expr {$cell + $arrival - $previous}]
      incr stages
    } else {
      set wire [expr {$wire + $arrival - $previous}]
    }
    set previous $arrival
  }

  # The uncertainty is what is left of the required time once the clock, CRPR and margin are taken out. CRPR
  # comes signed, as it is added to the required time.
  set capture [ps [$end target_clk_delay]]
  set margin [ps [$end margin]]
  set crpr [ps [$end crpr]]
  set target [expr {[ps [$end target_clk_time]] + $capture}]
  set required [ps [$end required]]
  if {$check eq "setup"} {
    set uncertainty [expr {$target + $crpr - $margin - $required}]
  } else {
    set uncertainty [expr {$required - $target - $crpr - $margin}]
  }
  set uncertainty [expr {round($uncertainty * 1000) / 1000.0}]
  lappend rows [list [get_full_name $start] [get_full_name $finish] [ps [$end slack]] $launch $capture \
    [expr {$cell + $wire}] $cell $wire $stages $margin $uncertainty $crpr [path_class $start $finish]]
}

# WORST OF EACH CLASS
# One path per endpoint over the whole level, so that the classes beyond the five worst show too.
set by_class {}
foreach end [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1] {
  set start [get_property $end startpoint]
  set finish [get_property $end endpoint]
  set class [path_class $start $finish]
  set slack [ps [$end slack]]
  if {![dict exists $by_class $class] || $slack < [lindex [dict get $by_class $class] 0]} {
    dict set by_class $class [list $slack [get_full_name $start] [get_full_name $finish]]
  }
}

# HOLD BUFFERS
set buffers 0
set buffer_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match hold* [$inst getName]] || [$inst getSourceType] ne "TIMING"} continue
  set master [$inst getMaster]
  incr buffers
  set buffer_area [expr {$buffer_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

# REPORT
set width [string length startpoint]
foreach row $rows {
  set width [tcl::mathfunc::max $width [string length [lindex $row 0]] [string length [lindex $row 1]]]
}
set mode [string map [list $::env(DESIGN)_ {}] [file rootname [file tail $::env(SDC)]]]
set text "$::env(DESIGN), $mode mode, five worst $check paths at $::env(CORNER)\n"
append text "database $input, parasitics [file tail $::env(SPEF)], propagated clocks\n"
append text "Times are in ps. Launch and capture are the clock arrivals at the register clock pins. A port start\n"
append text "launches at its own arrival, and a path under set_max_delay -ignore_clock_latency at zero.\n"
if {$check eq "hold"} {
  append text [format "Hold buffers: %d cells, %.2f um2\n" $buffers $buffer_area]
}
set heading [format "%-*s  %-*s %8s %8s %8s %8s %8s %8s %6s %8s %11s %8s" $width startpoint $width endpoint \
  slack launch capture data cell wire stages $check uncertainty crpr]
if {$check eq "hold"} { append heading "  class" }
append text "\n$heading\n"
foreach row $rows {
  lassign $row start finish slack launch capture data cell wire stages margin uncertainty crpr class
  set line [format "%-*s  %-*s %8.2f %8.1f %8.1f %8.1f %8.1f %8.1f %6d %8.1f %11.1f %8.1f" $width $start $width $finish \
    $slack $launch $capture $data $cell $wire $stages $margin $uncertainty $crpr]
  if {$check eq "hold"} { append line "  $class" }
  append text "$line\n"
}

append text "\nWorst $check path of each class\n"
foreach class [lsort [dict keys $by_class]] {
  lassign [dict get $by_class $class] slack start finish
  append text [format "  %-16s %8.2f  %s -> %s\n" $class $slack $start $finish]
}

set out [open $::env(OUTPUT) w]
puts -nonewline $out $text
close $out

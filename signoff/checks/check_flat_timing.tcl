#!/usr/bin/env tclsh
set script [file normalize [info script]]
source [file join [file dirname $script] common.tcl]

# ARGUMENTS
# check_flat_timing.tcl CORNER TOP_NETLIST TOP_SPEF TILE_NETLIST TILE_SPEF [SDC]
# Setup is judged at SS and hold at FF, one corner a session. The verdict's name follows the corner, so the
# corner is read before launch, from CHECK_ARGUMENTS inside the tool.
set words $argv
if {[info commands ord::get_db] ne "" && [info exists ::env(CHECK_ARGUMENTS)]} { set words $::env(CHECK_ARGUMENTS) }
set corner [string toupper [lindex $words 0]]
set checks {SS {flat_setup_ss max setup} FF {flat_hold_ff min hold}}
if {![dict exists $checks $corner]} {
  puts "CHECK flat_timing FAIL - usage: check_flat_timing.tcl SS|FF TOP_NETLIST TOP_SPEF TILE_NETLIST TILE_SPEF \[SDC\]"
  exit 1
}
lassign [dict get $checks $corner] name side kind
launch $name $script
lassign $argv - top_netlist top_spef tile_netlist tile_spef sdc
if {$tile_spef eq ""} { verdict $name 0 - "usage: check_flat_timing.tcl SS|FF TOP_NETLIST TOP_SPEF TILE_NETLIST TILE_SPEF \[SDC\]" }
if {$sdc eq ""} { set sdc $root/constraints/tsc_top_func.sdc }
set sram_lib $kit_dir/lib/NLDM/fakeram_256x64.lib
foreach file [concat [list $top_netlist $top_spef $tile_netlist $tile_spef $sdc $sram_lib] [kit_libs $corner]] {
  need_file $name $file
}

# LIBRARIES
# The SRAM has a typical view only. The constraints give its arcs the wider derate at every corner.
suppress_message STA 1212
foreach lib [kit_libs $corner] { read_liberty $lib }
read_liberty $sram_lib

# NETLISTS
# The tile comes in as a module, not as its timing view, so that paths run through its own cells and wires.
# No LEF is read, so the layout tool links from Liberty alone and keeps the hierarchy that read_spef -path
# needs. OpenROAD would need the LEFs and link_design -hier, which took 160 s and 3.7 GB on the top against 8 s.
read_verilog $tile_netlist
read_verilog $top_netlist
if {[catch {link_design tsc_top} message]} { verdict $name 0 - "link failed: $message" }
set lanes {}
for {set lane 0} {$lane < 16} {incr lane} {
  set cell [get_cells -quiet "g_lane\\\[$lane\\\].u_tile"]
  if {![llength $cell]} { verdict $name 0 - "no instance g_lane\[$lane\].u_tile" }
  if {![get_property $cell is_hierarchical] || ![string match tsc_tile* [get_property $cell ref_name]]} {
    verdict $name 0 - "g_lane\[$lane\].u_tile is linked as [get_property $cell ref_name], not as the tile module"
  }
  lappend lanes [get_full_name $cell]
}

# PARASITICS
read_spef $top_spef
foreach lane [lsort -dictionary $lanes] {
  if {[catch {read_spef -path $lane $tile_spef} message]} { verdict $name 0 - "tile SPEF on $lane: $message" }
}

# CONSTRAINTS
# With the tree built, the port budgets count from the registers' mean arrival. The top's SPEF is read again
# after the constraints, because a load set after the parasitics is not timed until they are read anew.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $top_spef

# ANNOTATION
# A driver without parasitics counts only where its net has a load. A full adder's unused carry output has
# no wire.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set missing {}
set listed 0
foreach line [split $annotation \n] {
  if {[regexp {^Found (\d+) (partially )?unannotated drivers} $line -> count]} {
    incr listed $count
    continue
  }
  set pin [get_pins -quiet [string trim $line]]
  if {![llength $pin]} continue
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} { lappend missing [string trim $line] }
}
set checked [llength [lmap line [split $annotation \n] { if {[string match " *" $line]} { set line } else continue }]]
if {$checked != $listed} { verdict $name 0 - "unparsed parasitic annotation report: $listed drivers counted, $checked listed" }
puts "Parasitics: $listed drivers without, [llength $missing] of them with loads"

# SLACK
set worst [worst_slack -$side]
if {$worst eq "" || abs($worst) > 1e20} { verdict $name 0 - "no timed $kind path at $corner" }
set total [total_negative_slack -$side]
puts "\nWorst $kind endpoints at $corner"
report_checks -path_delay $side -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -format end -digits 1
puts "Worst $kind path of each group at $corner"
report_checks -path_delay $side -sort_by_slack -format full_clock_expanded -fields {slew capacitance fanout} -digits 1
puts "Worst $kind slack by endpoint group"
set groups {}
foreach pin [all_registers -data_pins] {
  set slack [get_property $pin slack_$side]
  if {$slack eq "" || abs($slack) > 1e20} continue
  set path [plain [get_full_name [$pin instance]]]
  set group [expr {[regexp {^g_lane\[\d+\]\.u_tile/} $path] ? "tiles" : "top"}]
  if {![dict exists $groups $group] || $slack < [lindex [dict get $groups $group] 0]} {
    dict set groups $group [list $slack [get_full_name $pin]]
  }
}
foreach port [all_outputs] {
  set slack [get_property $port slack_$side]
  if {$slack eq "" || abs($slack) > 1e20} continue
  if {![dict exists $groups ports] || $slack < [lindex [dict get $groups ports] 0]} {
    dict set groups ports [list $slack [get_full_name $port]]
  }
}
dict for {group entry} $groups { puts [format "  %-6s %9.1f  %s" $group {*}$entry] }

# VERDICT
set figure [format "%.1fps" $worst]
set detail [format "%s %s WNS %.1f ps, TNS %.1f ps, 16 tiles flat" $corner $kind $worst $total]
if {[llength $missing]} { verdict $name 0 $figure "[llength $missing] loaded drivers without parasitics, first [lindex $missing 0]; $detail" }
verdict $name [expr {$worst >= 0}] $figure $detail

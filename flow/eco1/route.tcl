set corners {SS FF}
source flow/common/open.tcl
source flow/eco1/common.tcl
set block [ord::get_db_block]
set reports [file dirname $::env(OUTPUT)]/reports
file mkdir $reports
lassign $::env(STAGE_INPUTS) common compare start_def edit_def held_script held_helper held_messages
source $held_messages

# HELD ROUTE
# The router moves neighbouring wires, clock trunks too, whatever their wire type or dont_touch, so the ECO's
# nets are routed in a session of their own. There every net that keeps its wires is special, its wires
# fixed shapes, and only the routed nets' wires come back into this database.
set held_dir [file dirname $::env(OUTPUT)]/held
file mkdir $held_dir

proc read_text {path} {
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

# The routed nets get their wires from the record of the wire ops, and lose any that they had.
proc load_wires {path} {
  set tech [ord::get_db_tech]
  set encoder [odb::dbWireEncoder]
  set net ""
  set open 0
  set count 0
  foreach line [split [read_text $path] \n] {
    set fields [split $line " "]
    switch [lindex $fields 0] {
      net {
        if {$open} { $encoder end }
        set open 0
        set net [$::block findNet [string range $line 4 end]]
        if {$net eq "NULL"} { error "no net [string range $line 4 end]" }
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        incr count
      }
      path {
        if {!$open} { $encoder begin [odb::dbWire_create $net] }
        set open 1
        lassign $fields - layer_name type rule
        set layer [$tech findLayer $layer_name]
        if {$rule eq ""} {
          $encoder newPath $layer $type
        } else {
          $encoder newPath $layer $type [[$net getNonDefaultRule] getLayerRule $layer]
        }
      }
      point {
        lassign $fields - x y extension
        if {$extension eq ""} { $encoder addPoint $x $y } else { $encoder addPoint $x $y $extension 0 }
      }
      via { $encoder addTechVia [$tech findVia [lindex $fields 1]] }
      block_via { $encoder addVia [$::block findVia [lindex $fields 1]] }
      rect { $encoder addRect {*}[lrange $fields 1 4] }
    }
  }
  if {$open} { $encoder end }
  return $count
}

# Nets whose pins, cells or wires differ from the reference DEF are routed, with the neighbours that the
# routing session adds. A pin left without access stops that session, and the nets over it are routed too on
# the next try.
proc held_route {reference name} {
  set start [clock milliseconds]
  set patched $::held_dir/$name.def
  write_def $patched
  exec python3 $::held_helper $reference $patched --out $::held_dir/$name.nets >@ stdout
  set record $::held_dir/$name.wires
  set pins $::held_dir/$name.pins
  array set ::env [list HELD_DEF $patched HELD_NETS $::held_dir/$name.nets HELD_PINS $pins HELD_OUTPUT $record \
    HELD_DRC $::reports/${name}_drc.rpt HELD_CONGESTION $::reports/${name}_congestion.rpt \
    HELD_SIGNAL_LAYERS $::signal_layers HELD_CLOCK_LAYERS $::clock_layers]
  file delete $pins
  for {set attempt 1} {$attempt <= 4} {incr attempt} {
    set log $::held_dir/$name-$attempt.log
    file delete $record
    set failed [catch {exec [info nameofexecutable] -no_init -no_splash -threads [thread_count] -exit $::held_script \
      > $log 2>@1}]
    puts [read_text $log]
    if {!$failed} break
    set shut [lmap {- pin} [regexp -all -inline $::shut_pin_message [read_text $log]] { set pin }]
    if {![llength $shut]} { error "$name route failed, see $log" }
    set out [open $pins a]
    puts $out [join $shut \n]
    close $out
  }
  if {![file exists $record]} { error "$name route failed after $attempt tries, see $log" }
  set violations [lindex [split [read_text $record] \n] 0 1]
  set count [load_wires $record]
  puts [format "held route: %s, %d nets routed in %d tries, %d violations, %.1f s" $name $count $attempt \
    $violations [expr {([clock milliseconds] - $start) / 1000.0}]]
}

held_route $start_def first
check_wiring
# The second round holds the first one's wires.
write_def $held_dir/first_routed.def

# SECOND ROUND
# Slew and timing are read again on the extracted wires, and what the route pushed over is repaired.
extract_parasitics -ext_model_file $kit_rcx_rules -for_timing
read_constraints
report_slack routed
report_check_types -max_slew -max_capacitance -max_fanout -violators
# A net that the route led round the new wires over a limit joins the repair too, old or new.
with_output_to_variable limits {report_check_types -max_slew -max_capacitance -max_fanout -violators}
set rerouted {}
foreach line [split $limits \n] {
  if {![string match *VIOLATED* $line]} continue
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} [lindex $line 0]]]
  if {![llength $pin]} { error "no pin [lindex $line 0]" }
  set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
  if {[$net getSigType] ne "SIGNAL" || [is_marked $net]} continue
  mark $net
  lappend rerouted [$net getName]
}
puts "route: [llength $rerouted] old nets over a limit join the repair: [join $rerouted {, }]"
if {[info exists ::env(PNR_REPAIR_SETTINGS)] && $::env(PNR_REPAIR_SETTINGS) ne ""} {
  source $::env(PNR_REPAIR_SETTINGS)
}
repair_eco
held_route $held_dir/first_routed.def second
check_wiring
puts "route: [check_antennas -report_file $reports/antenna.rpt] antenna violations"

# FILL
filler_placement $kit_fillers
global_connect
check_placement -verbose

save

# CHANGES AGAINST THE START
exec python3 $compare $start_def $::env(OUTPUT_DEF) --edit $edit_def --lists $reports --check >@ stdout

# REPORTS
extract_parasitics -ext_model_file $kit_rcx_rules -for_timing
read_constraints
report_slack route
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Worst paths through the ECO's cells
set new_pins {}
foreach inst [$block getInsts] {
  if {![is_marked $inst]} continue
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} { lappend new_pins "[$inst getName]/[[$term getMTerm] getName]" }
  }
}
set new_pins [get_pins $new_pins]
foreach corner $corners {
  report_checks -path_delay max -corner $corner -through $new_pins -format full_clock_expanded -digits 1
  report_checks -path_delay min -corner $corner -through $new_pins -format full_clock_expanded -digits 1
}

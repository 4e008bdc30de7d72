set corners {SS FF}
source flow/common/open.tcl
source flow/eco1/common.tcl
set block [ord::get_db_block]
set reports [file dirname $::env(OUTPUT)]/reports
file mkdir $reports

# DETAILED ROUTE
# Only the nets without wires are routed; the router may move neighbouring wires to reach the new pins.
detailed_route -output_drc $reports/route_drc.rpt
check_wiring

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
detailed_route -output_drc $reports/route_drc.rpt
check_wiring
puts "route: [check_antennas -report_file $reports/antenna.rpt] antenna violations"

# FILL
filler_placement $kit_fillers
global_connect
check_placement -verbose

save

# CHANGES AGAINST THE START
lassign $::env(STAGE_INPUTS) common compare start_def edit_def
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

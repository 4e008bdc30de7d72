set corners {SS FF}
source flow/common/open.tcl
set reports [file dirname $::env(OUTPUT)]/reports
file mkdir $reports
set block [ord::get_db_block]

# PASS-THROUGH LEGS
# Each of the 512 legs crosses the tile rows in two halves of 90 to 150 um, split by a buffer in the spine.
# The inverter that drives the first half is sized up, and both halves keep to M6 and M7 and to at most 6%
# over the straight way: a whole leg that the router led 300 um round the spine centre slowed to 440 ps at SS,
# against the limit of 250 ps.
set leg_inverter [[ord::get_db] findMaster INVx8_ASAP7_75t_L]
set legs {}
foreach net [$block getNets] {
  if {![$net isDoNotTouch]} continue
  lappend legs $net
  foreach term [$net getITerms] {
    if {[$term isOutputSignal] && [string match INV* [[[$term getInst] getMaster] getName]]} {
      [$term getInst] swapMaster $leg_inverter
    }
  }
}
if {[llength $legs] != 1024} { error "expected 1024 pass-through half legs, found [llength $legs]" }
detailed_placement
foreach net $legs {
  lassign [lmap term [$net getITerms] { lrange [$term getAvgXY] 1 2 }] from to
  set span [ord::dbu_to_microns [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]]
  set_net_routing -layers M6-M7 -max_length [expr {1.06 * $span + 4.0}] [get_nets [$net getName]]
}

# CLOCK TRUNKS
# The clock nets above the leaf level get double spacing on every layer and double width on M6 and M7, so that
# signal wires beside a trunk add little coupling and the trunk's resistance drops where it runs longest. A
# leaf net, which drives registers, clock gates or blocks, routes on the default rule.
create_ndr -name clock_trunk -spacing *2 -width {M6:M7 *2}
set trunks 0
set leaves 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set leaf 0
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    set master [[$term getInst] getMaster]
    if {[$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} { set leaf 1; break }
  }
  if {$leaf} {
    $net setNonDefaultRule NULL
    incr leaves
  } else {
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunks
  }
}
puts "route: $trunks clock trunk nets on the trunk rule, $leaves leaf nets on the default rule"

# GLOBAL ROUTE
global_route -congestion_report_file $reports/congestion.rpt
estimate_parasitics -global_routing
report_slack global

# REPAIR ON GLOBAL ROUTES
# The first hold repair runs here, on the global routes, with the delay cells of the settings. The SRAM inputs
# need about 50 ps each.
global_route -start_incremental
repair_timing -setup
repair_hold
detailed_placement
global_route -end_incremental
check_placement -verbose
estimate_parasitics -global_routing
report_slack repaired

# DETAILED ROUTE
detailed_route -output_drc $reports/route_drc.rpt
check_wiring

# The database and DEF go out ahead of extraction, which drops the router's patches.
save

# EXTRACTED TIMING
extract_parasitics -ext_model_file $kit_rcx_rules -for_timing
report_slack extracted
report_clock_latency -include_internal_latency -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

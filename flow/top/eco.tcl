set corners {SS FF}
source flow/common/open.tcl
set reports [file dirname $::env(OUTPUT)]/reports
file mkdir $reports
set block [ord::get_db_block]

# ROUTED TIMING
extract_parasitics -ext_model_file $kit_rcx_rules -for_timing
read_constraints
report_slack routed
report_check_types -max_slew -max_capacitance -max_fanout -violators

# PORT BUFFERS
# Logic rebuilt during the timing repairs can absorb an input's port buffer, so that the port drives gates
# directly. Such an input gets its buffer back beside the pin.
remove_fillers
global_route -start_incremental
set restored 0
foreach port [$block getBTerms] {
  if {[$port getIoType] ne "INPUT" || [$port getSigType] ne "SIGNAL"} continue
  set name [$port getName]
  if {$name in {clk pclk}} continue
  set net [$port getNet]
  set loads [$net getITerms]
  if {![llength $loads]} continue
  set first [[[[lindex $loads 0] getInst] getMaster] getName]
  if {[llength $loads] == 1 && ([string match BUF* $first] || [string match HB* $first])} continue
  set suffix [string map {[ _ ] {}} $name]
  insert_buffer -net [get_nets [$net getName]] -buffer_cell $kit_port_buffer -buffer_name port_buffer_$suffix \
    -net_name port_net_$suffix
  incr restored
}
puts "eco: $restored input port buffers restored"

# SLEW ON THE PASS-THROUGH LEGS
# The legs keep their buffers from the global stage, but a half leg that the router led round obstacles can end
# over the slew limit, so they are opened to the design repair here.
set legs 0
foreach net [$block getNets] {
  if {![$net isDoNotTouch]} continue
  unset_dont_touch [get_nets [$net getName]]
  incr legs
}
puts "eco: $legs pass-through half legs opened to repair"

# REPAIR
# The layout tool's own settings for this repair come from its configuration. A long wire alone is no reason
# to buffer here: the repair would otherwise cut about a thousand routed nets and reroute most of the die. The
# 20% slew margin covers what the reroute adds: after one round with 10%, two nets came out 40 to 60 ps over.
if {[info exists ::env(PNR_REPAIR_SETTINGS)] && $::env(PNR_REPAIR_SETTINGS) ne ""} {
  source $::env(PNR_REPAIR_SETTINGS)
}
repair_design -slew_margin 20 -max_wire_length 1000
repair_timing -setup -setup_margin $setup_margin -skip_remap
repair_hold
detailed_placement
global_route -end_incremental
check_placement -verbose
detailed_route -output_drc $reports/eco_drc.rpt
check_wiring

# SECOND ROUND
# Slew is read again on the new wires, and what the reroute pushed over the margin is repaired once more.
extract_parasitics -ext_model_file $kit_rcx_rules -for_timing
read_constraints
report_check_types -max_slew -violators
global_route -start_incremental
repair_design -slew_margin 20 -max_wire_length 1000
detailed_placement
global_route -end_incremental
check_placement -verbose
detailed_route -output_drc $reports/eco_drc.rpt
check_wiring

# FILL
filler_placement $kit_fillers
global_connect
check_placement -verbose

save

extract_parasitics -ext_model_file $kit_rcx_rules -for_timing
read_constraints
report_slack eco
report_check_types -max_slew -max_capacitance -max_fanout -violators

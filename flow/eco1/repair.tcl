set corners {SS FF}
source flow/common/open.tcl
source flow/eco1/common.tcl
set block [ord::get_db_block]

# PLACED TIMING
# The ECO's nets have global routes only, so the whole design is timed on them here.
global_route -start_incremental
global_route -end_incremental
estimate_parasitics -global_routing
read_constraints
report_slack edit
report_check_types -max_slew -max_capacitance -max_fanout -violators

# REPAIR
if {[info exists ::env(PNR_REPAIR_SETTINGS)] && $::env(PNR_REPAIR_SETTINGS) ne ""} {
  source $::env(PNR_REPAIR_SETTINGS)
}
repair_eco

estimate_parasitics -global_routing
report_slack repaired
report_check_types -max_slew -max_capacitance -max_fanout -violators
save

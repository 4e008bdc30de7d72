set corners {SS FF}
source flow/common/open.tcl
set reports [file dirname $::env(OUTPUT)]/reports
file mkdir $reports

# GLOBAL ROUTE
global_route -verbose -congestion_report_file $reports/congestion.rpt
estimate_parasitics -global_routing
read_constraints
report_slack global

# REPAIR ON GLOBAL ROUTES
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin -skip_remap
repair_timing -hold -hold_margin $hold_margin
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
read_constraints
report_slack extracted
report_clock_latency -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

set corners {SS FF}
source flow/common/open.tcl
set reports [file dirname $::env(OUTPUT)]/reports
file mkdir $reports

# ROUTED TIMING
extract_parasitics -ext_model_file $kit_rcx_rules -for_timing
read_constraints
report_slack routed
report_check_types -max_slew -max_capacitance -max_fanout -violators

# REPAIR
# The fillers go first, to leave room for new and larger cells. The incremental session reroutes the nets
# that the repair touched, and the detailed router goes on from what is left of their wires.
remove_fillers
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_remap
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
check_placement -verbose

# DETAILED ROUTE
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

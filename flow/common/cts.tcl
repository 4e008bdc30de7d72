set corners {SS FF}
source flow/common/open.tcl

# CLOCK TREE
# The kit's estimate for clock wires (51 ohm/um) is far above that of M5, where the trunks run.
set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis -buf_list $kit_clock_buffer -root_buf $kit_clock_buffer -max_skew $clock_max_skew
odb::dbBoolProperty_create [ord::get_db_block] clock_tree_built 1
estimate_parasitics -placement
read_constraints
report_clock_latency -digits 1
report_slack tree

# TIMING REPAIR
# Repair keeps the logic as synthesized. Rebuilt cones gave the output stage 223 ps of slack, which put the
# pipeline's stages out of their 150 ps band, and leave the equivalence proofs more to do.
repair_timing -setup -setup_margin $setup_margin -skip_remap
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_slack repaired
report_check_types -max_slew -max_capacitance -max_fanout -violators

save

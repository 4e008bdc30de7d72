source flow/common/open.tcl

# NETLIST
write_verilog -remove_cells [concat $kit_fillers $kit_tap] $::env(OUTPUT)

# PARASITICS
# The kit has one set of extraction rules, so one file serves every corner.
extract_parasitics -ext_model_file $kit_rcx_rules
write_spef $::env(OUTPUT_SPEF)

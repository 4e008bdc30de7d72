source flow/common/open.tcl

# NETLIST
write_verilog -remove_cells [concat $kit_fillers $kit_tap] $::env(OUTPUT)

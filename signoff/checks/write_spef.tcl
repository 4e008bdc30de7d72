set root [file dirname [file dirname [file dirname [file normalize [info script]]]]]
if {![info exists ::env(FLOW_HOME)]} { set ::env(FLOW_HOME) /opt/orfs/flow }
source $root/flow/common/kit.tcl

foreach name {INPUT OUTPUT OUTPUT_SPEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "write_spef.tcl: $name is not set" }
}
set input $::env(INPUT)
if {![file readable $input]} { error "missing input $input" }
if {![file readable $kit_rcx_rules]} { error "missing input $kit_rcx_rules" }
read_db $input
file mkdir [file dirname $::env(OUTPUT)] [file dirname $::env(OUTPUT_SPEF)]

# NETLIST
write_verilog -remove_cells [concat $kit_fillers $kit_tap] $::env(OUTPUT)

# PARASITICS
# One set of extraction rules serves every corner. Wires over a tile see only its obstructions, and the
# tile's own nets come from its SPEF. Shorts and opens are kept with a warning, so that timing can still be
# read from a layout that the routing checks fail.
extract_parasitics -ext_model_file $kit_rcx_rules -allow_connection_faults
write_spef $::env(OUTPUT_SPEF)

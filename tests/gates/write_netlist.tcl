source flow/common/kit.tcl

foreach name {INPUT OUTPUT} {
  if {![info exists ::env($name)]} { error "$name is not set" }
}
if {![file readable $::env(INPUT)]} { error "missing input $::env(INPUT)" }

read_db $::env(INPUT)
write_verilog -remove_cells [concat $kit_fillers $kit_tap] $::env(OUTPUT)

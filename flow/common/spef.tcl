source flow/common/kit.tcl

foreach file [concat $::env(INPUT) $::env(MACRO_LEFS)] {
  if {![file readable $file]} { error "missing input $file" }
}
read_lef $kit_tech_lef
foreach lef [concat $kit_cell_lefs $::env(MACRO_LEFS)] { read_lef $lef }
read_def $::env(INPUT)

# PARASITICS
# The kit has one set of extraction rules, so one file serves every corner.
source flow/common/vias.tcl
extract_parasitics -ext_model_file $kit_rcx_rules
write_spef $::env(OUTPUT)

source flow/common/kit.tcl

set input $::env(INPUT)
if {![file readable $input]} { error "missing input $input" }
read_db $input
foreach lib [concat [kit_libs $::env(CORNER)] $::env(MACRO_LIBS)] { read_liberty $lib }
source $kit_rc

# PARASITICS
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} { set routed 1; break }
}
if {$routed} {
  extract_parasitics -ext_model_file $kit_rcx_rules -for_timing
} else {
  estimate_parasitics -placement
}

# CONSTRAINTS
# The driving cells go, because the model would count the clock port's driver into every arc. Behind the
# tree the clock is propagated, so the arcs carry the tile's own insertion delay.
set sdc [open $::env(SDC)]
set text [regsub -all {\\\n\s*} [read $sdc] " "]
set text [regsub -all -line {^\s*set_driving_cell\M.*$} $text ""]
close $sdc
set copy [file rootname $::env(OUTPUT)].sdc
set out [open $copy w]
puts -nonewline $out $text
close $out
set built [odb::dbBoolProperty_find [ord::get_db_block] clock_tree_built]
set ::clock_tree_built [expr {$built ne "NULL" && [$built getValue]}]
read_sdc $copy
if {$::clock_tree_built} { set_propagated_clock [all_clocks] }

# TIMING VIEW
write_timing_model -library_name [file rootname [file tail $::env(OUTPUT)]] -cell_name $::env(DESIGN) $::env(OUTPUT)

source flow/common/kit.tcl

set design $::env(DESIGN)
set input $::env(INPUT)
foreach file [concat $input $::env(SDC) $::env(MACRO_LEFS) $::env(MACRO_LIBS)] {
  if {![file readable $file]} { error "missing input $file" }
}

# DESIGN
if {[file extension $input] eq ".odb"} {
  read_db $input
} else {
  read_lef $kit_tech_lef
  foreach lef [concat $kit_cell_lefs $::env(MACRO_LEFS)] { read_lef $lef }
}
foreach lib [concat [kit_libs $::env(CORNER)] $::env(MACRO_LIBS)] { read_liberty $lib }
if {[file extension $input] ne ".odb"} {
  read_verilog $input
  link_design $design
}

source $kit_rc
set_dont_use $kit_dont_use

# CONSTRAINTS
read_sdc $::env(SDC)
# The layout runs with the scan enable free, so that the shift paths from flop to flop get hold repair too.
# The signoff modes hold it by case analysis.
if {$::env(SCAN_ENABLE) ne ""} { unset_case_analysis [get_ports $::env(SCAN_ENABLE)] }

# SETTINGS
set signal_layers M2-M7
set clock_layers M2-M7
set place_density 0.65
if {[file exists $::env(LEVEL_DIR)/settings.tcl]} { source $::env(LEVEL_DIR)/settings.tcl }
if {[llength [[ord::get_db_block] getTrackGrids]]} {
  set_routing_layers -signal $signal_layers -clock $clock_layers
}

proc save {} {
  write_db $::env(OUTPUT)
  if {$::env(OUTPUT_DEF) ne ""} { write_def $::env(OUTPUT_DEF) }
}

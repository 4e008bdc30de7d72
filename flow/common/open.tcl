source flow/common/kit.tcl

set design $::env(DESIGN)
set input $::env(INPUT)

# A stage that repairs hold names its corners before it sources this file; the first is the default one.
if {![info exists corners]} { set corners [list $::env(CORNER)] }
proc macro_libs {corner} {
  if {[info exists ::env(MACRO_LIBS_$corner)]} { return $::env(MACRO_LIBS_$corner) }
  return $::env(MACRO_LIBS)
}
foreach file [concat $input $::env(SDC) $::env(MACRO_LEFS) {*}[lmap corner $corners { macro_libs $corner }]] {
  if {![file readable $file]} { error "missing input $file" }
}

# DESIGN
if {[file extension $input] eq ".odb"} {
  read_db $input
} else {
  read_lef $kit_tech_lef
  foreach lef [concat $kit_cell_lefs $::env(MACRO_LEFS)] { read_lef $lef }
}
if {[llength $corners] > 1} { define_corners {*}$corners }
foreach corner $corners {
  foreach lib [concat [kit_libs $corner] [macro_libs $corner]] {
    if {[llength $corners] > 1} { read_liberty -corner $corner $lib } else { read_liberty $lib }
  }
}
if {[file extension $input] ne ".odb"} {
  read_verilog $input
  link_design $design
}

source $kit_rc
set_dont_use $kit_dont_use

# CONSTRAINTS
# Once the clock tree stands, the clocks are propagated and the port budgets count from the registers' mean
# arrival. That arrival is taken when the file is read, so a stage reads it again once it has wires.
proc read_constraints {} {
  set built [odb::dbBoolProperty_find [ord::get_db_block] clock_tree_built]
  set ::clock_tree_built [expr {$built ne "NULL" && [$built getValue]}]
  read_sdc $::env(SDC)
  if {$::clock_tree_built} { set_propagated_clock [all_clocks] }
  # The layout runs with the scan enable free, so that the shift paths from flop to flop get hold repair too.
  # The signoff modes hold it by case analysis.
  if {$::env(SCAN_ENABLE) ne ""} { unset_case_analysis [get_ports $::env(SCAN_ENABLE)] }
}
read_constraints

# SETTINGS
set signal_layers M2-M7
set clock_layers M2-M7
set place_density 0.65
set clock_wire_layer M5
set clock_max_skew 20
# Setup repair aims 40 ps past the slow corner's target; the routed tile kept 15 ps without a margin, and 50
# with this one, for less area than with 20 or 30. The hold margin covers the 4 to 6 ps that a block loses in
# flat timing at the top.
set setup_margin 40
set hold_margin 6
if {[file exists $::env(LEVEL_DIR)/settings.tcl]} { source $::env(LEVEL_DIR)/settings.tcl }
if {[llength [[ord::get_db_block] getTrackGrids]]} {
  set_routing_layers -signal $signal_layers -clock $clock_layers
}

proc report_slack {stage} {
  foreach corner $::corners {
    puts [format "%s %s: setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f ps" $stage $corner \
      [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
      [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
  }
}

proc save {} {
  write_db $::env(OUTPUT)
  if {$::env(OUTPUT_DEF) ne ""} { write_def $::env(OUTPUT_DEF) }
}

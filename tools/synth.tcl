proc var {name {default ""}} {
  if {[info exists ::env($name)] && [string trim $::env($name)] ne ""} { return [string trim $::env($name)] }
  return $default
}

source flow/common/kit.tcl

set design [var DESIGN]
set netlist [var SYNTH_NETLIST]
if {$design eq "" || $netlist eq ""} { error "DESIGN and SYNTH_NETLIST must be set" }
if {[llength [var RTL_FILES]] == 0} { error "no RTL files for $design" }
set libs [concat [kit_libs SS] [var MACRO_LIBS]]
foreach file [concat [var RTL_FILES] [var SYNTH_SDC] $libs] {
  if {![file readable $file]} { error "missing input $file" }
}

set_thread_count [var THREADS 1]

# LIBRARIES
read_liberty -dont_use $kit_synth_dont_use {*}$libs
foreach pattern $kit_synth_dont_use {
  if {![llength [get_lib_cells -quiet $pattern]]} { flow_warning "dont-use pattern $pattern fits no cell" }
}
read_lef $kit_tech_lef {*}$kit_cell_lefs {*}[var MACRO_LEFS]
flow_source $kit_rc

# Scan outputs are tied low in the RTL: one tie cell each, so that stitching replaces it alone.
set_tie_cells -per_port
set_design_rules -same_polarity

# Registers keep their RTL names and none is merged, so that equivalence and sign-off can pair them.
set_register_policy keep
set_keep_registers

# DESIGN
# With the hierarchy kept, gate names carry their module path, so that placement can fence a unit by name.
set keep_hierarchy [var SYNTH_KEEP_HIERARCHY 0]
if {$keep_hierarchy} { set_keep_hierarchy -all -across }
set options [list -top $design]
foreach module [var BLACKBOXES] { lappend options -blackbox $module }
read_rtl {*}$options {*}[var RTL_FILES]
read_sdc -read_dir [var SDC_HELPER_DIR /opt/signoff] [var SYNTH_SDC]

# The inner stages guide the equivalence check, and leave the netlist as it is.
set stages [file rootname $netlist].stages
file delete -force $stages
synthesize -effort [var SYNTH_EFFORT medium] -stages $stages

# RESULTS
file mkdir [file dirname [var SYNTH_REPORT]] [file dirname [var SYNTH_STAT]]
if {$keep_hierarchy} {
  write_netlist -flat -paths $netlist
} else {
  write_netlist $netlist
}
report_results > [var SYNTH_REPORT]
report_estimate -path_count 4 >> [var SYNTH_REPORT]
report_cell_usage -flat > [var SYNTH_STAT]
write_register_record -flat [file rootname $netlist].registers.tsv

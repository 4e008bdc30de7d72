source flow/common/kit.tcl

# A session that reads the hand-off alone: the netlist, its parasitics, its constraints and the Liberty of the
# kit's cells and of the blocks inside.
set check $::env(CHECK)
set sides {setup max hold min}
if {![dict exists $sides $check]} { error "CHECK must be setup or hold" }
foreach file [concat $::env(NETLIST) $::env(SPEF) $::env(SDC) $::env(MACRO_LIBS)] {
  if {![file readable $file]} { error "missing input $file" }
}

# DESIGN
suppress_message STA 1212
foreach lib [concat [kit_libs $::env(CORNER)] $::env(MACRO_LIBS)] { read_liberty $lib }
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
read_spef $::env(SPEF)

# CONSTRAINTS
# A load set after the parasitics is timed only once they are read again.
read_sdc $::env(SDC)
read_spef $::env(SPEF)

# SLACK
set slack [expr {[worst_slack -[dict get $sides $check]] * 1.0}]
# A level's name can differ from its design's (release 1.1's top is the ECO of tsc_top).
set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : $::env(DESIGN)}]
puts [format "HANDOFF %s %s %s %s %.3f ps" $level $::env(MODE) $::env(CORNER) $check $slack]

set corners {SS FF}
source flow/common/open.tcl

set block [ord::get_db_block]

# Clock arrival at a pin at one corner, midway between early and late, in ps.
proc arrival_at {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { error "no core_clk arrival at [get_full_name $pin]" }
  expr {($early + $late) / 2}
}

# Arrival of core_clk at the top's registers, at the port registers against their mean, and at the tile pins.
set port_registers {in_reg* out_reg* pass_entry* pass_exit* u_rst_sync.sync1*}
proc report_tree {} {
  foreach corner $::corners {
    set registers {}
    set ports {}
    foreach pin [all_registers -clock core_clk -rise_clock core_clk -edge_triggered -clock_pins] {
      if {[get_property [$pin instance] ref_name] in {fakeram_256x64 tsc_tile}} continue
      set time [arrival_at $pin $corner]
      lappend registers $time
      set name [get_full_name [$pin instance]]
      foreach pattern $::port_registers { if {[string match $pattern $name]} { lappend ports $time; break } }
    }
    set tiles [lmap pin [get_pins g_lane*.u_tile/clk] { arrival_at $pin $corner }]
    set srams [lmap inst [get_cells -filter "ref_name == fakeram_256x64"] { arrival_at [get_pins -of_objects $inst -filter "name == clk"] $corner }]
    set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
    puts [format "tree %s: %d registers from %.1f to %.1f ps, mean %.1f" $corner [llength $registers] \
      [tcl::mathfunc::min {*}$registers] [tcl::mathfunc::max {*}$registers] $mean]
    puts [format "tree %s: %d port registers from %.1f to %.1f ps off the mean" $corner [llength $ports] \
      [expr {[tcl::mathfunc::min {*}$ports] - $mean}] [expr {[tcl::mathfunc::max {*}$ports] - $mean}]]
    puts [format "tree %s: tile pins from %.1f to %.1f ps, SRAM pins from %.1f to %.1f ps" $corner \
      [tcl::mathfunc::min {*}$tiles] [tcl::mathfunc::max {*}$tiles] [tcl::mathfunc::min {*}$srams] [tcl::mathfunc::max {*}$srams]]
  }
  report_clock_latency -include_internal_latency -digits 1
}

# CAPTURE SRAM GATE
# The capture SRAMs have a clock gate of their own, which stands beside them at the west edge, while the gate
# of the capture flops stays with its enable logic. The tree below each gate then stays short, and the gate's
# clock comes late enough for an enable that crosses the die.
set gate [$block findInst u_capture.u_sram_gate.u_icg]
if {$gate eq "NULL"} { error "no capture SRAM gate" }
set pins {}
foreach term [[[$gate findITerm GCLK] getNet] getITerms] {
  if {[[[$term getInst] getMaster] getName] eq "fakeram_256x64"} { lappend pins [lrange [$term getAvgXY] 1 2] }
}
if {[llength $pins] != 3} { error "expected 3 SRAMs on the capture SRAM gate, found [llength $pins]" }
set x [expr {[tcl::mathfunc::max {*}[lmap pin $pins { lindex $pin 0 }]] + [ord::microns_to_dbu 2.0]}]
set y [expr {[tcl::mathop::+ {*}[lmap pin $pins { lindex $pin 1 }]] / 3}]
$gate setLocation $x $y
$gate setPlacementStatus PLACED
detailed_placement

# CLOCK TREE
# The tiles are sinks with the insertion delay of their timing view. The SRAMs stay on their gated nets:
# this builder puts a leaf beside each SRAM clock pin and balances it with the registers, while leaves hung
# on after the build lay up to 395 um away, since the capture gate sits with its flops at the far end.
set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis -buf_list $kit_clock_buffer -root_buf $kit_clock_buffer -max_skew $clock_max_skew

# SCAN ORDER
# The top's flops are threaded again leaf by leaf, so that hold repair finds few links between leaves to pad.
source flow/top/scan_order.tcl

# PORT BUDGETS
odb::dbBoolProperty_create $block clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_tree
report_slack tree

# TIMING REPAIR
# The enable of the SRAM gate crosses the die unbuffered until the design repair. Hold waits for the global
# routes: the clock arrivals move by up to 20 ps between placement estimates and routes, and cells placed for
# the first stay on paths that no longer need them.
repair_design
repair_timing -setup
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_slack repaired
report_tree
report_check_types -max_slew -max_capacitance -max_fanout -violators

save

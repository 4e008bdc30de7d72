source flow/common/open.tcl
source flow/eco1/common.tcl

set db [ord::get_db]
set block [ord::get_db_block]
lassign $::env(STAGE_INPUTS) new_netlist register_list old_netlist helper
set work [file dirname $::env(OUTPUT)]/edit
file mkdir $work

# CONES FROM THE NEW NETLIST
set out [open $work/pins.tsv w]
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    foreach mterm [$master getMTerms] { puts $out "[$master getName] [$mterm getName] [$mterm getIoType]" }
  }
}
close $out
write_verilog $work/start.v
exec python3 $helper --new $new_netlist --old $old_netlist --registers $register_list --masters $work/pins.tsv \
  --start $work/start.v --liberty {*}[kit_libs SS] --prefix $eco_prefix --out $work/cones.tcl >@ stdout
source $work/cones.tcl

# Every register of the new netlist is either in the database under its own name or new.
foreach name $eco_registers {
  if {[$block findInst $name] eq "NULL"} { error "register $name of the new netlist is not in the database" }
}
foreach name $eco_changed {
  set inst [$block findInst $name]
  if {![is_flop $inst]} { error "changed register $name is not a flop in the database" }
}
foreach name $eco_added {
  if {[$block findInst $name] ne "NULL"} { error "new register $name is already in the database" }
}

remove_fillers
global_route -start_incremental

# NEW REGISTERS
# Each full-scale hit is registered above its lane's output register, and each flag beside the read
# multiplexer bit that returns it.
set scan_flop [$db findMaster SDFHx1_ASAP7_75t_L]
set band_bottom $north_band_bottom
set band_top [expr {[[$block getDieArea] yMax] / 1000.0}]
proc lane_centre {lane} {
  set xs {}
  set ys {}
  for {set bit [expr {16 * $lane}]} {$bit < 16 * $lane + 16} {incr bit} {
    set flop [find_register "out_reg_data\\\[$bit\\\]"]
    lassign [centre $flop] x y
    lappend xs $x
    lappend ys $y
  }
  return [list [mean $xs] [mean $ys]]
}
set target {}
foreach name $eco_added {
  set inst [odb::dbInst_create $block $scan_flop $name]
  mark $inst
  if {[regexp {^clip_hit\\\[(\d+)\\\]} $name -> lane]} {
    lassign [lane_centre $lane] x y
    dict set target $name [list $x [clamp $y $band_bottom $band_top]]
  } elseif {[regexp {^u_core_regs\.out_clip\\\[(\d+)\\\]} $name -> bit]} {
    set reader [find_register "u_core_regs.ack_rdata\\\[$bit\\\]"]
    dict set target $name [centre $reader]
    set region [$reader getRegion]
    if {$region ne "NULL"} { $region addInst $inst }
  } else {
    error "no place is planned for the new register $name"
  }
}

# COPIED GATES
set gate_owners {}
foreach gate $eco_gates {
  lassign $gate name cell owners
  set master [$db findMaster $cell]
  if {$master eq "NULL"} { error "no master $cell" }
  set inst [odb::dbInst_create $block $master $name]
  mark $inst
  dict set gate_owners $name $owners
}
foreach name $eco_nets {
  mark [odb::dbNet_create $block $name]
}

# Where each cone's register stands, or will stand.
proc owner_place {name} {
  if {[dict exists $::target $name]} { return [dict get $::target $name] }
  return [centre [$::block findInst $name]]
}
set anchor {}
foreach {name owners} $gate_owners {
  set xs {}
  set ys {}
  foreach owner $owners {
    lassign [owner_place $owner] x y
    lappend xs $x
    lappend ys $y
  }
  dict set anchor $name [list [mean $xs] [mean $ys]]
}

# CONE INPUTS
# A cone input joins the copy of its signal, behind the database's buffers, that is driven nearest the cone.
set joined_old 0
foreach link $eco_links {
  lassign $link name pin kind ref extra
  set inst [$block findInst $name]
  set term [$inst findITerm $pin]
  if {$term eq "NULL"} { error "$name has no pin $pin" }
  if {$kind eq "net"} {
    $term connect [$block findNet $ref]
    continue
  }
  lassign [dict get $anchor $name] x y
  set net [cone_input $kind $ref $extra $x $y]
  $term connect $net
  mark $net
  incr joined_old
}

# REGISTER INPUTS
# A changed register lets go of its old input logic, which is swept once nothing else reads it.
set cut_nets {}
foreach endpoint $eco_endpoints {
  lassign $endpoint name kind ref extra
  set inst [$block findInst $name]
  set term [$inst findITerm D]
  set old [$term getNet]
  if {$old ne "NULL"} {
    $term disconnect
    lappend cut_nets $old
    mark $old
  }
  if {$kind eq "net"} {
    set net [$block findNet $ref]
  } else {
    lassign [owner_place $name] x y
    set net [cone_input $kind $ref $extra $x $y]
    mark $net
  }
  $term connect $net
}

# SWEEP
# Gates that drive nothing go, and then the gates behind them, from the cut inputs back. Flops, macros,
# clock tree cells and taps stay.
set removed {}
set queue [lmap net $cut_nets { $net getName }]
while {[llength $queue]} {
  set net [$block findNet [lindex $queue 0]]
  set queue [lrange $queue 1 end]
  if {$net eq "NULL" || [llength [$net getBTerms]]} continue
  set loads 0
  set driver ""
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} { set driver [$term getInst] } else { incr loads }
  }
  if {$loads} continue
  if {$driver eq ""} {
    odb::dbNet_destroy $net
    continue
  }
  if {![sweepable $driver]} continue
  set busy 0
  foreach term [$driver getITerms] {
    if {![$term isOutputSignal] || [$term getNet] eq "NULL"} continue
    set out [$term getNet]
    if {[llength [$out getBTerms]] || [llength [$out getITerms]] > 1} { set busy 1 }
  }
  if {$busy} continue
  set inputs {}
  foreach term [$driver getITerms] {
    if {[$term getNet] eq "NULL" || [$term getSigType] in {POWER GROUND}} continue
    if {[$term isOutputSignal]} { lappend queue [[$term getNet] getName] } else { lappend inputs [$term getNet] }
  }
  lappend removed [list [$driver getName] [[$driver getMaster] getName]]
  odb::dbInst_destroy $driver
  foreach input $inputs {
    mark $input
    lappend queue [$input getName]
  }
}
set out [open $work/removed.txt w]
foreach entry $removed { puts $out [join $entry "\t"] }
close $out

set gate_count [llength $eco_gates]
set register_count [llength $eco_added]
puts [format "edit: %d cells added (%d gates, %d new registers), %d cells removed, %d registers changed, %d new" \
  [expr {$gate_count + $register_count}] $gate_count $register_count [llength $removed] [llength $eco_changed] \
  $register_count]
puts "edit: $joined_old cone inputs joined to database nets, [llength $cut_nets] register inputs cut"

# SEEDS
# A gate starts at its cone's register and moves to the centroid of its pins a number of times; pins of
# start cells stay where they are. The hits' comparators keep to the north band.
set position $anchor
dict for {name place} $target { dict set position $name $place }
proc pin_places {inst} {
  set places {}
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$term getSigType] in {POWER GROUND CLOCK}} continue
    foreach other [$net getITerms] {
      set peer [$other getInst]
      if {$peer eq $inst} continue
      set name [$peer getName]
      if {[dict exists $::position $name]} {
        lappend places [dict get $::position $name]
      } else {
        set box [$other getBBox]
        lappend places [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
      }
    }
    foreach port [$net getBTerms] {
      set box [$port getBBox]
      lappend places [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
    }
  }
  return $places
}
# A gate that drives a register's data input stays at that register, since it ends the register's paths.
set pinned {}
foreach {name owners} $gate_owners {
  foreach term [[$block findInst $name] getITerms] {
    if {![$term isOutputSignal] || [$term getNet] eq "NULL"} continue
    foreach load [[$term getNet] getITerms] {
      if {[[$load getMTerm] getName] eq "D" && [is_flop [$load getInst]]} {
        dict set pinned $name [owner_place [[$load getInst] getName]]
      }
    }
  }
}
dict for {name place} $pinned { dict set position $name $place }
for {set round 0} {$round < 30} {incr round} {
  foreach {name owners} $gate_owners {
    if {[dict exists $pinned $name]} continue
    set places [pin_places [$block findInst $name]]
    if {![llength $places]} continue
    set x [mean [lmap place $places { lindex $place 0 }]]
    set y [mean [lmap place $places { lindex $place 1 }]]
    if {[lsearch -regexp -not $owners {^clip_hit}] < 0} { set y [clamp $y $band_bottom $band_top] }
    dict set position $name [list $x $y]
  }
}
dict for {name place} $position {
  set inst [$block findInst $name]
  lassign $place x y
  set master [$inst getMaster]
  $inst setLocation [expr {round($x * 1000 - [$master getWidth] / 2)}] [expr {round($y * 1000 - [$master getHeight] / 2)}]
  $inst setPlacementStatus PLACED
}

# Gates whose registers all lie in one region join it.
foreach {name owners} $gate_owners {
  set regions [lsort -unique [lmap owner $owners {
    set inst [$block findInst $owner]
    set region [$inst getRegion]
    expr {$region eq "NULL" ? "" : [$region getName]}
  }]]
  if {[llength $regions] == 1 && [lindex $regions 0] ne ""} {
    [$block findRegion [lindex $regions 0]] addInst [$block findInst $name]
  }
}

# PLACEMENT
legalize_new_cells
report_new_cells
set out [open $work/placement.tsv w]
dict for {name place} $position {
  lassign [centre [$block findInst $name]] x y
  puts $out [format "%s\t%.2f\t%.2f\t%.2f\t%.2f\t%.2f" $name {*}$place $x $y [distance $place [list $x $y]]]
}
close $out
unset register_index

# CLOCK
# A new flop takes the clock leaf nearest to it among those of its neighbours of the same kind: the output
# registers for the hits, the core registers for the flags.
foreach name $eco_added {
  set inst [$block findInst $name]
  if {[string match clip_hit* $name]} { set kind {^out_reg_data\\\[} } else { set kind {^u_core_regs\.} }
  set leaf [nearest_leaf $inst $kind]
  [$inst findITerm CLK] connect $leaf
  puts "clock: $name on [$leaf getName]"
}

# SCAN
# Each new flop goes into the chain of the nearest core flop, between that flop and its successor.
foreach name $eco_added {
  set inst [$block findInst $name]
  [$inst findITerm SE] connect [nearest_enable $inst]
  lassign [nearest_link $inst] before after
  set term [$after findITerm SI]
  set net [$term getNet]
  $term disconnect
  [$inst findITerm SI] connect $net
  set out [[$inst findITerm QN] getNet]
  $term connect $out
  mark $net
  puts "scan: $name after [$before getName], before [$after getName]"
}

# CHECKS
# Every pin of a new cell is joined, and every net that the ECO made or joined has a driver and a load.
foreach inst [$block getInsts] {
  if {![is_marked $inst]} continue
  foreach term [$inst getITerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    if {[$term getNet] eq "NULL" && ![$term isOutputSignal]} { error "[$inst getName]/[[$term getMTerm] getName] is open" }
  }
}
foreach net [$block getNets] {
  if {![is_marked $net]} continue
  set drivers 0
  set loads 0
  foreach port [$net getBTerms] {
    if {[$port getIoType] eq "INPUT"} { incr drivers } else { incr loads }
  }
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} { incr drivers } else { incr loads }
  }
  if {$drivers != 1 || $loads == 0} {
    error "[$net getName] has $drivers drivers and $loads loads"
  }
}

global_route -end_incremental
check_placement -verbose
save

set eco_prefix eco1
set block [ord::get_db_block]

proc mean {values} { expr {[tcl::mathop::+ {*}$values] / double([llength $values])} }
proc clamp {value low high} { expr {min(max($value, $low), $high)} }

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc is_flop {inst} {
  expr {$inst ne "NULL" && [regexp {^(S?DFF|SDF)} [[$inst getMaster] getName]]}
}

# NEW OBJECTS
# Cells and nets that the ECO adds or reconnects carry a property, so that later stages know them.
proc mark {object} {
  if {[odb::dbBoolProperty_find $object $::eco_prefix] eq "NULL"} {
    odb::dbBoolProperty_create $object $::eco_prefix 1
  }
}
proc is_marked {object} {
  expr {[odb::dbBoolProperty_find $object $::eco_prefix] ne "NULL"}
}

# Registers by their RTL name, without the suffix that synthesis adds.
proc index_registers {} {
  set ::register_index {}
  foreach inst [$::block getInsts] {
    if {[is_flop $inst]} { dict set ::register_index [regsub {\$_.*$} [$inst getName] {}] $inst }
  }
}
proc find_register {name} {
  if {![info exists ::register_index]} { index_registers }
  if {![dict exists $::register_index $name]} { error "no register $name" }
  return [dict get $::register_index $name]
}
proc registers_like {pattern} {
  if {![info exists ::register_index]} { index_registers }
  set found {}
  dict for {name inst} $::register_index {
    if {[regexp $pattern $name]} { lappend found $inst }
  }
  return $found
}

proc driver_of {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} { return $term }
  }
  return ""
}

proc driver_place {net} {
  set term [driver_of $net]
  if {$term ne ""} { return [centre [$term getInst]] }
  foreach port [$net getBTerms] {
    set box [$port getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
  }
  error "net [$net getName] has no driver"
}

# SIGNALS
# The database net of a cone input: a register's output, a port or a macro pin.
proc source_net {kind ref extra} {
  switch $kind {
    register {
      set inst [$::block findInst $ref]
      if {$inst eq "NULL"} { error "register $ref is neither in the database nor new" }
      set term [$inst findITerm QN]
      if {$term eq "NULL"} { error "$ref has no QN" }
      set net [$term getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block ${::eco_prefix}_[regsub -all {[^A-Za-z0-9_.$]} $ref _]_qn]
        mark $net
        $term connect $net
      }
      return $net
    }
    port {
      set port [$::block findBTerm $ref]
      if {$port eq "NULL" || [$port getNet] eq "NULL"} { error "no port $ref" }
      return [$port getNet]
    }
    macro {
      set inst [$::block findInst $ref]
      if {$inst eq "NULL"} { error "no macro $ref" }
      set term [$inst findITerm $extra]
      if {$term eq "NULL" || [$term getNet] eq "NULL"} { error "no net on $ref/$extra" }
      return [$term getNet]
    }
  }
  error "unknown cone input $kind $ref"
}

# The signal's net and every net behind plain buffers on it, outside the clock tree and the held nets.
proc copies {net} {
  set found [list $net]
  set queue [list $net]
  while {[llength $queue]} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach term [$current getITerms] {
      if {[$term isOutputSignal]} continue
      set inst [$term getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      foreach out [$inst getITerms] {
        if {![$out isOutputSignal] || [$out getNet] eq "NULL"} continue
        set next [$out getNet]
        if {[$next getSigType] eq "CLOCK" || [$next isDoNotTouch] || $next in $found} continue
        lappend found $next
        lappend queue $next
      }
    }
  }
  return $found
}

# A start net that the cone copier proved equal to a net of the new netlist, by its name in the written netlist.
proc find_start_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} { set net [$::block findNet [string map {[ \\[ ] \\]} $name]] }
  if {$net eq "NULL"} { error "no start net $name" }
  return $net
}

# The database net for a cone input near a place.
proc cone_input {kind ref extra x y} {
  if {$kind eq "match"} {
    set best ""
    set best_distance inf
    foreach name $ref {
      set net [find_start_net $name]
      if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} continue
      set gap [distance [driver_place $net] [list $x $y]]
      if {$gap < $best_distance} {
        set best $net
        set best_distance $gap
      }
    }
    if {$best eq ""} { error "no usable start net among $ref" }
    return $best
  }
  return [nearest_copy [source_net $kind $ref $extra] $x $y]
}

proc nearest_copy {net x y} {
  set best $net
  set best_distance inf
  foreach copy [copies $net] {
    set gap [distance [driver_place $copy] [list $x $y]]
    if {$gap < $best_distance} {
      set best $copy
      set best_distance $gap
    }
  }
  return $best
}

proc sweepable {inst} {
  set master [$inst getMaster]
  if {![string match CORE* [$master getType]]} { return 0 }
  if {[regexp {^(S?DFF|SDF|DHL|DLL|ICG|TAPCELL|FILLER|DECAP)} [$master getName]]} { return 0 }
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { return 0 }
  }
  return 1
}

# PLACEMENT
# Only the new cells move: every other cell is locked while they are legalized, and gets its status back.
proc lock_start_cells {} {
  set held {}
  foreach inst [$::block getInsts] {
    if {[is_marked $inst]} continue
    set status [$inst getPlacementStatus]
    if {$status in {PLACED FIRM}} {
      lappend held $inst $status
      $inst setPlacementStatus LOCKED
    }
  }
  return $held
}
proc release_start_cells {held} {
  foreach {inst status} $held { $inst setPlacementStatus $status }
}
proc legalize_new_cells {} {
  set held [lock_start_cells]
  detailed_placement
  release_start_cells $held
}

# Where the new cells landed, by part of the floorplan. A cell over a tile or SRAM stops the stage.
# The bands and channels follow from the tiles' places.
proc tile_edges {} {
  set xs {}
  set ys {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] ne "tsc_tile"} continue
    set box [$inst getBBox]
    lappend xs [expr {[$box xMin] / 1000.0}] [expr {[$box xMax] / 1000.0}]
    lappend ys [expr {[$box yMin] / 1000.0}] [expr {[$box yMax] / 1000.0}]
  }
  set ys [lsort -real $ys]
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] [lindex $ys 0] [lindex $ys 1] \
    [lindex $ys end-1] [lindex $ys end]]
}
lassign [tile_edges] tiles_west tiles_east south_band_top spine_bottom spine_top north_band_bottom
proc floor_area {x y} {
  if {$y >= $::north_band_bottom} { return "north band" }
  if {$y < $::south_band_top} { return "south band" }
  if {$y >= $::spine_bottom && $y < $::spine_top && $x < $::tiles_east} { return "spine" }
  if {$x < $::tiles_west} { return "west channel" }
  if {$x >= $::tiles_east} { return "east region" }
  return "between tiles"
}

proc report_new_cells {} {
  set macros {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros [$inst getBBox] }
  }
  set areas {}
  foreach inst [$::block getInsts] {
    if {![is_marked $inst]} continue
    set box [$inst getBBox]
    foreach macro $macros {
      if {[$box xMax] > [$macro xMin] && [$box xMin] < [$macro xMax] && [$box yMax] > [$macro yMin] && [$box yMin] < [$macro yMax]} {
        error "[$inst getName] overlaps a macro"
      }
    }
    dict incr areas [floor_area {*}[centre $inst]]
  }
  dict for {area count} $areas { puts "placed: $count new cells in the $area" }
}

# CLOCK
# The clock path of a leaf net back to its port, through buffers and inverters. A clock gate on the way
# makes the leaf gated.
proc clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach port [$net getBTerms] { return [list [$port getName] 0] }
    set term [driver_of $net]
    if {$term eq ""} { return {"" 0} }
    set inst [$term getInst]
    if {[regexp {^ICG} [[$inst getMaster] getName]]} { return [list [lindex [clock_root [[$inst findITerm CLK] getNet]] 0] 1] }
    set inputs {}
    foreach other [$inst getITerms] {
      if {[$other isInputSignal] && [$other getNet] ne "NULL"} { lappend inputs [$other getNet] }
    }
    if {[llength $inputs] != 1} { return {"" 0} }
    set net [lindex $inputs 0]
  }
  return {"" 0}
}

# The constraints allow a net 24 loads.
set fanout_limit 24
proc loads {net} { expr {[llength [$net getITerms]] - 1} }

proc nearest_leaf {inst kind} {
  set place [centre $inst]
  set candidates {}
  foreach flop [registers_like $kind] {
    set net [[$flop findITerm CLK] getNet]
    if {$net eq "NULL" || [dict exists $candidates $net] || [loads $net] >= $::fanout_limit} continue
    dict set candidates $net [distance [driver_place $net] $place]
  }
  foreach {net gap} [lsort -real -stride 2 -index 1 $candidates] {
    lassign [clock_root $net] root gated
    if {$root ne "clk" || $gated} continue
    set leaf 1
    foreach term [$net getITerms] {
      if {![$term isOutputSignal] && ![is_flop [$term getInst]]} { set leaf 0 }
    }
    if {$leaf} { return $net }
  }
  error "no ungated leaf of the core clock near [$inst getName]"
}

# SCAN
proc nearest_enable {inst} {
  set place [centre $inst]
  set best ""
  set best_distance inf
  foreach flop [registers_like {.}] {
    if {[is_marked $flop] || ![string match SDFH* [[$flop getMaster] getName]]} continue
    if {[loads [[$flop findITerm SE] getNet]] >= $::fanout_limit} continue
    set gap [distance [centre $flop] $place]
    if {$gap < $best_distance} {
      set best [[$flop findITerm SE] getNet]
      set best_distance $gap
    }
  }
  return $best
}

# The flop that feeds a scan input, through buffers.
proc scan_source {term} {
  set net [$term getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    if {[is_flop $inst]} { return $inst }
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} { return "" }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

proc nearest_link {inst} {
  if {![info exists ::successor]} {
    set ::successor {}
    foreach flop [registers_like {.}] {
      set term [$flop findITerm SI]
      if {$term eq "NULL" || [$term getNet] eq "NULL"} continue
      set source [scan_source $term]
      if {$source ne ""} { dict set ::successor $source $flop }
    }
  }
  set place [centre $inst]
  set candidates {}
  dict for {before after} $::successor {
    if {[is_marked $before] || [regexp {sync(_stage)?1(\\?\$|$)} [regsub {\$_.*$} [$before getName] {}]]} continue
    lappend candidates [list $before [distance [centre $before] $place]]
  }
  foreach entry [lsort -real -index 1 $candidates] {
    set before [lindex $entry 0]
    set after [dict get $::successor $before]
    lassign [clock_root [[$before findITerm CLK] getNet]] root
    if {$root ne "clk"} continue
    lassign [clock_root [[$after findITerm CLK] getNet]] root
    if {$root ne "clk"} continue
    dict set ::successor $before $inst
    dict set ::successor $inst $after
    if {[[$inst findITerm QN] getNet] eq "NULL"} {
      set net [odb::dbNet_create $::block ${::eco_prefix}_[regsub -all {[^A-Za-z0-9_.$]} [$inst getName] _]_qn]
      mark $net
      [$inst findITerm QN] connect $net
    }
    return [list $before $after]
  }
  error "no core scan link near [$inst getName]"
}

# REPAIR
# The repair works on the cells and nets of the ECO alone. Every other cell and net, and the clock tree, is
# held while it runs and released afterwards. Cells that it adds take the ECO's prefix.
proc repair_eco {} {
  set locked [lock_start_cells]
  set held {}
  foreach inst [$::block getInsts] {
    if {[is_marked $inst] || [$inst isDoNotTouch]} continue
    $inst setDoNotTouch 1
    lappend held $inst
  }
  foreach net [$::block getNets] {
    if {[$net isDoNotTouch]} continue
    if {[is_marked $net] && [$net getSigType] eq "SIGNAL"} continue
    $net setDoNotTouch 1
    lappend held $net
  }
  puts "repair: [llength $held] cells and nets held"

  global_route -start_incremental
  repair_design -slew_margin 20 -cap_margin 10
  repair_timing -setup -setup_margin $::setup_margin -skip_remap -skip_cell_moves

  # Hold repair keeps to the ECO's own nets and the scan links into new flops. A start net that only gained
  # a load of the ECO would otherwise get delay cells for old paths that meet hold with less than the margin,
  # such as those to the output ports.
  set start_nets {}
  foreach net [$::block getNets] {
    if {![is_marked $net] || [$net isDoNotTouch] || [string match ${::eco_prefix}_* [$net getName]]} continue
    set scan_link 0
    foreach term [$net getITerms] {
      if {[[$term getMTerm] getName] eq "SI" && [is_marked [$term getInst]]} { set scan_link 1 }
    }
    if {$scan_link} continue
    $net setDoNotTouch 1
    lappend start_nets $net
  }
  unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_L}]
  repair_timing -hold -hold_margin $::hold_margin
  set_dont_use $::kit_dont_use
  foreach net $start_nets { $net setDoNotTouch 0 }

  set added 0
  foreach inst [$::block getInsts] {
    if {[is_marked $inst] || [$inst isDoNotTouch]} continue
    $inst rename ${::eco_prefix}_[$inst getName]
    mark $inst
    incr added
  }
  foreach net [$::block getNets] {
    if {[is_marked $net] || [$net isDoNotTouch]} continue
    $net rename ${::eco_prefix}_[$net getName]
    mark $net
  }
  puts "repair: $added buffers and delay cells added"
  foreach object $held { $object setDoNotTouch 0 }

  detailed_placement
  release_start_cells $locked
  report_new_cells
  global_route -end_incremental
  check_placement -verbose
}

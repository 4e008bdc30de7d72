set check_dir [file dirname [file normalize [info script]]]
set root [file dirname [file dirname $check_dir]]

# LAUNCH
# From the shell a check starts in tclsh and runs itself again in openroad, which takes no script arguments,
# so they travel in CHECK_ARGUMENTS. A run that ends without a verdict line, a crash included, fails here.
proc launch {name script} {
  if {[info commands ord::get_db] ne ""} {
    set ::argv $::env(CHECK_ARGUMENTS)
    return
  }
  set ::env(CHECK_ARGUMENTS) $::argv
  set tool [expr {[info exists ::env(OPENROAD)] ? $::env(OPENROAD) : "openroad"}]
  if {[catch {open [list | $tool -no_init -no_splash -threads 1 -exit $script 2>@1]} pipe]} {
    puts "CHECK $name FAIL - cannot start $tool: $pipe"
    exit 1
  }
  set verdict ""
  while {[gets $pipe line] >= 0} {
    puts $line
    regexp "^CHECK $name (PASS|FAIL) " $line -> verdict
  }
  set crashed [catch {close $pipe} message]
  if {$verdict eq ""} {
    puts "CHECK $name FAIL - $tool stopped without a verdict: [lindex [split $message \n] 0]"
    exit 1
  }
  if {$crashed && $verdict eq "PASS"} {
    puts "CHECK $name FAIL - $tool exited with an error after a pass: [lindex [split $message \n] 0]"
    exit 1
  }
  exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

proc verdict {name passed figure detail} {
  puts "CHECK $name [expr {$passed ? "PASS" : "FAIL"}] $figure $detail"
  exit [expr {$passed ? 0 : 1}]
}

proc need_file {name path} {
  if {![file readable $path]} { verdict $name 0 - "missing input $path" }
}

# DESIGN
# A DEF needs the kit's LEFs, and the top's also the SRAM and the tile abstract. An .odb carries its own.
proc open_design {name level path} {
  global kit_tech_lef kit_cell_lefs kit_dir tile_lef
  need_file $name $path
  if {$level ni {tsc_tile tsc_top}} { verdict $name 0 - "unknown level $level" }
  if {[file extension $path] eq ".odb"} {
    read_db $path
  } else {
    set lefs [concat [list $kit_tech_lef] $kit_cell_lefs]
    if {$level eq "tsc_top"} { lappend lefs $kit_dir/lef/fakeram_256x64.lef $tile_lef }
    foreach lef $lefs {
      need_file $name $lef
      read_lef $lef
    }
    read_def $path
  }
  set block [ord::get_db_block]
  if {$block eq "NULL" || [$block getName] ne $level} { verdict $name 0 - "$path does not hold $level" }
  return $block
}

# Problems printed for each part of a check (CHECK_LINES)
set problem_lines [expr {[info exists ::env(CHECK_LINES)] ? $::env(CHECK_LINES) : 20}]

proc plain {name} { string map {\\ {}} $name }
proc um {dbu} { expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]} }

if {![info exists ::env(FLOW_HOME)]} { set ::env(FLOW_HOME) /opt/orfs/flow }
source $root/flow/common/kit.tcl
source $check_dir/settings.tcl

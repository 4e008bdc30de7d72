#!/usr/bin/env tclsh
set script [file normalize [info script]]
source [file join [file dirname $script] common.tcl]
launch pass_through $script

# ARGUMENTS
# check_pass_through.tcl DEF [SETTINGS]
lassign $argv path extra_settings
if {$path eq ""} { verdict pass_through 0 - "usage: check_pass_through.tcl DEF \[SETTINGS\]" }
if {$extra_settings ne ""} {
  need_file pass_through $extra_settings
  source $extra_settings
}
set block [open_design pass_through tsc_top $path]

proc matches {name patterns} {
  foreach pattern $patterns { if {[string match $pattern $name]} { return 1 } }
  return 0
}

proc driver_of {net} {
  foreach term [$net getITerms] { if {[$term isOutputSignal]} { return [list iterm $term] } }
  foreach port [$net getBTerms] { if {[$port getIoType] eq "INPUT"} { return [list bterm $port] } }
  return {}
}

proc inputs_of {inst} {
  lmap term [$inst getITerms] { if {[$term isInputSignal]} { set term } else continue }
}

proc is_flop {master} { regexp {^(ASYNC_)?DFF|^SDF} $master }

# Whether a net comes from the core reset synchronizer through buffers and inverters alone.
proc from_reset {net} {
  for {set step 0} {$step < 64} {incr step} {
    if {$net eq "NULL"} { return 0 }
    lassign [driver_of $net] kind term
    if {$kind ne "iterm"} { return 0 }
    set inst [$term getInst]
    set master [[$inst getMaster] getName]
    if {[is_flop $master]} { return [matches [plain [$inst getName]] $::pass_reset_sources] }
    if {![matches $master [concat $::pass_buffer_masters $::pass_inverter_masters]]} { return 0 }
    set net [[lindex [inputs_of $inst] 0] getNet]
  }
  return 0
}

# TRACE
# From an output port back to the input port that feeds it. Registers are passed from Q or QN to D, and each
# segment between registers may hold only buffers, inverters and, on the valid path, one reset gate.
proc trace {port_name with_reset} {
  set port [[ord::get_db_block] findBTerm $port_name]
  if {$port eq "NULL"} { return [list "" {} 0 "no port $port_name"] }
  set net [$port getNet]
  set registers {}
  set inversions 0
  set resets [lrepeat [expr {$::pass_registers + 2}] 0]
  set seen {}
  while 1 {
    if {$net eq "NULL"} { return [list "" $registers $inversions "open behind [lindex $registers end]"] }
    if {[dict exists $seen $net]} { return [list "" $registers $inversions "loop at [plain [$net getName]]"] }
    dict set seen $net 1
    lassign [driver_of $net] kind term
    if {$kind eq ""} { return [list "" $registers $inversions "undriven net [plain [$net getName]]"] }
    if {$kind eq "bterm"} { break }
    set inst [$term getInst]
    set name [plain [$inst getName]]
    set master [[$inst getMaster] getName]
    set pin [[$term getMTerm] getName]
    if {[is_flop $master]} {
      lappend registers $name
      if {$pin eq "QN"} { incr inversions } elseif {$pin ne "Q"} {
        return [list "" $registers $inversions "$name drives the path from $pin"]
      }
      if {[llength $registers] > $::pass_registers} { return [list "" $registers $inversions "more than $::pass_registers registers"] }
      set data [$inst findITerm D]
      if {$data eq "NULL"} { return [list "" $registers $inversions "$name ($master) has no D pin"] }
      set net [$data getNet]
      continue
    }
    set inputs [inputs_of $inst]
    if {[matches $master $::pass_buffer_masters] && [llength $inputs] == 1} {
      set net [[lindex $inputs 0] getNet]
      continue
    }
    if {[matches $master $::pass_inverter_masters] && [llength $inputs] == 1} {
      incr inversions
      set net [[lindex $inputs 0] getNet]
      continue
    }
    set gate ""
    dict for {pattern inverting} $::pass_reset_gates { if {$gate eq "" && [string match $pattern $master]} { set gate $inverting } }
    if {$with_reset && $gate ne ""} {
      set others [lmap input $inputs { if {[from_reset [$input getNet]]} continue else { set input } }]
      if {[llength $others] == 1 && [llength $inputs] == 2} {
        incr inversions $gate
        set segment [llength $registers]
        lset resets $segment [expr {[lindex $resets $segment] + 1}]
        set net [[lindex $others 0] getNet]
        continue
      }
    }
    return [list "" $registers $inversions "passes $name ($master)"]
  }
  set problem ""
  if {$with_reset} {
    set wanted [concat 0 [lrepeat $::pass_registers 1]]
    if {[lrange $resets 0 $::pass_registers] ne $wanted} {
      set problem "reset gates [join [lrange $resets 0 $::pass_registers] /] from the output, expected [join $wanted /]"
    }
  }
  return [list [$term getName] $registers $inversions $problem]
}

# PATHS
set pairs [list [list dac_out_valid dac_in_valid 1]]
for {set bit 0} {$bit < $pass_width} {incr bit} { lappend pairs [list "dac_out_data\[$bit\]" "dac_in_data\[$bit\]" 0] }
set problems {}
set ports [llength [lsearch -all [lmap port [$block getBTerms] { $port getName }] {dac_out_data\[*\]}]]
if {$ports != $pass_width} { lappend problems "$ports dac_out_data ports, expected $pass_width" }
set good 0
set example ""
foreach pair $pairs {
  lassign $pair output input with_reset
  lassign [trace $output $with_reset] start registers inversions problem
  if {$problem ne ""} { lappend problems "$output: $problem"; continue }
  if {$start ne $input} { lappend problems "$output comes from $start, not $input"; continue }
  if {[llength $registers] != $pass_registers} {
    lappend problems "$output passes [llength $registers] registers, expected $pass_registers"
    continue
  }
  if {$inversions % 2} { lappend problems "$output is the complement of $input ($inversions inversions)"; continue }
  incr good
  if {$example eq ""} { set example "$input > [join [lreverse $registers] { > }] > $output" }
}
foreach problem [lrange $problems 0 [expr {$problem_lines - 1}]] { puts "  $problem" }

# VERDICT
if {[llength $problems]} {
  set more [expr {[llength $problems] > 1 ? " (and [expr {[llength $problems] - 1}] more)" : ""}]
  verdict pass_through 0 "$good/[llength $pairs]" "[lindex $problems 0]$more"
}
verdict pass_through 1 "$good/[llength $pairs]" \
  "every bit passes $pass_registers registers, buffers and inverters, the valid also a reset gate a register ($example)"

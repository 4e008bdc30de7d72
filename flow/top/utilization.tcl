source flow/common/open.tcl

# TOP UTILIZATION
# The top's own standard cells (taps included, fill and decap left out) and its SRAMs, over the core less the
# tile footprints and the blocked channels between them. The tiles count as macros in the plain figure.
set block [ord::get_db_block]
proc area_of {box} { expr {[ord::dbu_to_microns [$box dx]] * [ord::dbu_to_microns [$box dy]]} }

set cells 0.0
set srams 0.0
set tiles 0.0
set tile_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[string match CORE* [$master getType]]} {
    if {[regexp {^(FILLER|DECAP)} $name]} continue
    set cells [expr {$cells + [area_of [$inst getBBox]]}]
  } elseif {$name eq "tsc_tile"} {
    set tiles [expr {$tiles + [area_of [$inst getBBox]]}]
    incr tile_count
  } elseif {$name eq "fakeram_256x64"} {
    set srams [expr {$srams + [area_of [$inst getBBox]]}]
  }
}
if {$tile_count != 16} { error "expected 16 tiles, found $tile_count" }

set channels 0.0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set channels [expr {$channels + [area_of [$blockage getBBox]]}]
}
if {$channels == 0.0} { error "no channel blockages" }

set core [area_of [$block getCoreArea]]
set free [expr {$core - $tiles - $channels}]
set text [format "core %.1f um2\ntiles %.1f um2 (%d)\nblocked channels %.1f um2\narea of the top %.1f um2\n" \
  $core $tiles $tile_count $channels $free]
append text [format "standard cells with taps %.1f um2\nSRAMs %.1f um2\nutilization %.1f%%\n" \
  $cells $srams [expr {100.0 * ($cells + $srams) / $free}]]
append text [format "plain utilization %.1f%% (tiles as macros)\n" [expr {100.0 * ($cells + $srams + $tiles) / $core}]]
puts $text
set out [open $::env(REPORT) w]
puts $out $text
close $out

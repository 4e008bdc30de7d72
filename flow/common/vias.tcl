# VIA RESISTANCE
# The technology LEF gives the cut layers no resistance, so extraction alone would take every via as a short.
# They take the kit's own figures from its RC settings, which are in kilohms.
set rc_file [open $kit_rc]
foreach line [split [read $rc_file] \n] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kilohms]} {
    [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kilohms * 1000.0}]
  }
}
close $rc_file

source flow/common/open.tcl

set block [ord::get_db_block]

# NET NAMES
# The scan stitch leaves each tile chain's head on the net that was named after its scan_out port. In a flat
# netlist that name and the port's are one, so the chain and the port buffer would drive the same net.
set renamed 0
foreach port [$block getBTerms] {
  set net [$block findNet [$port getName]]
  if {$net eq "NULL" || $net eq [$port getNet]} continue
  $net rename [string map {[ _ ] {}} [$port getName]]_chain
  incr renamed
}
puts "finish: $renamed nets renamed off port names"

# FILL
filler_placement $kit_fillers
global_connect
check_placement -verbose

save

source flow/common/kit.tcl

set input $::env(INPUT)
if {![file readable $input]} { error "missing input $input" }
read_db $input
foreach lib [concat [kit_libs $::env(CORNER)] $::env(MACRO_LIBS)] { read_liberty $lib }
source $kit_rc

# CONSTRAINTS
# The driving cells go, because the model would count the clock port's driver into every arc.
set sdc [open $::env(SDC)]
set text [regsub -all -line {^\s*set_driving_cell\M.*$} [read $sdc] ""]
close $sdc
set copy [file rootname $::env(OUTPUT)].sdc
set out [open $copy w]
puts -nonewline $out $text
close $out
read_sdc $copy

# TIMING VIEW
estimate_parasitics -placement
write_timing_model -library_name [file rootname [file tail $::env(OUTPUT)]] -cell_name $::env(DESIGN) $::env(OUTPUT)

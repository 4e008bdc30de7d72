source flow/common/open.tcl

# FILL
filler_placement $kit_fillers
global_connect
check_placement -verbose

save

source flow/common/open.tcl

# DETAILED PLACEMENT
detailed_placement
improve_placement
check_placement -verbose

save

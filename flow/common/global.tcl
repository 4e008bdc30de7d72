source flow/common/open.tcl

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density

save

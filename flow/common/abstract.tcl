source flow/common/open.tcl

# ABSTRACT
# Every layer that the level routes is blocked over the whole die, also those that carry no wire yet, so
# that the level above routes only over it.
write_abstract_lef -bloat_occupied_layers $::env(OUTPUT)

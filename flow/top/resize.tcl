source flow/common/open.tcl

# PORT BUFFERS AND ELECTRICAL REPAIR
estimate_parasitics -placement
buffer_ports -buffer_cell $kit_port_buffer
repair_design

# SETUP REPAIR
# The top's paths cross the die between the port registers, the spine, the loop and the register block, and
# the slew repair alone leaves them buffered for slew, not for time.
repair_timing -setup

save

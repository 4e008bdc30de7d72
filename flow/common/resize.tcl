source flow/common/open.tcl

# PORT BUFFERS AND ELECTRICAL REPAIR
estimate_parasitics -placement
buffer_ports -buffer_cell $kit_port_buffer
repair_design

save

# The layout tool's design repair also buffers nets that cross the hardened tiles against crosstalk, which no
# sign-off limit asks for: on the routed top it cut about 3,000 wires and lost 58 ps of setup in the reroute.
# The repair on the routed database keeps to slew, load and fanout violations.
set_signoff_parts -noise_cures 0

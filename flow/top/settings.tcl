# LAYERS
# Signals and the clock stay on M2 to M7; M8 and M9 carry the supply mesh alone.
set signal_layers M2-M7
set clock_layers M2-M7

# PLACEMENT
set place_density 0.70

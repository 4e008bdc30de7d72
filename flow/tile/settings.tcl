# LAYERS
# The tile keeps to M1 to M5; the top routes over it on M6 and M7.
set signal_layers M2-M5
set clock_layers M2-M5

# PLACEMENT
set place_density 0.70

# The test tile holds a few dozen cells, so its bounds start near zero.
dict set utilization_bounds tsc_tile prestitch {0.1 62}
dict set utilization_bounds tsc_tile place {0.1 62}

# The test top carries two data bits through the pass-through.
set pass_width 2

kind = "block"
kit = "asap7"
# Ceiling on synthesis: twice the estimated 18,000 cells, since synthesis settings alone move the count by half.
cells = 36000

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.7407
uncertainty_ns = [0.008, 0.022]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.022]

# Outline fixed at RTL freeze: 40.608 x 95.04 um, from 62% utilization.
[[goal]]
figure = "die_area_um2"
max = 3860

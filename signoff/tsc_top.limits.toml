kind = "block"
kit = "asap7"
# Ceiling on synthesis: twice the estimated 27,000 cells, since synthesis settings alone move the count by half.
cells = 54000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.7407
uncertainty_ns = [0.008, 0.022]

[[timing.clock]]
name = "apb_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.022]

[[timing.clock]]
name = "apb_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

[[timing.port]]
name = "adc_*"
modes = ["func"]
input_ns = [0.0, 0.300]

[[timing.port]]
name = "ddc_*"
modes = ["func"]
output_ns = [0.0, 0.330]

[[timing.port]]
name = "dac_in_*"
modes = ["func"]
input_ns = [0.0, 0.370]

[[timing.port]]
name = "dac_out_*"
modes = ["func"]
output_ns = [0.0, 0.370]

[[timing.port]]
name = "psel"
modes = ["func"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "penable"
modes = ["func"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "pwrite"
modes = ["func"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "paddr*"
modes = ["func"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "pwdata*"
modes = ["func"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "prdata*"
modes = ["func"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "pready"
modes = ["func"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "pslverr"
modes = ["func"]
output_ns = [0.0, 5.0]

[[goal]]
figure = "bench_latency_cycles"
max = 20

[[goal]]
figure = "bench_skew_update_cycles"
max = 600

[[goal]]
figure = "bench_vectors_per_cycle"
min = 1.0

# Outline fixed at RTL freeze: 409.86 x 204.93 um, twice as wide as tall, from 62% utilization.
[[goal]]
figure = "die_area_um2"
max = 84000

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.99
max = 2.01

[power]
macro_mw.fakeram_256x64 = 3.0

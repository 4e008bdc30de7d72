include = "signoff/tsc_tile.limits.toml"
design = "designs/tsc_tile.json"

[files]
synth = "build/tsc_tile/synth.v"
def = "build/tsc_tile/finish.def"
gds = "build/tsc_tile/tsc_tile.gds"

[[mode]]
name = "func"
sdc = ["constraints/tsc_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tsc_tile_shift.sdc"]

# Tile boundary budgets, derived in the floorplan notes (doc/floorplan.rst)
[[timing.port]]
name = "clk"
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "*"
input_ns = [0.03, 0.5]
output_ns = [-0.01, 0.4]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 3

[[macro]]
name = "fakeram_256x64"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL ties the scan outputs low"

include = "signoff/tsc_top.limits.toml"
design = "designs/tsc_top.json"
patience = 3

[files]
synth = "build/tsc_top/synth.v"
def = "build/tsc_top/place.def"

[[mode]]
name = "func"
sdc = ["constraints/tsc_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tsc_top_shift.sdc"]

# Drivers, loads and shift-mode budgets, which the specification's limits leave to the implementation
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 3

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "tsc_tile"
lef = "build/tsc_tile/views/tsc_tile.lef"
lib = { slow = "build/tsc_tile/views/tsc_tile_ss.lib", typical = "build/tsc_tile/views/tsc_tile_tt.lib", fast = "build/tsc_tile/views/tsc_tile_ff.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL ties the scan outputs low"

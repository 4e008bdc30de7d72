include = ["signoff/tsc_top.limits.toml", "build/tsc_top/reports/power_sources.toml", "signoff/tsc_top_eco1_except.toml"]
name = "tsc_top_eco1"
design = "designs/tsc_top_eco1.json"
patience = 3

[files]
synth = "build/tsc_top_eco1/synth.v"
def = "build/tsc_top_eco1/route.def"
gds = "build/tsc_top_eco1/tsc_top_eco1.gds"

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
gds = "build/tsc_tile/tsc_tile.gds"
lib = { slow = "build/tsc_tile/views/tsc_tile_ss.lib", typical = "build/tsc_tile/views/tsc_tile_tt.lib", fast = "build/tsc_tile/views/tsc_tile_ff.lib" }

[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]"]
reason = "byte address of 32-bit registers: the interface ignores bits 1:0"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL ties the scan outputs low"

# Clock-domain crossings of the APB handshake and the resets
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.req", "u_core_regs.ack"]
reason = "request and acknowledge of the APB handshake, each into a tsc_sync two-flop synchronizer (sync_stage1, sync_stage2)"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_rst_sync.sync1"]
reason = "core reset pin into its tsc_reset_sync synchronizer (sync1, sync2)"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_prst_sync.sync1"]
reason = "APB reset pin into its tsc_reset_sync synchronizer (sync1, sync2)"

[[crossing]]
scheme = "reset"
from = ["u_rst_sync.sync2"]
reason = "the synchronized core reset reaches the APB side only through u_apb.u_core_rst_sync, a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb.req_addr", "u_apb.req_write", "u_apb.req_wdata"]
reason = "held stable while the request is high; the core loads from them only on a new rising request out of u_core_regs.u_req_sync"

[[crossing]]
scheme = "qualified"
from = ["u_core_regs.ack_rdata", "u_core_regs.ack_error"]
reason = "loaded before the acknowledge rises and held until the next request; the APB side samples them only once u_apb.u_ack_sync shows the acknowledge"

[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["g_lane[*].u_tile.scan_in"]
reason = "in the functional mode scan_en is 0, so the tiles' scan multiplexers pass the functional data; the scan inputs only shift in mode shift"

# Release 1.1 is a functional change on release 1.0's routed top. The start is the DEF of that database,
# since the sign-off's layout tool cannot read the newer database schema. The cells that the change removes
# are listed in the included except file, which the ECO's netlist edit generates.
[frozen]
start = "build/tsc_top/eco.def"
keep = ["pins", "pin_order", "outline", "placement"]
reason = "gates of the changed registers' old fan-in cones that the netlist edit swept once nothing read them"

# ECO goals, set from the plan before the first ECO run. The plan compares the patched RTL's synthesis with
# the start database: the fan-in cones of the 32 new and 44 changed registers hold 879 gates, and the old
# cones of the changed registers leave 534 gates dead. Buffering of the new nets and hold repair of the new
# cones may add up to 250 cells. Nets: 911 new, about 950 start nets that gain or lose pins, up to 250
# repair nets, and a fifth more for neighbours that the router moves. No start cell is resized or moved.
[[goal]]
figure = "cells_added"
max = 1200

[[goal]]
figure = "cells_removed"
max = 560

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 2600

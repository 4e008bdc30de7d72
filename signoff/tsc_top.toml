include = ["signoff/tsc_top.limits.toml", "build/tsc_top/reports/power_sources.toml"]
design = "designs/tsc_top.json"
patience = 3

[files]
synth = "build/tsc_top/synth.v"
def = "build/tsc_top/eco.def"
gds = "build/tsc_top/tsc_top.gds"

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

# RELEASE 1.2 GOALS
# Set before the respin's first layout run, from release 1.1's top (run 18). Cell area: release 1.1's 4,406.7
# um2 less about 90 um2 of scan-link hold cells, with little to spare. Power: no worse than release 1.1 on the
# workload. Setup at SS: at most 5 ps below release 1.1's +39.8 ps. Hold at FF: the flow's 6 ps margin, with
# the last hold repair on the routed and extracted database. The hold-cell counts, which this command does not
# give, are bounded by the project's own count (make signoff).
[[goal]]
figure = "cell_area_um2"
max = 4330

[[goal]]
figure = "power_mw"
max = 314.0

[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.0348

[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.006

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.006

#!/usr/bin/env bash
# The checker takes word-level cells only in the golden side, so the mutant goes in as Yosys gate cells.
set -euo pipefail

for name in GOLD_DIR GATE_DIR WORK; do
    [ -n "${!name:-}" ] || { echo "mutant_equiv: $name must be set"; exit 5; }
done
lanes=${LANES:-16}
budget=${BUDGET_S:-600}
threads=${THREADS:-4}
kit=${FLOW_HOME:?FLOW_HOME must be set}/platforms/asap7/lib/NLDM
libs=("$kit/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib" "$kit/fakeram_256x64.lib")
export TMPDIR=/tmp

# The checker refuses paths through a symbolic link and inputs in its own folder.
mkdir -p "$WORK"
work=$(cd -P "$WORK" && pwd)
rm -rf "$work/in"
mkdir -p "$work/in"

options=(--top gold_tsc_loop --threads "$threads" -o "$work/in/gold.v" --findings "$work/gold.findings")
for lib in "${libs[@]}"; do options+=(--lib "$lib"); done
gatesyn ref "${options[@]}" "$GOLD_DIR"/*.v > "$work/ref.log" 2>&1 || { echo "mutant_equiv: no reference"; exit 5; }

cat > "$work/stubs.v" <<'EOF'
(* blackbox *) module ICGx1_ASAP7_75t_L (input CLK, input ENA, input SE, output GCLK); endmodule
(* blackbox *) module fakeram_256x64 (input clk, input ce_in, input we_in, input [7:0] addr_in,
                                      input [63:0] wd_in, output [63:0] rd_out); endmodule
EOF
yosys -q -l "$work/gate.log" -p "read_verilog $work/stubs.v $GATE_DIR/*.v; hierarchy -top gate_tsc_loop \
    -chparam LANES $lanes; rename gate_tsc_loop gold_tsc_loop; proc; flatten; memory -nomap; memory_map; \
    opt_clean; techmap; opt_clean; write_verilog -noattr -noexpr $work/in/gate.v" > /dev/null 2>&1 ||
    { echo "mutant_equiv: no candidate netlist"; exit 5; }

quoted() {
    local item list=""
    for item in "$@"; do list+="${list:+, }'$item'"; done
    echo "[$list]"
}
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/gold.v', 'in/gold.v.boxes']
  - ['in/gate.v', 'in/gold.v.boxes']
verilog_design1_top: 'gold_tsc_loop'
verilog_design2_top: 'gold_tsc_loop'
liberty_files: $(quoted "${libs[@]}")
mode: reset
reset: {rst: 1}
reset_cycles: 1
golden_x: free
coarse_cells: true
fine_cells: both
clock: ['clk']
constants: {scan_en: 0}
clock_gates: as_enables
threads: $threads
budget_wall_s: $budget
budget_rss_gb: 10
report_json: 'report.json'
log_file: 'eqcheck.log'
EOF

status=0
(cd "$work" && eqcheck --config job.yaml) > "$work/run.log" 2>&1 || status=$?
verdict=$(grep -o 'Verdict: .*' "$work/run.log" | tail -n 1 || true)
echo "eqcheck exit $status: ${verdict:-no verdict, see $work/run.log}"
exit $status

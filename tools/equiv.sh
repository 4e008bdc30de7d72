#!/usr/bin/env bash
set -euo pipefail

fail() {
    echo "equivalence: $*" >&2
    exit 5
}

for name in DESIGN DESIGN_JSON RTL_FILES INPUT SYNTH_NETLIST WORK; do
    [ -n "${!name:-}" ] || fail "$name must be set"
done
design=$DESIGN
stages=${SYNTH_NETLIST%.v}.stages
for file in $INPUT $SYNTH_NETLIST $DESIGN_JSON $RTL_FILES ${MACRO_LIBS:-}; do
    [ -r "$file" ] || fail "missing input $file"
done
[ -d "$stages" ] || fail "missing input $stages: synthesize again to write the stages"

gatesyn=${GATESYN:-gatesyn}
laypnr=${LAYPNR:-laypnr}
equiv=${EQUIV:-eqcheck --config}
threads=${THREADS:-4}
budget=${BUDGET_S:-1800}

# WORK FOLDER
# The checker refuses paths through a symbolic link and inputs in its own folder, so it runs in the resolved
# folder with its inputs in in/.
mkdir -p "$WORK"
work=$(cd -P "$WORK" && pwd)
rm -rf "$work/in" "$work"/*.log "$work"/*.yaml "$work"/*.json
mkdir -p "$work/in"
start=$(date +%s)

# CANDIDATE
# The netlist of the layout database, without fill and taps, and the kit's libraries at the slow corner.
cat > "$work/netlist.tcl" <<'EOF'
source flow/common/kit.tcl
read_db $::env(INPUT)
write_verilog -remove_cells [concat $kit_fillers $kit_tap] $::env(OUTPUT)
set out [open $::env(LIBS) w]
puts $out [join [kit_libs SS] \n]
close $out
EOF
INPUT=$INPUT OUTPUT=$work/in/layout.v LIBS=$work/libs.txt \
    $laypnr -no_init -no_splash -threads "$threads" -exit "$work/netlist.tcl" > "$work/netlist.log" 2>&1 ||
    { tail -n 20 "$work/netlist.log"; fail "no netlist from $INPUT"; }
mapfile -t libs < <(grep . "$work/libs.txt")
libs+=(${MACRO_LIBS:-})

# The scan outputs leave the port list and stay as wires, since the RTL ties them low.
python3 - "$work/in/layout.v" "$work/in/net.v" ${SCAN_OUT:-} <<'EOF'
import re
import sys

source, target, *ports = sys.argv[1:]
text = open(source).read()
end = text.index(');') + 2
head, body = text[:end], text[end:]
names = [name.strip() for name in head[head.index('(') + 1:-2].split(',')]
head = head[:head.index('(') + 1] + ',\n    '.join(name for name in names if name not in ports) + ');'
for port in ports:
    if port not in names:
        sys.exit(f'no port {port} in {source}')
    body, count = re.subn(rf'^(\s*)output(\s[^;]*\b{re.escape(port)};)', r'\1wire\2', body, count=1, flags=re.M)
    if count != 1:
        sys.exit(f'no output declaration of {port} in {source}')
open(target, 'w').write(head + body)
EOF
rm "$work/in/layout.v"

# REFERENCE
options=(--top "$design" --threads "$threads" -o "$work/in/ref.v" --findings "$work/ref.findings")
for lib in "${libs[@]}"; do options+=(--lib "$lib"); done
for box in ${BLACKBOXES:-}; do options+=(--blackbox "$box"); done
for port in ${SCAN_OUT:-}; do options+=(--remove-port "$port"); done
$gatesyn ref "${options[@]}" $RTL_FILES > "$work/ref.log" 2>&1 || { tail -n 20 "$work/ref.log"; fail "no reference"; }
# These findings would need golden_x: dont_care, which this job does not give.
grep -E '^(x|z|undriven|full_case|parallel_case) ' "$work/ref.findings" | sed 's/^/reference finding: /' || true

cp -r "$stages" "$work/in/stages"

# JOB
mapfile -t clocks < <(python3 -c 'import json, sys; print("\n".join(c["port"] for c in json.load(open(sys.argv[1]))["clocks"]))' "$DESIGN_JSON")
[ ${#clocks[@]} -gt 0 ] || fail "no clocks in $DESIGN_JSON"
quoted() {
    local item list=""
    for item in "$@"; do list+="${list:+, }'$item'"; done
    echo "[$list]"
}
{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/net.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: '$design'"
    echo "verilog_design2_top: '$design'"
    echo "liberty_files: $(quoted "${libs[@]}")"
    echo "mode: replace"
    echo "golden_x: free"
    echo "coarse_cells: true"
    echo "clock: $(quoted "${clocks[@]}")"
    # With several clocks the guard against pulses would need the crossings signed off, which is signoff's part.
    [ ${#clocks[@]} -eq 1 ] || echo "control_rule: off"
    [ -z "${SCAN_ENABLE:-}" ] || echo "constants: {$SCAN_ENABLE: 0}"
    echo "hints: ['in/stages']"
    echo "threads: $threads"
    echo "budget_wall_s: $budget"
    echo "report_json: 'report.json'"
    echo "log_file: 'eqcheck.log'"
} > "$work/job.yaml"

# CHECK
# Only exit 0 is a proof: 2 is no answer, and can hide a real difference.
status=0
(cd "$work" && $equiv job.yaml) > "$work/run.log" 2>&1 || status=$?
verdict=$(grep -o 'Verdict: .*' "$work/run.log" | tail -n 1 || true)
echo "$design: ${verdict:-no verdict, see $work/run.log}"
echo "$design: exit $status after $(( $(date +%s) - start )) s"
[ $status -eq 0 ] || tail -n 20 "$work/run.log"
exit $status

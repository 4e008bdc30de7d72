#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/../.." && pwd)
formal=$root/tests/formal
cd "$root"

lanes=16
bad=0
while [ $# -gt 0 ]; do
    case $1 in
        --bad) bad=1 ;;
        --lanes) lanes=$2; shift ;;
        *) echo "usage: $0 [--bad] [--lanes N]" >&2; exit 2 ;;
    esac
    shift
done

build=${BUILD_DIR:-build/formal}
mkdir -p "$build"
build=$(cd "$build" && pwd)
limit=${FORMAL_TIMEOUT_S:-900}
# Yosys's ABC stalls with TERM unset or dumb, or with a long TMPDIR.
export TMPDIR=/tmp
case ${TERM:-dumb} in dumb) export TERM=xterm ;; esac

sources=(rtl/top/tsc_loop.v rtl/top/tsc_loop_scheduler.v rtl/top/tsc_loop_snapshot.v
         rtl/top/tsc_loop_correlator.v rtl/top/tsc_loop_lms.v rtl/top/tsc_loop_coef.v
         rtl/top/tsc_loop_multiplier.v rtl/common/tsc_clock_gate.v rtl/common/tsc_sram_256x64.v)

# copy_sources FOLDER PREFIX: the loop's sources with every module renamed PREFIX_tsc_*.
copy_sources() {
    local folder=$1 prefix=$2 file
    rm -rf "$folder"
    mkdir -p "$folder"
    for file in "${sources[@]}"; do
        sed -E "s/\\btsc_/${prefix}_tsc_/g" "$file" > "$folder/$(basename "$file")"
    done
}

# mutate FILE LINE OLD NEW: replaces OLD by NEW on line LINE, which must hold OLD exactly once.
mutate() {
    python3 - "$@" <<'EOF'
import sys
path, line, old, new = sys.argv[1], int(sys.argv[2]), sys.argv[3], sys.argv[4]
lines = open(path).read().split('\n')
if lines[line - 1].count(old) != 1:
    sys.exit(f'mutant: line {line} of {path} does not hold "{old}" once: {lines[line - 1].strip()}')
lines[line - 1] = lines[line - 1].replace(old, new)
open(path, 'w').write('\n'.join(lines))
EOF
}

failures=0

# run_case NAME FILE LINE OLD NEW TASK INVARIANTS TILE_LOADS
#   TASK prove: k-induction, PASS is a proof. TASK bmc: bounded search, FAIL is a counterexample and
#   anything else is UNDECIDED.
run_case() {
    local name=$1 file=$2 line=$3 old=$4 new=$5 task=$6 invariants=$7 tile_loads=$8
    local dir=$build/$name start status seconds
    rm -rf "$dir"
    mkdir -p "$dir"
    copy_sources "$dir/gold" gold
    copy_sources "$dir/gate" gate
    if ! mutate "$dir/gate/$(basename "$file")" "$line" "$old" "$new" 2> "$dir/mutant.log"; then
        echo "PROOF $name UNDECIDED mutant not made: $(cat "$dir/mutant.log")"
        failures=$((failures + 1))
        return
    fi
    diff -u "$file" "$dir/gate/$(basename "$file")" | sed -E 's/\bgate_tsc_/tsc_/g' > "$dir/mutant.diff" || true

    if [ -n "${MUTANT_EQUIV:-}" ]; then
        local verdict
        verdict=$(GOLD_DIR=$dir/gold GATE_DIR=$dir/gate LANES=$lanes \
                  WORK=$dir/equiv BUDGET_S=$limit $MUTANT_EQUIV 2>&1 | tail -n 1 || true)
        echo "EQUIV $name $verdict"
    fi

    start=$(date +%s)
    local bmc=0
    [ "$task" = bmc ] && bmc=1
    if ! FORMAL_DIR=$formal GOLD_DIR=$dir/gold GATE_DIR=$dir/gate LANES=$lanes INVARIANTS=$invariants \
         TILE_LOADS=$tile_loads BMC=$bmc OUT=$dir/model.il yosys -q -l "$dir/model.log" -y "$formal/model.py" \
         > /dev/null 2>&1; then
        echo "PROOF $name UNDECIDED model not built, see $dir/model.log"
        failures=$((failures + 1))
        return
    fi
    cp "$formal/loop.sby" "$dir/loop.sby"
    status=0
    (cd "$dir" && timeout "$limit" sby -f loop.sby "$task" > sby.log 2>&1) || status=$?
    seconds=$(( $(date +%s) - start ))
    report "$name" "$dir" "$dir/loop_$task" "$task" "$seconds" "$status" \
        "k-induction (smtbmc, Yices) of depth 8" "140 cycles"
}

# run_part NAME PART TASK COEF_FREE [LINE OLD NEW]
#   The tile's or the top's miter from parts.py. COEF_FREE 1 lets the second copy's coefficient data differ
#   in every cycle. LINE OLD NEW edit tsc_top.v, in both copies.
run_part() {
    local name=$1 part=$2 task=$3 coef_free=$4
    local dir=$build/$name top_dir=rtl/top start status seconds depth bound
    rm -rf "$dir"
    mkdir -p "$dir"
    if [ $# -gt 4 ]; then
        top_dir=$dir/top
        mkdir -p "$top_dir"
        cp rtl/top/tsc_top.v "$top_dir/"
        if ! mutate "$top_dir/tsc_top.v" "$5" "$6" "$7" 2> "$dir/mutant.log"; then
            echo "PROOF $name UNDECIDED mutant not made: $(cat "$dir/mutant.log")"
            failures=$((failures + 1))
            return
        fi
        diff -u rtl/top/tsc_top.v "$top_dir/tsc_top.v" > "$dir/mutant.diff" || true
    fi

    start=$(date +%s)
    local bmc=0
    [ "$task" = bmc ] && bmc=1
    if ! FORMAL_DIR=$formal PART=$part LANES=$lanes BMC=$bmc COEF_FREE=$coef_free TOP_DIR=$top_dir \
         OUT=$dir/model.il yosys -q -l "$dir/model.log" -y "$formal/parts.py" > "$dir/model.out" 2>&1; then
        echo "PROOF $name UNDECIDED model not built, see $dir/model.log and $dir/model.out"
        failures=$((failures + 1))
        return
    fi
    cp "$formal/parts.sby" "$dir/parts.sby"
    status=0
    (cd "$dir" && timeout "$limit" sby -f parts.sby "${part}_$task" > sby.log 2>&1) || status=$?
    seconds=$(( $(date +%s) - start ))
    depth=$(sed -n "s/^${part}_prove: depth //p" "$formal/parts.sby")
    bound=$(sed -n "s/^${part}_bmc: depth //p" "$formal/parts.sby")
    # The top's model has two clocks, so a step of its solver is a time step in which either clock may rise.
    case $part in
        top) depth="$depth time steps"; bound="$bound time steps" ;;
        *) bound="$bound cycles" ;;
    esac
    report "$name" "$dir" "$dir/parts_${part}_$task" "$task" "$seconds" "$status" \
        "k-induction (smtbmc, Yices) of depth $depth" "$bound"
}

# report NAME DIR SBY_DIR TASK SECONDS STATUS METHOD BOUND: prints the verdict of one sby run.
report() {
    local name=$1 dir=$2 work=$3 task=$4 seconds=$5 status=$6 method=$7 bound=$8 detail trace
    if grep -q 'DONE (PASS' "$dir/sby.log"; then
        if [ "$task" = prove ]; then
            echo "PROOF $name PASS $method, ${seconds} s, LANES=$lanes"
            return
        fi
        echo "PROOF $name UNDECIDED no difference within $bound (bounded check only), ${seconds} s, LANES=$lanes"
    elif grep -q 'DONE (FAIL' "$dir/sby.log"; then
        detail=$(grep -m 1 -o 'failed assertion [^ ]* at [^ ]* *step [0-9]*' "$dir/sby.log" \
                 | sed -E 's/ at [^ ]* +step/ step/' || true)
        trace=$(find "$work" -name 'trace*.vcd' | head -n 1)
        if [ "$task" = prove ]; then
            # A failed induction step is no counterexample: only a failed base case is.
            if ! grep -q 'returned FAIL for basecase\|BMC failed' "$dir/sby.log"; then
                echo "PROOF $name UNDECIDED induction step failed (${detail:-see $dir/sby.log}), ${seconds} s"
                failures=$((failures + 1))
                return
            fi
        fi
        echo "PROOF $name FAIL counterexample: ${detail:-see $dir/sby.log}, trace ${trace:-none}, ${seconds} s, LANES=$lanes"
    elif [ "$status" -eq 124 ]; then
        echo "PROOF $name UNDECIDED time limit of ${limit} s reached"
    else
        echo "PROOF $name UNDECIDED sby ended with $status, see $dir/sby.log"
    fi
    failures=$((failures + 1))
}

correlator_old='rst | loop_en | bank_ok | update_ok;'
window_old="(phase >= 8'd65) && (phase <= WINDOW_END);"

# BAD INPUTS
# Every search below must end in a counterexample. Both loop mutants change an output of the loop. The
# window mutant changes coef_data only between tile loads, which is why its proof below compares the loads
# alone. The tile and top cases let coef_data differ in a load, or move the tiles' coef_load a cycle ahead
# of the bus data.
if [ $bad -eq 1 ]; then
    run_case sample_edge_stuck_at_1 rtl/top/tsc_loop_scheduler.v 144 "(phase == 8'd64);" "1'b1;" bmc none 0
    run_case coef_window rtl/top/tsc_loop_scheduler.v 145 "$window_old" "1'b1;" bmc coef_window 0
    run_part tile_coef_free tile bmc 1
    run_part top_loop_coef_free top bmc 1
    run_part top_load_unregistered top bmc 0 137 ".coef_load   (coef_bus_load[lane])," ".coef_load   (coef_load[lane]),"
    exit $(( failures > 0 ))
fi

# SURVIVORS
run_case correlator_enable rtl/top/tsc_loop.v 49 "$correlator_old" "1'b1;" prove correlator_enable 0
run_case coef_window_tile_loads rtl/top/tsc_loop_scheduler.v 145 "$window_old" "1'b1;" prove coef_window 1

# TILE LOADS TO THE TOP'S PORTS
run_part tile_coef_loads tile prove 0
run_part top_coef_bus top prove 0

exit $(( failures > 0 ))

#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/loop_rtl}/unit
sim=${SIM:-$(make -s --no-print-directory -f "$root/tools/tools.mk" --eval 'print-sim: ; @echo $(SIM)' print-sim)}

sources=("$root"/rtl/top/tsc_loop.v "$root"/rtl/top/tsc_loop_*.v
         "$root"/rtl/common/tsc_sram_256x64.v "$root"/rtl/common/tsc_clock_gate.v
         "$root"/tb/models/fakeram_256x64.v "$root"/tb/models/ICGx1_ASAP7_75t_L.v
         "$root"/tests/loop/tb_loop.sv)
for file in "${sources[@]}" "$root/model/tsc_model.py"; do
    if [ ! -f "$file" ]; then
        echo "missing input: $file" >&2
        exit 1
    fi
done

mkdir -p "$build"
passed=0
failed=0

record() {
    if [ "$1" = 0 ]; then
        echo "$2: pass"
        passed=$((passed + 1))
    else
        echo "$2: FAIL (see $3)"
        failed=$((failed + 1))
    fi
}

summary_ok() {
    grep -q "^[1-9][0-9]* passed, 0 failed$" "$1"
}

# VERILATOR
for run in 16:1 16:2 8:1 10:3; do
    lanes=${run%:*}
    seed=${run#*:}
    name=verilator_${lanes}_$seed
    status=0
    verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
        --top-module tb_loop -GLANES=$lanes -GSEED=$seed \
        --Mdir "$build/obj_$name" -o tb_loop "${sources[@]}" > "$build/$name.build.log" 2>&1 || status=1
    if [ $status = 0 ]; then
        "$build/obj_$name/tb_loop" +dump=1 > "$build/$name.log" 2>&1 || status=1
    fi
    if [ $status = 0 ]; then
        summary_ok "$build/$name.log" || status=1
    fi
    record $status "verilator LANES=$lanes SEED=$seed" "$build/$name.log"

    # the same records against the reference model
    status=1
    if [ -s "$build/$name.log" ] &&
       python3 "$root/tests/loop/crosscheck.py" "$build/$name.log" --lanes "$lanes" > "$build/$name.model.log" 2>&1 &&
       summary_ok "$build/$name.model.log"; then
        status=0
    fi
    record $status "reference model LANES=$lanes SEED=$seed" "$build/$name.model.log"
done

# SIMULATOR
for lanes in 16 8 10; do
    name=sim_$lanes
    status=0
    (cd "$build" && $sim --top tb_loop -GLANES=$lanes --build-threads 2 --threads 1 --seed 1 \
        "${sources[@]}") > "$build/$name.log" 2>&1 || status=1
    if [ $status = 0 ]; then
        summary_ok "$build/$name.log" || status=1
    fi
    record $status "simulator LANES=$lanes" "$build/$name.log"
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]

#!/usr/bin/env bash
set -euo pipefail

usage="usage: $0 [-s DIR] [-t TEST]   (each DIR/NAME.v replaces the RTL files NAME.v and NAME_*.v)"
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/infra_rtl}/unit
replace_dir=""
test_name=all

while getopts "s:t:" option; do
    case $option in
        s) replace_dir=$(cd "$OPTARG" && pwd) ;;
        t) test_name=$OPTARG ;;
        *) echo "$usage" >&2; exit 2 ;;
    esac
done

# SOURCES

replaced() {
    local name stem candidate
    name=$(basename "$1" .v)
    [ -n "$replace_dir" ] || return 1
    for candidate in "$replace_dir"/*.v; do
        stem=$(basename "$candidate" .v)
        if [ "$name" = "$stem" ] || [[ "$name" == "${stem}_"* ]]; then
            return 0
        fi
    done
    return 1
}

sources=()
for file in "$root"/rtl/common/*.v "$root"/rtl/tile/*.v "$root"/rtl/top/*.v; do
    [ -e "$file" ] || continue
    replaced "$file" || sources+=("$file")
done
if [ -n "$replace_dir" ]; then
    sources+=("$replace_dir"/*.v)
fi
sources+=("$root/tb/models/fakeram_256x64.v" "$root/tb/models/ICGx1_ASAP7_75t_L.v" "$root/tests/infra/tb_infra.sv")

for required in tsc_top.v tsc_tile.v tsc_loop.v tsc_apb.v tsc_core_regs.v tsc_capture.v \
                tsc_sram_256x64.v tsc_clock_gate.v tsc_sync.v tsc_reset_sync.v \
                fakeram_256x64.v ICGx1_ASAP7_75t_L.v tb_infra.sv; do
    found=no
    for file in "${sources[@]}"; do
        if [ "$(basename "$file")" = "$required" ] && [ -e "$file" ]; then
            found=yes
        fi
    done
    if [ $found = no ]; then
        echo "missing source: $required" >&2
        exit 1
    fi
done

# The simulator command and its options come from the tool settings, unless
# SIM and SIM_FLAGS are set.
tool_setting() {
    make -s --no-print-directory -C "$root" -f tools/tools.mk --eval "print-setting: ; @echo \$($1)" print-setting
}
sim=${SIM:-$(tool_setting SIM)}
sim_flags=${SIM_FLAGS-$(tool_setting SIM_FLAGS)}
if [ -z "$sim" ]; then
    echo "no simulator command: set SIM or define it in tools/tools.mk" >&2
    exit 1
fi

# RUNS

mkdir -p "$build"
passed=0
failed=0

finished() {
    grep -q "^[0-9]* passed, 0 failed$" "$1"
}

for lanes in 16 8; do
    log=$build/verilator_$lanes.log
    if verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style +1364-2005ext+v \
            --timescale 1ps/10fs --top-module tb_infra -GLANES=$lanes --Mdir "$build/obj_$lanes" \
            -o tb_infra "${sources[@]}" > "$build/verilator_build_$lanes.log" 2>&1 &&
       "$build/obj_$lanes/tb_infra" +test="$test_name" > "$log" 2>&1 &&
       finished "$log"; then
        echo "verilator LANES=$lanes: pass"
        passed=$((passed + 1))
    else
        echo "verilator LANES=$lanes: FAIL, see $log"
        failed=$((failed + 1))
    fi

    log=$build/sim_$lanes.log
    if (cd "$build" && $sim $sim_flags --top tb_infra -GLANES=$lanes --timescale 1ps/10fs \
            +test="$test_name" "${sources[@]}") > "$log" 2>&1 &&
       finished "$log"; then
        echo "simulator LANES=$lanes: pass"
        passed=$((passed + 1))
    else
        echo "simulator LANES=$lanes: FAIL, see $log"
        failed=$((failed + 1))
    fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]

#!/bin/bash
# Run the directed tests
set -o pipefail

# Choose the RTL and the build folder
root=$(cd "$(dirname "$0")/.." && pwd)
if ! rtl_root=$(cd "${RTL_ROOT:-$root}" 2> /dev/null && pwd); then
    echo "FAIL: RTL root ${RTL_ROOT} not found"
    exit 1
fi
if [ "$rtl_root" = "$root" ]; then
    work="${BUILD_DIR:-$root/build/directed}"
else
    work="${BUILD_DIR:-$root/build/directed-$(basename "$rtl_root")}"
fi
all_tests=(cfg_reset_write cfg_reset_before cfg_reset_idle clear_on_count core_reset_buffer)
tests=("$@")
if [ ${#tests[@]} -eq 0 ]; then
    tests=("${all_tests[@]}")
fi

# Check the simulator
if ! command -v verilator > /dev/null; then
    echo "FAIL: verilator not found"
    exit 1
fi

# List the design files of the RTL root
design_list="$rtl_root/design.json"
if [ ! -f "$design_list" ]; then
    design_list="$root/design.json"
fi
mapfile -t design < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design_list")
if [ ${#design[@]} -eq 0 ]; then
    echo "FAIL: no design files in $design_list"
    exit 1
fi
sources=()
for file in "${design[@]}"; do
    sources+=("$rtl_root/$file")
done
sources+=("$root/tb/models/fakeram_256x64.sv" "$root/tb/models/ICGx1_ASAP7_75t_L.sv" "$root/tb/dse_tb_pkg.sv" "$root/tests/directed_tb.sv")
for file in "${sources[@]}"; do
    if [ ! -f "$file" ]; then
        echo "FAIL: $file missing"
        exit 1
    fi
done

# Build the bench without optimisation, which is quicker for short runs
echo "Building the directed tests on the RTL in $rtl_root"
rm -rf "$work"
mkdir -p "$work"
start=$SECONDS
if ! verilator --binary --timing -j 0 -Wno-fatal \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    --timescale 1ps/1fs \
    --top-module directed_tb \
    --Mdir "$work" \
    "${sources[@]}" > "$work/build.log" 2>&1; then
    tail -n 30 "$work/build.log"
    echo "FAIL: build of the directed tests"
    exit 1
fi
echo "Built in $((SECONDS - start)) s"

# Run each test, one simulation each
total_passed=0
total_failed=0
for name in "${tests[@]}"; do
    echo "Running $name"
    start=$SECONDS
    timeout 60 "$work/Vdirected_tb" "+test=$name" 2>&1 | tee "$work/$name.log"
    status=$?
    summary=$(grep -E "^[0-9]+ passed, [0-9]+ failed$" "$work/$name.log" | tail -n 1)
    if [ -z "$summary" ]; then
        echo "FAIL $name gave no summary (exit status $status)"
        total_failed=$((total_failed + 1))
        continue
    fi
    read -r passed _ failed _ <<< "$summary"
    total_passed=$((total_passed + passed))
    total_failed=$((total_failed + failed))
    if [ "$status" -ne 0 ] && [ "$failed" -eq 0 ]; then
        echo "FAIL $name exited with status $status"
        total_failed=$((total_failed + 1))
    fi
    echo "Finished $name in $((SECONDS - start)) s"
done

# Report the total
echo "$total_passed passed, $total_failed failed"
if [ "$total_failed" -ne 0 ]; then
    exit 1
fi
echo "PASS: directed tests"

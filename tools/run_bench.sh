#!/usr/bin/env bash
# Testbench runs in poppy

set -u
cd "$(dirname "$0")/.."

build=build/bench/poppy
macro=tb/models/fakeram_256x64.sv
bad=0
runs=(
    "+test=workload"
    "+test=errors"
    "+test=capacity"
    "+test=stalls"
    "+test=snoop"
    "+test=phases"
    "+test=core_reset"
    "+test=cfg_reset"
    "+test=window"
    "+test=log_full"
    "+test=random +seed=1"
    "+test=random +seed=2"
)

# Take the faulty macro model when asked, to see the bench fail on it
if [ "${1:-}" = "--bad-macro" ]; then
    bad=1
    build=build/bench/poppy-bad
    macro=tests/cases/fakeram_256x64_or.sv
    echo "running with $macro, whose OR writes the bench must catch"
    shift
fi

# Hold the run list to the bench plusargs of design.json
listed=$(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' design.json) || {
    echo "design.json has no bench plusargs"
    echo "BENCH RUNS FAIL"
    exit 1
}
if [ "$listed" != "$(printf '%s\n' "${runs[@]}")" ]; then
    echo "the runs here differ from the bench plusargs of design.json"
    echo "BENCH RUNS FAIL"
    exit 1
fi

# Pick runs by name when given
if [ $# -gt 0 ]; then
    selected=()
    for run in "${runs[@]}"; do
        for wanted in "$@"; do
            case "$run" in
                *"test=$wanted"*) selected+=("$run") ;;
            esac
        done
    done
    if [ ${#selected[@]} -eq 0 ]; then
        echo "no run is named $*"
        echo "BENCH RUNS FAIL"
        exit 1
    fi
    runs=("${selected[@]}")
fi

# Write the file list, packages first
shopt -s nullglob
mkdir -p "$build"
list="$build/files.f"
: > "$list"
for file in rtl/*_pkg.sv; do
    echo "$file" >> "$list"
done
for file in rtl/*.sv; do
    case "$file" in
        *_pkg.sv) ;;
        *) echo "$file" >> "$list" ;;
    esac
done
for file in "$macro" tb/models/ICGx1_ASAP7_75t_L.sv tb/dse_tb_pkg.sv tb/dse_tb.sv; do
    echo "$file" >> "$list"
done
while read -r file; do
    if [ ! -f "$file" ]; then
        echo "missing file $file"
        echo "BENCH RUNS FAIL"
        exit 1
    fi
done < "$list"

# Run each entry in four states with the clock period appended
failed=0
caught=0
for run in "${runs[@]}"; do
    name=$(echo "$run" | tr -d '+' | tr ' ' ',')
    log="$build/$name.log"
    start=$(date +%s)
    # shellcheck disable=SC2086
    timeout 900 poppy sim -f "$list" --top dse_tb --timescale 1ns/1ps --cache "$build/cache" $run +period_ns=0.941 > "$log" 2>&1
    status=$?
    last=$(tail -n 1 "$log")
    if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
        verdict=pass
    else
        verdict=FAIL
        failed=$((failed + 1))
        if grep -q "^BENCH FAIL" "$log"; then
            caught=$((caught + 1))
        fi
    fi
    printf '%-24s %-5s %5d s  %s\n' "$name" "$verdict" "$(( $(date +%s) - start ))" "$(grep '^FIGURE' "$log" | tr '\n' ' ')"
    if [ "$verdict" = FAIL ]; then
        grep -m 5 -e '^ERROR' -e 'rror' "$log" | sed 's/^/    /'
        echo "    last line: $last"
    fi
done

# Judge the faulty model by whether the bench's own checks caught it
if [ "$bad" -eq 1 ]; then
    if [ "$caught" -eq 0 ]; then
        echo "no run ended in BENCH FAIL with the OR-write macro model"
        echo "BAD MACRO NOT CAUGHT"
        exit 1
    fi
    echo "$caught runs ended in BENCH FAIL with the OR-write macro model, as they must"
    echo "BAD MACRO CAUGHT"
    exit 0
fi

if [ "$failed" -ne 0 ]; then
    echo "$failed runs failed"
    echo "BENCH RUNS FAIL"
    exit 1
fi
echo "BENCH RUNS PASS"

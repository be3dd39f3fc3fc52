#!/usr/bin/env bash
# Testbench runs in Verilator

set -u
cd "$(dirname "$0")/.."

build=build/bench/verilator
threads=4
macro=tb/models/fakeram_256x64.sv
bad=0

# Take the faulty macro model when asked, to see the bench fail on it
case "${1:-}" in
    "") ;;
    --bad-macro)
        bad=1
        build=build/bench/verilator-bad
        macro=tests/cases/fakeram_256x64_or.sv
        echo "building with $macro, whose OR writes the bench must catch"
        ;;
    *)
        echo "usage: $0 [--bad-macro]"
        echo "BENCH RUNS FAIL"
        exit 1
        ;;
esac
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

# Collect the design files, packages first
shopt -s nullglob
design=(rtl/*_pkg.sv)
for file in rtl/*.sv; do
    case "$file" in
        *_pkg.sv) ;;
        *) design+=("$file") ;;
    esac
done
models=("$macro" tb/models/ICGx1_ASAP7_75t_L.sv)
bench=(tb/dse_tb_pkg.sv tb/dse_tb.sv)
for file in "${design[@]}" "${models[@]}" "${bench[@]}"; do
    if [ ! -f "$file" ]; then
        echo "missing file $file"
        echo "BENCH RUNS FAIL"
        exit 1
    fi
done

# Hold the run list to the sign-off configuration's design file where it exists
description=$(python3 -c 'import tomllib; print(tomllib.load(open("signoff/dse.toml", "rb")).get("design", ""))' 2>/dev/null)
if [ -n "$description" ] && [ -f "$description" ]; then
    listed=$(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' "$description") || {
        echo "$description has no bench plusargs"
        echo "BENCH RUNS FAIL"
        exit 1
    }
    if [ "$listed" != "$(printf '%s\n' "${runs[@]}")" ]; then
        echo "the runs here differ from the bench plusargs of $description"
        echo "BENCH RUNS FAIL"
        exit 1
    fi
    echo "runs match $description"
fi

# Build the bench
mkdir -p "$build"
echo "building the bench in $build"
# Compile the model without optimization
# The bench's test sequence becomes one C++ function that took nine to twenty minutes to optimize, against a few seconds more of run time.
if ! verilator --binary --timing -j "$threads" --threads 1 -Wno-fatal -Wno-lint -Wno-style \
        -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O1" \
        --top-module dse_tb -Mdir "$build" -o dse_tb \
        "${design[@]}" "${models[@]}" "${bench[@]}" > "$build/build.log" 2>&1; then
    tail -n 30 "$build/build.log"
    echo "build failed"
    echo "BENCH RUNS FAIL"
    exit 1
fi

# Run each entry with the clock period appended
failed=0
caught=0
total_start=$(date +%s%N)
for run in "${runs[@]}"; do
    name=$(echo "$run" | tr -d '+' | tr ' ' ',')
    log="$build/$name.log"
    start=$(date +%s%N)
    # shellcheck disable=SC2086
    timeout 120 "$build/dse_tb" $run +period_ns=0.941 > "$log" 2>&1
    status=$?
    milliseconds=$(( ($(date +%s%N) - start) / 1000000 ))
    last=$(grep -v "^- " "$log" | tail -n 1)
    if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -e "BENCH FAIL" -e "%Error" -e "Assertion failed" "$log"; then
        verdict=pass
    else
        verdict=FAIL
        failed=$((failed + 1))
        if grep -q "^BENCH FAIL" "$log"; then
            caught=$((caught + 1))
        fi
    fi
    printf '%-24s %-5s %4d.%02d s  %s\n' "$name" "$verdict" $((milliseconds / 1000)) $((milliseconds % 1000 / 10)) "$(grep '^FIGURE' "$log" | tr '\n' ' ')"
    if [ "$verdict" = FAIL ]; then
        grep -m 5 -e '^ERROR' -e '%Error' "$log" | sed 's/^/    /'
    fi
done
total=$(( ($(date +%s%N) - total_start) / 1000000 ))
printf 'all runs took %d.%d s\n' $((total / 1000)) $((total % 1000 / 100))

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

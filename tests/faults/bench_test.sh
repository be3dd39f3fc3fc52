#!/usr/bin/env bash
# Build the bench of design.json in Verilator and run one of its tests
#
# Usage: tests/faults/bench_test.sh TEST [PERIOD_NS]
# The planted faults of the sign-off configurations run this in a copy of the
# project. It prints the run and exits 0 only when the run's last line is
# BENCH PASS, so a planted fault that the bench or an assertion in the RTL
# catches makes it fail. PERIOD_NS defaults to the first clock of design.json.
set -euo pipefail
cd "$(dirname "$0")/../.."

test_name=${1:?usage: tests/faults/bench_test.sh TEST [PERIOD_NS]}
work=build/fault_bench
mkdir -p "$work"

sources=$(python3 -c 'import json; d = json.load(open("design.json")); print(*d["files"], "tb/models/fakeram_256x64.sv", "tb/models/ICGx1_ASAP7_75t_L.sv", *d["bench"]["files"])')
period=${2:-$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')}

# Build without optimisation, which is quicker for one short run
# shellcheck disable=SC2086
verilator --binary --timing -j 0 -Wno-fatal -Wno-lint -Wno-style \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    --top-module dse_tb -Mdir "$work" -o dse_tb $sources > "$work/build.log" 2>&1 || {
    tail -n 20 "$work/build.log"
    echo "bench_test: the bench did not build"
    exit 1
}

# Run the test and judge its last line
"$work/dse_tb" "+test=$test_name" "+period_ns=$period" 2>&1 | tee "$work/$test_name.log" || true
last=$(grep -v '^- ' "$work/$test_name.log" | tail -n 1)
if [ "$last" != "BENCH PASS" ]; then
    echo "bench_test: test $test_name did not pass"
    exit 1
fi
echo "bench_test: test $test_name passed"

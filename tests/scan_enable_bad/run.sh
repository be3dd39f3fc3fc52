#!/bin/bash
# Run the scan enable window on bad inputs, each of which must fail
set -o pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
bad_dir=${BAD_DIR:?BAD_DIR must name a work folder}
database=${WINDOW_DB:?WINDOW_DB must name the final database}
spef=${WINDOW_SPEF:?WINDOW_SPEF must name the SS parasitics}
runner=${PNR_RUN:?PNR_RUN must name the layout command}
rm -rf "$bad_dir"
mkdir -p "$bad_dir"
failed=0

# Run one case and require a failure with its message
run_case() {
    local name=$1 message=$2
    shift 2
    echo "scan_enable_bad: case $name"
    if env "$@" LAYOUT_DB="$database" STAGE_DIR="$bad_dir/$name" $runner flow/scan_enable_window.tcl > "$bad_dir/$name.log" 2>&1; then
        echo "scan_enable_bad: FAIL $name passed"
        failed=1
    elif grep -q "$message" "$bad_dir/$name.log"; then
        echo "scan_enable_bad: PASS $name failed with: $(grep -m 1 "$message" "$bad_dir/$name.log")"
    else
        echo "scan_enable_bad: FAIL $name failed without '$message'"
        tail -n 3 "$bad_dir/$name.log"
        failed=1
    fi
}

# Hold one leaf buffer's output, so its loads are untimed
def="${database%.odb}.def"
leaf=$(grep -m 1 -o -- '- scan_enable_leaf_[0-9]* ' "$def" | awk '{print $2}')
[ -n "$leaf" ] || { echo "scan_enable_bad: FAIL no scan enable leaf buffer in $def"; exit 1; }
sed "s|^set_case_analysis 1 \[get_ports scan_en\]|&\nset_case_analysis 1 [get_pins $leaf/Y]|" constraints/dse_shift.sdc > "$bad_dir/leaf_held.sdc"
grep -q "get_pins $leaf/Y" "$bad_dir/leaf_held.sdc" || { echo "scan_enable_bad: FAIL no held leaf in the constraints"; exit 1; }
run_case leaf_held "loads untimed in setup" WINDOW_SPEF="$spef" WINDOW_SDC="$bad_dir/leaf_held.sdc"

# Leave out the parasitics
run_case no_parasitics "no parasitics" WINDOW_SPEF="$bad_dir/missing.spef"

if [ "$failed" -ne 0 ]; then
    echo "scan_enable_bad: FAIL"
    exit 1
fi
echo "scan_enable_bad: PASS every bad input failed"

#!/usr/bin/env bash
# Power breakdown on bad power files

set -euo pipefail
cd "$(dirname "$0")/../.."
power_dir=${POWER_DIR:-build/dse/power_breakdown}
signoff_dir=${POWER_SIGNOFF_DIR:-build/signoff/dse}
listing=$power_dir/instances.tsv
power=$signoff_dir/power/instances.tsv
work=$power_dir/bad

# Check inputs
for file in "$listing" "$power"; do
    if [ ! -s "$file" ]; then
        echo "power_bad: missing $file"
        exit 1
    fi
done
rm -rf "$work"
mkdir -p "$work"
failures=0

# Run the breakdown on one pair of files
breakdown() {
    python3 flow/power_breakdown.py --list "$1" --power "$2"
}

# Run one case
# A case passes only when the breakdown exits nonzero and prints the
# expected line, so a breakdown that could not run counts against it.
run_case() {
    local name=$1 expected=$2 list=$3 table=$4
    local log=$work/$name.log
    local status=0
    echo "power_bad: case $name, expecting /$expected/"
    breakdown "$list" "$table" > "$log" 2>&1 || status=$?
    if [ "$status" -eq 0 ]; then
        echo "power_bad: case $name passed, but it should have failed"
        failures=$((failures + 1))
    elif ! grep -q -E "$expected" "$log"; then
        echo "power_bad: case $name failed (exit $status) without the expected line, see $log"
        tail -n 5 "$log"
        failures=$((failures + 1))
    else
        grep -E "$expected" "$log" | head -n 3 | sed 's/^/    /'
        echo "power_bad: case $name failed as expected"
    fi
    rm -f "$work/$name.tsv"
}

# Run the good pair first
# The bad cases mean nothing unless the files they are made from pass.
echo "power_bad: good files"
if ! breakdown "$listing" "$power" > "$work/good.log" 2>&1; then
    echo "power_bad: the good files fail, see $work/good.log"
    tail -n 5 "$work/good.log"
    exit 1
fi
grep -E '^all ' "$work/good.log" | sed 's/^/    /'

# Drop the last thousand rows
head -n -1000 "$power" > "$work/truncated.tsv"
run_case truncated 'layout instances without power' "$listing" "$work/truncated.tsv"

# Cut the file inside a row
head -c 20000000 "$power" > "$work/cut.tsv"
run_case cut 'has [0-9]+ fields|where a number belongs' "$listing" "$work/cut.tsv"

# Write text into one flop's leakage
awk -F'\t' -v OFS='\t' '!done && $2 ~ /^SDFH/ { $5 = "n/a"; done = 1 } { print }' "$power" > "$work/text_value.tsv"
run_case text_value 'where a number belongs' "$listing" "$work/text_value.tsv"

# Give one row a total that is not its sum
awk -F'\t' -v OFS='\t' '!done && $2 ~ /^SDFH/ { $6 = $6 * 2 + 1e-6; done = 1 } { print }' "$power" > "$work/total.tsv"
run_case total 'not the sum of its parts' "$listing" "$work/total.tsv"

# Rename one instance
awk -F'\t' -v OFS='\t' '!done && $2 ~ /^SDFH/ { $1 = $1 "_renamed"; done = 1 } { print }' "$power" > "$work/renamed.tsv"
run_case renamed 'not in the layout' "$listing" "$work/renamed.tsv"

# Change one instance's cell
awk -F'\t' -v OFS='\t' '!done && $2 ~ /^INVx1_/ { $2 = "BUFx2_ASAP7_75t_L"; done = 1 } { print }' "$power" > "$work/cell.tsv"
run_case cell 'the cell BUFx2' "$listing" "$work/cell.tsv"

# Repeat one row
awk 'NR == 2 { print } { print }' "$power" > "$work/repeated.tsv"
run_case repeated 'repeats instance' "$listing" "$work/repeated.tsv"

# Name a folder that holds no power file
run_case missing 'cannot read' "$listing" "$work/no_such_folder/instances.tsv"

# Take the macros out of both files
awk -F'\t' '$3 != "macro"' "$listing" > "$work/no_macro_list.tsv"
awk -F'\t' '$2 !~ /^fakeram/' "$power" > "$work/no_macro.tsv"
run_case no_macro 'no instances in macros' "$work/no_macro_list.tsv" "$work/no_macro.tsv"
rm -f "$work/no_macro_list.tsv"

if [ "$failures" -ne 0 ]; then
    echo "power_bad: $failures cases did not fail as they should"
    exit 1
fi
echo "power_bad: every case failed as expected"

#!/usr/bin/env bash
# Mask differences on changed and broken copies of a GDS

set -euo pipefail
cd "$(dirname "$0")/../.."
gds=${1:-${MASK_GDS:-build/dse/final/dse.gds}}
work=${MASKS_BAD_DIR:-build/dse/masks_bad}
python=${PYTHON_EXE:-python3}
top=${MASK_TOP:-dse}
failures=0

# Check inputs
if [ ! -s "$gds" ]; then
    echo "masks_bad: missing $gds"
    exit 1
fi
rm -rf "$work"
mkdir -p "$work"

# Make the changed copy
# One rectangle is added on M3 (30/0) where no M3 lies, and one via
# instance with a V2 (25/0) cut is replaced by its own M2 and M3 pads in the
# top cell. Only those two layers may then differ, by the areas listed in
# expected.txt.
echo "masks_bad: making a copy of $gds with one M3 shape added and one V2 cut removed"
"$python" - "$gds" "$work/changed.gds" "$work/expected.txt" "$top" <<'EOF'
import sys

import klayout.db as db

source, target, expected, top_name = sys.argv[1:5]
layout = db.Layout()
layout.read(source)
top = layout.cell(top_name)
metal3 = layout.layer(30, 0)
via2 = layout.layer(25, 0)

# Find a free spot for the rectangle
outline = top.bbox()
rectangle = None
for y in range(outline.bottom + 4000, outline.top - 4000, 4000):
    for x in range(outline.left + 4000, outline.right - 4000, 40000):
        candidate = db.Box(x, y, x + 2000, y + 400)
        if top.begin_shapes_rec_overlapping(metal3, candidate.enlarged(400, 400)).at_end():
            rectangle = candidate
            break
    if rectangle:
        break
if rectangle is None:
    sys.exit("masks_bad: no free spot for the M3 rectangle")
top.shapes(metal3).insert(rectangle)

# Find a single via instance whose V2 cut is not also drawn by another shape
chosen = None
for instance in top.each_inst():
    via = layout.cell(instance.cell_index)
    if instance.is_regular_array() or instance.is_complex() or via.bbox_per_layer(via2).empty() or via.child_cells() > 0:
        continue
    cut = via.bbox_per_layer(via2).transformed(instance.trans)
    cuts_here = 0
    shapes = top.begin_shapes_rec_overlapping(via2, cut)
    while not shapes.at_end():
        cuts_here += 1
        shapes.next()
    if cuts_here == via.shapes(via2).size():
        chosen = instance
        break
if chosen is None:
    sys.exit("masks_bad: no via instance with a V2 cut of its own")

# Replace the via by its pads
via = layout.cell(chosen.cell_index)
removed = db.Region(via.shapes(via2)).transformed(chosen.trans)
for index in layout.layer_indexes():
    if index == via2:
        continue
    for shape in via.shapes(index).each():
        top.shapes(index).insert(shape, chosen.trans)
print(f"masks_bad: M3 rectangle at {rectangle.to_s()}, V2 removed with {via.name} at {chosen.trans.disp.to_s()}")
chosen.delete()

# Write the copy and the expected differences
layout.write(target)
area = removed.merged().area() * layout.dbu * layout.dbu
with open(expected, "w") as listing:
    listing.write(f"25/0 {area:.6f} {removed.merged().count()}\n")
    listing.write(f"30/0 {rectangle.area() * layout.dbu * layout.dbu:.6f} 1\n")
EOF

# Run the script on the changed copy
# The list of changed layers must name exactly the expected layers, each
# with its expected area and polygon count.
echo "masks_bad: case changed, expecting exactly $(cut -d' ' -f1 "$work/expected.txt" | tr '\n' ' ')"
status=0
"$python" scripts/mask_diff.py --before "$gds" --after "$work/changed.gds" --top "$top" \
    --out "$work/changed.rst" 2>&1 | tee "$work/changed.log" | sed 's/^/    /' || status=$?
reported=$(grep "^mask_diff: changed layers:" "$work/changed.log" | grep -o -E "\([0-9]+/[0-9]+\)" | tr -d '()' | sort | tr '\n' ' ' || true)
expected=$(cut -d' ' -f1 "$work/expected.txt" | sort | tr '\n' ' ')
if [ "$status" -ne 0 ]; then
    echo "masks_bad: case changed exited $status, see $work/changed.log"
    tail -n 5 "$work/changed.log"
    failures=$((failures + 1))
elif [ "$reported" != "$expected" ]; then
    echo "masks_bad: case changed reported '$reported', expected '$expected'"
    failures=$((failures + 1))
else
    while read -r layer area polygons; do
        if grep -q -F "($layer) changed, XOR $area um2 in $polygons polygons" "$work/changed.log"; then
            echo "masks_bad: $layer differs by $area um2 in $polygons polygons, as expected"
        else
            echo "masks_bad: $layer should differ by $area um2 in $polygons polygons, but the log says"
            grep -F "($layer)" "$work/changed.log" | sed 's/^/    /'
            failures=$((failures + 1))
        fi
    done < "$work/expected.txt"
fi

# Run one case that must fail
# A case passes only when the script exits nonzero with the expected line
# and gives no list, so a failure that reads as "no change" counts against it.
run_bad_case() {
    local name=$1 expected=$2
    shift 2
    local log=$work/$name.log
    local status=0
    echo "masks_bad: case $name, expecting /$expected/"
    "$python" scripts/mask_diff.py "$@" > "$log" 2>&1 || status=$?
    if [ "$status" -eq 0 ]; then
        echo "masks_bad: case $name passed, but it should have failed"
        failures=$((failures + 1))
    elif grep -q -E "^mask_diff: (changed layers|no layer changed)" "$log"; then
        echo "masks_bad: case $name failed (exit $status) but still gave a list of layers"
        failures=$((failures + 1))
    elif ! grep -q -E "$expected" "$log"; then
        echo "masks_bad: case $name failed (exit $status) without the expected line, see $log"
        tail -n 5 "$log"
        failures=$((failures + 1))
    else
        grep -E "$expected" "$log" | head -n 1 | sed 's/^/    /'
        echo "masks_bad: case $name failed as expected"
    fi
}

# Cut the copy short
size=$(stat -c %s "$work/changed.gds")
head -c $((size / 2)) "$work/changed.gds" > "$work/truncated.gds"
run_bad_case truncated "FAIL cannot read .*truncated.gds" --before "$gds" --after "$work/truncated.gds" --top "$top"

# Name a file that does not exist
run_bad_case missing "FAIL no file .*missing.gds" --before "$work/missing.gds" --after "$gds" --top "$top"

# Name a top cell that does not exist
run_bad_case no_top "FAIL no cell ${top}_missing" --before "$gds" --after "$work/changed.gds" --top "${top}_missing"

if [ "$failures" -ne 0 ]; then
    echo "masks_bad: $failures cases went wrong"
    exit 1
fi
echo "masks_bad: all cases behaved as expected"

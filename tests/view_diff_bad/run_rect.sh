#!/usr/bin/env bash
# The derivative comparison on bad abstracts
set -uo pipefail
cd "$(dirname "$0")/../.."

before=${VIEWS_L:?VIEWS_L names the views of the L}
after=${VIEWS_DIR:?VIEWS_DIR names the views of the derivative}
tech_lef=${VIEW_TECH_LEF:?VIEW_TECH_LEF names the technology LEF}
work=${BAD_DIR:-build/dse_rect/view_diff_rect_bad}
python=${PYTHON_EXE:-python3}
lef=$after/dse.lef
[ -s "$lef" ] || { echo "view_diff_rect_bad: FAIL no abstract $lef"; exit 1; }

rm -rf "$work"
mkdir -p "$work/missing" "$work/swapped" "$work/direction" "$work/layer"

# Leave out pin snp_valid
perl -0777 -pe 's/^  PIN snp_valid\n.*?^  END snp_valid\n//ms' "$lef" > "$work/missing/dse.lef"

# Swap the rectangles of rr_data[0] and rr_data[3]
# Both lie on M3 at the bottom edge, so only their order changes.
perl -0777 -pe 's/(^  PIN rr_data\[0\]\n.*?^\s*RECT)([^\n]*)(.*?^  PIN rr_data\[3\]\n.*?^\s*RECT)([^\n]*)/$1$4$3$2/ms' \
    "$lef" > "$work/swapped/dse.lef"

# Turn output cmd_valid into an input
perl -0777 -pe 's/(^  PIN cmd_valid\n\s*DIRECTION )OUTPUT/${1}INPUT/m' "$lef" > "$work/direction/dse.lef"

# Move cmd_valid to M5, a vertical layer, on the right edge
perl -0777 -pe 's/(^  PIN cmd_valid\n.*?LAYER )M[46]( ;)/${1}M5$2/ms' "$lef" > "$work/layer/dse.lef"

failed=0
for case in missing:"FAIL pin set: 1 pins missing from the derivative, first snp_valid" \
            swapped:"FAIL order: bottom edge: position" \
            direction:"FAIL direction and use: 1 pins differ, first cmd_valid (OUTPUT SIGNAL against INPUT SIGNAL)" \
            layer:"FAIL layer class: 1 pins on a layer that does not cross their edge, first cmd_valid on M5"; do
    name=${case%%:*}
    expect=${case#*:}
    echo "view_diff_rect_bad: the $name abstract"
    if cmp -s "$lef" "$work/$name/dse.lef"; then
        echo "view_diff_rect_bad: FAIL the $name copy was not changed"
        failed=1
        continue
    fi
    "$python" scripts/view_diff.py --derivative --tech-lef "$tech_lef" --before "$before" --after "$work/$name" \
        --views dse.lef > "$work/$name.log" 2>&1
    status=$?
    if [ $status -eq 0 ]; then
        echo "view_diff_rect_bad: FAIL the comparison passed the $name abstract"
        failed=1
    elif ! grep -qF "$expect" "$work/$name.log"; then
        echo "view_diff_rect_bad: FAIL the $name abstract failed for another reason: $(grep -F FAIL "$work/$name.log" | head -n 1)"
        failed=1
    elif [ "$(grep -c '^view_diff: dse.lef: FAIL ' "$work/$name.log")" -ne 1 ]; then
        echo "view_diff_rect_bad: FAIL the $name abstract failed more checks than its own: $(grep '^view_diff: dse.lef: FAIL ' "$work/$name.log" | tr '\n' ' ')"
        failed=1
    else
        echo "view_diff_rect_bad: the $name abstract failed, as it must: $(grep -F "$expect" "$work/$name.log" | head -n 1)"
    fi
done
[ $failed -eq 0 ] || exit 1
echo "view_diff_rect_bad: every bad abstract failed"

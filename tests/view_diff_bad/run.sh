#!/usr/bin/env bash
# The LEF comparison on bad abstracts: each must fail
#
# Three copies of the new abstract are made: one pin moved by one track,
# one pin left out, and the outline one row taller. The comparison against
# the earlier release's abstract must fail on each, with the reason named.
set -uo pipefail
cd "$(dirname "$0")/../.."

before=${VIEWS_BEFORE:?VIEWS_BEFORE names the earlier views}
after=${VIEWS_DIR:?VIEWS_DIR names the new views}
work=${BAD_DIR:-build/dse/view_diff_bad}
python=${PYTHON_EXE:-python3}
lef=$after/dse.lef
[ -s "$lef" ] || { echo "view_diff_bad: FAIL no abstract $lef"; exit 1; }

rm -rf "$work"
mkdir -p "$work/moved" "$work/missing" "$work/outline"

# Move the first shape of pin clk up by 0.144 um
awk 'BEGIN { inside = 0; done = 0 }
     /^  PIN clk$/ { inside = 1 }
     inside && !done && $1 == "RECT" { $3 = $3 + 0.144; $5 = $5 + 0.144; $0 = "        " $0; done = 1 }
     /^  END clk$/ { inside = 0 }
     { print }' "$lef" > "$work/moved/dse.lef"
# Leave out pin cmd_valid
awk '/^  PIN cmd_valid$/ { skip = 1 } !skip { print } /^  END cmd_valid$/ { skip = 0 }' "$lef" > "$work/missing/dse.lef"
# Make the outline one row taller
sed 's/^  SIZE \([0-9.]*\) BY 146.88 ;$/  SIZE \1 BY 148.32 ;/' "$lef" > "$work/outline/dse.lef"

failed=0
for case in moved:"pins differ in direction, use, layer or shape" missing:"pins differ (" outline:"outline differs"; do
    name=${case%%:*}
    expect=${case#*:}
    if cmp -s "$lef" "$work/$name/dse.lef"; then
        echo "view_diff_bad: FAIL the $name copy was not changed"
        failed=1
        continue
    fi
    "$python" scripts/view_diff.py --before "$before" --after "$work/$name" --views dse.lef > "$work/$name.log" 2>&1
    status=$?
    if [ $status -eq 0 ]; then
        echo "view_diff_bad: FAIL the comparison passed the $name abstract"
        failed=1
    elif ! grep -qF "$expect" "$work/$name.log"; then
        echo "view_diff_bad: FAIL the $name abstract failed for another reason: $(tail -n 1 "$work/$name.log")"
        failed=1
    else
        echo "view_diff_bad: the $name abstract failed, as it must: $(grep -F "$expect" "$work/$name.log" | head -n 1)"
    fi
done
[ $failed -eq 0 ] || exit 1
echo "view_diff_bad: every bad abstract failed"

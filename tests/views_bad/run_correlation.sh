#!/usr/bin/env bash
# The views' correlation with sign-off on bad inputs
#
# Each case must make scripts/view_correlation.py exit nonzero with the
# expected line. Two cases time bad views in a view check session of their
# own: the functional constraints of the SS corner read at FF, the form of
# release 2.1, whose one constraints file referenced the port delays to one
# register for every corner; and a SPEF with every capacitance scaled by 1.3.
# The others feed the correlation a missing sign-off report, another layout
# and a cut endpoint list, on the good view check's results. On the L two
# more cases test the 1.0625 GHz grade's correlation: the 1.2 GHz grade's
# SS file delivered in place of the 1.0625 GHz grade's, timed and compared
# with that grade's sign-off run, and the good 1.0625 GHz views compared
# with the 1.2 GHz grade's sign-off run.

set -euo pipefail
cd "$(dirname "$0")/../.."
views=${VIEWS_DIR:-build/dse/views}
checks=${CHECK_DIR:-build/dse/views_check}
signoff=${SIGNOFF_DIR:-build/signoff/dse_1200}
layout=${LAYOUT_DEF:-build/dse/final/dse.def}
work=${BAD_DIR:-build/dse/views_correlation_bad}
# The sign-off run of the L's 1.0625 GHz grade; empty for the derivative
grade_signoff=${GRADE_SIGNOFF_DIR:-}
openroad_run=${OPENROAD_RUN:-openroad -no_init -exit}
python=${PYTHON_EXE:-python3}
threads=${CHECK_THREADS:-4}

# Check inputs
for file in "$views/dse.v" "$views/dse.spef" "$views/dse_func_SS.sdc" "$views/dse_func_FF.sdc" \
    "$checks/netlist-SS-func/endpoints.tsv" "$signoff/report.json" "$signoff/timing/func/FF/sta.tsv" "$layout" \
    ${grade_signoff:+"$views/dse_941_func_SS.sdc" "$checks/netlist-SS-941_func/endpoints.tsv" \
        "$grade_signoff/report.json" "$grade_signoff/timing/func/SS/sta.tsv"}; do
    if [ ! -s "$file" ]; then
        echo "correlation_bad: missing $file"
        exit 1
    fi
done
rm -rf "$work"
mkdir -p "$work"
failures=0

# Run one case
# A case passes only when the correlation exits nonzero and prints the
# expected line, so a check that could not run counts against it.
run_case() {
    local name=$1 expected=$2
    shift 2
    local log=$work/$name.log
    local status=0
    echo "correlation_bad: case $name, expecting /$expected/"
    "$@" > "$log" 2>&1 || status=$?
    if [ "$status" -eq 0 ]; then
        echo "correlation_bad: case $name passed, but it should have failed"
        failures=$((failures + 1))
    elif ! grep -q -E "$expected" "$log"; then
        echo "correlation_bad: case $name failed (exit $status) without the expected line, see $log"
        tail -n 5 "$log"
        failures=$((failures + 1))
    else
        grep -E "$expected" "$log" | head -n 3 | sed 's/^/    /'
        echo "correlation_bad: case $name failed as expected"
    fi
}

# Make a views folder with links to the good views
link_views() {
    local folder=$work/$1
    mkdir -p "$folder"
    for file in "$views"/dse*; do
        ln -sf "$(realpath "$file")" "$folder/$(basename "$file")"
    done
    echo "$folder"
}

# Time a views folder in one session and correlate that corner
# The view mode is func, or a grade's PERIOD_func, which is compared with
# sign-off's func mode in the sign-off folder given.
time_and_correlate() {
    local folder=$1 corner=$2 view_mode=${3:-func} against=${4:-$signoff}
    VIEWS_DIR=$folder CHECK_DIR=$folder/check CHECK_SESSION=netlist-$corner-$view_mode CHECK_THREADS=$threads \
        $openroad_run flow/check_views.tcl > "$folder/session.log" 2>&1 || {
        echo "correlation_bad: the view check session failed, see $folder/session.log"
        return 2
    }
    grep -E "^check_views: figure timing_" "$folder/session.log"
    "$python" scripts/view_correlation.py --signoff "$against" --checks "$folder/check" --layout "$layout" \
        --modes "func=$view_mode" --corners "$corner"
}

# One reference register for every corner, as release 2.1 delivered
folder=$(link_views single_pin)
rm "$folder/dse_func_FF.sdc"
cp "$views/dse_func_SS.sdc" "$folder/dse_func_FF.sdc"
if cmp -s "$views/dse_func_FF.sdc" "$folder/dse_func_FF.sdc"; then
    echo "correlation_bad: the SS and FF constraints are equal, so single_pin tests nothing"
    failures=$((failures + 1))
else
    run_case single_pin "^view_correlation: FAIL func FF " time_and_correlate "$folder" FF
fi

# Capacitances scaled by 1.3 in the SPEF
# Every number after the node names in a *CAP section, and each net's
# total, is scaled.
folder=$(link_views spef_scaled)
rm "$folder/dse.spef"
"$python" - "$views/dse.spef" "$folder/dse.spef" <<'EOF'
import sys
source, target = sys.argv[1:3]
scaled = 0
section = ""
with open(source) as reader, open(target, "w") as writer:
    for line in reader:
        fields = line.split()
        if fields and fields[0].startswith("*") and not fields[0][1:].isdigit():
            section = fields[0]
            if section == "*D_NET" and len(fields) == 3:
                line = f"*D_NET {fields[1]} {float(fields[2]) * 1.3:.6g}\n"
        elif section == "*CAP" and len(fields) in (3, 4):
            fields[-1] = f"{float(fields[-1]) * 1.3:.6g}"
            line = " ".join(fields) + "\n"
            scaled += 1
        writer.write(line)
if not scaled:
    sys.exit("correlation_bad: no capacitance scaled")
print(f"correlation_bad: {scaled} capacitances scaled by 1.3")
EOF
run_case spef_scaled "^view_correlation: FAIL func SS " time_and_correlate "$folder" SS

# A sign-off folder without its timing reports
mkdir -p "$work/signoff_empty"
cp "$signoff/report.json" "$work/signoff_empty/report.json"
run_case signoff_missing "^view_correlation: FAIL .*no sign-off timing report" \
    "$python" scripts/view_correlation.py --signoff "$work/signoff_empty" --checks "$checks" --layout "$layout" \
    --modes func --corners SS

# Another layout than the one that sign-off judged
{ cat "$layout"; echo "# changed"; } > "$work/other.def"
run_case layout_other "^view_correlation: FAIL .* judged DEF" \
    "$python" scripts/view_correlation.py --signoff "$signoff" --checks "$checks" --layout "$work/other.def" \
    --modes func --corners SS

# An endpoint list cut in the middle of a line
mkdir -p "$work/endpoints_cut/netlist-SS-func"
size=$(stat -c %s "$checks/netlist-SS-func/endpoints.tsv")
head -c $((size / 2 + 7)) "$checks/netlist-SS-func/endpoints.tsv" > "$work/endpoints_cut/netlist-SS-func/endpoints.tsv"
run_case endpoints_cut "^view_correlation: FAIL .*(the last line is cut|unparsed)" \
    "$python" scripts/view_correlation.py --signoff "$signoff" --checks "$work/endpoints_cut" --layout "$layout" \
    --modes func --corners SS

# The L's 1.0625 GHz grade
# Its constraints views, dse_941_func_CORNER.sdc, are compared with the
# sign-off run of that grade, GRADE_SIGNOFF_DIR.
if [ -n "$grade_signoff" ]; then
    # The 1.2 GHz grade's file delivered as the 1.0625 GHz grade's
    folder=$(link_views grade_833_as_941)
    rm "$folder/dse_941_func_SS.sdc"
    cp "$views/dse_func_SS.sdc" "$folder/dse_941_func_SS.sdc"
    run_case grade_833_as_941 "^view_correlation: FAIL func SS \(views 941_func\) worst setup" \
        time_and_correlate "$folder" SS 941_func "$grade_signoff"

    # The 1.0625 GHz grade's views against the 1.2 GHz grade's sign-off run
    run_case grade_941_against_1200 "^view_correlation: FAIL func SS \(views 941_func\) worst setup" \
        "$python" scripts/view_correlation.py --signoff "$signoff" --checks "$checks" --layout "$layout" \
        --modes func=941_func --corners SS
fi

# Give the verdict
if [ "$failures" -ne 0 ]; then
    echo "correlation_bad: $failures cases did not fail as expected"
    exit 1
fi
echo "correlation_bad: every case failed as expected"

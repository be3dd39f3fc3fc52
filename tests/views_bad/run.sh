#!/usr/bin/env bash
# View checks on bad views

set -euo pipefail
cd "$(dirname "$0")/../.."
views=${VIEWS_DIR:-build/dse/views}
work=${BAD_DIR:-build/dse/views_bad}
openroad_run=${OPENROAD_RUN:-openroad -no_init -exit}
python=${PYTHON_EXE:-python3}
threads=${CHECK_THREADS:-4}
macros=${VIEW_MACROS:-fakeram_256x64}

# Check inputs
grade_views=""
if [ "${DSE_PRODUCT:-dse}" = dse ]; then
    grade_views=dse_941_func_SS.sdc
fi
for view in dse.gds dse.lef dse.v dse.spef dse_func_SS.sdc dse_shift_SS.sdc dse_SS.lib $grade_views; do
    if [ ! -s "$views/$view" ]; then
        echo "views_bad: missing $views/$view"
        exit 1
    fi
done
rm -rf "$work"
mkdir -p "$work"
failures=0

# Run one case
# A case passes only when the check exits nonzero and prints the expected
# line, so a check that could not run counts against it.
run_case() {
    local name=$1 expected=$2
    shift 2
    local log=$work/$name.log
    local status=0
    echo "views_bad: case $name, expecting /$expected/"
    "$@" > "$log" 2>&1 || status=$?
    if [ "$status" -eq 0 ]; then
        echo "views_bad: case $name passed, but it should have failed"
        failures=$((failures + 1))
    elif ! grep -q -E "$expected" "$log"; then
        echo "views_bad: case $name failed (exit $status) without the expected line, see $log"
        tail -n 5 "$log"
        failures=$((failures + 1))
    else
        grep -E "$expected" "$log" | head -n 3 | sed 's/^/    /'
        echo "views_bad: case $name failed as expected"
    fi
}

# Make a views folder with one bad view
# Every other view is a link to the good one.
bad_views() {
    local name=$1 view=$2
    local folder=$work/$name
    mkdir -p "$folder"
    for file in "$views"/dse*; do
        ln -sf "$(realpath "$file")" "$folder/$(basename "$file")"
    done
    rm -f "$folder/$view"
    echo "$folder"
}

# Run one check session on a views folder
check_session() {
    local folder=$1 session=$2
    VIEWS_DIR=$folder CHECK_DIR=$folder/check CHECK_SESSION=$session CHECK_THREADS=$threads \
        $openroad_run flow/check_views.tcl
}

# Run the GDS check on a views folder
check_gds() {
    local folder=$1
    local arguments=(--gds "$folder/dse.gds" --lef "$folder/dse.lef" --netlist "$folder/dse.v" --top dse)
    for macro in $macros; do
        arguments+=(--macro "$macro")
    done
    "$python" flow/check_views_gds.py "${arguments[@]}"
}

# Edit a copy of a view with a Perl program
# The copy must differ from the view, or the case would test nothing.
edit_view() {
    local name=$1 view=$2 program=$3
    local folder
    folder=$(bad_views "$name" "$view")
    perl -0777 -pe "$program" "$views/$view" > "$folder/$view"
    if cmp -s "$views/$view" "$folder/$view"; then
        echo "views_bad: the edit of $name changed nothing in $view" >&2
        return 1
    fi
    echo "$folder"
}

# Cut a copy of a view in half
truncate_view() {
    local name=$1 view=$2
    local folder size
    folder=$(bad_views "$name" "$view")
    size=$(stat -c %s "$views/$view")
    head -c $((size / 2)) "$views/$view" > "$folder/$view"
    echo "$folder"
}

# Drop a pin from the LEF
folder=$(edit_view lef_pin_missing dse.lef 's/^  PIN cmd_valid\n.*?^  END cmd_valid\n//ms')
run_case lef_pin_missing "^check_views: FAIL lef_pins: 1 netlist ports have no pin" check_session "$folder" layout

# Move the supply pins to M8
folder=$(edit_view lef_supply_m8 dse.lef 's/(^  PIN (VDD|VSS)\n.*?)LAYER M9 ;/$1LAYER M8 ;/gms')
run_case lef_supply_m8 "^check_views: FAIL lef_supply: VDD" check_session "$folder" layout

# Leave out the obstructions
folder=$(edit_view lef_no_obstructions dse.lef 's/^  OBS\n.*?^  END\n//ms')
run_case lef_no_obstructions "^check_views: FAIL lef_obstructions: no obstruction on M2" check_session "$folder" layout

if [ "${DSE_PRODUCT:-dse}" = dse_rect ]; then
    # Reach past the rectangle's right edge on M7
    folder=$(edit_view lef_past_outline dse.lef 's/^(  OBS\n)/$1    LAYER M7 ;\n     RECT  250.000 60.000 260.000 70.000 ;\n/m')
    run_case lef_past_outline "^check_views: FAIL lef_outline: 1 obstructions on M7" check_session "$folder" layout

    # Close the right-edge pins on M4 and M6, as an abstract without openings does
    folder=$(edit_view lef_right_edge_closed dse.lef 's/^(  OBS\n)/$1    LAYER M4 ;\n     RECT  250.000 15.000 254.448 65.000 ;\n    LAYER M6 ;\n     RECT  250.000 15.000 254.448 65.000 ;\n/m')
    run_case lef_right_edge_closed "^check_views: FAIL lef_access: .*(cmd_|snp_)" check_session "$folder" layout
else
    # Close the notch on M7, as an abstract of the bounding box does
    folder=$(edit_view lef_notch_closed dse.lef 's/^(  OBS\n)/$1    LAYER M7 ;\n     RECT  146.880 73.440 293.760 146.880 ;\n/m')
    run_case lef_notch_closed "^check_views: FAIL lef_notch: 1 obstructions on M7" check_session "$folder" layout
fi

# Cut the slow timing view in half
folder=$(truncate_view liberty_truncated dse_SS.lib)
run_case liberty_truncated "^check_views: FAIL liberty_SS" check_session "$folder" model-SS

# Drop the setup arcs of rr_valid from the slow timing view
folder=$(edit_view liberty_no_setup dse_SS.lib 's/(pin\("rr_valid"\) \{.*?)timing\(\) \{\s*related_pin : "clk";\s*timing_type : setup_rising;.*?\n        \}\n      \}\n/$1/s')
run_case liberty_no_setup "^check_views: FAIL liberty_SS_arcs: 1 ports without a setup arc, first rr_valid" check_session "$folder" model-SS

# Cut the GDS in half
folder=$(truncate_view gds_truncated dse.gds)
run_case gds_truncated "^check_views: FAIL gds" check_gds "$folder"

# Cut the parasitics in half
folder=$(truncate_view spef_truncated dse.spef)
run_case spef_truncated "^check_views: FAIL spef_" check_session "$folder" netlist-SS-func

# Hold scan_en on its port in the shift constraints
# The clock gates then pass no rising edge, and the registers behind them
# leave their endpoints unconstrained.
folder=$(edit_view sdc_shift_port_hold dse_shift_SS.sdc 's/^set_case_analysis 1 \[get_pins .*\n//mg; s/^(set_timing_derate )/set_case_analysis 1 [get_ports {scan_en}]\n$1/m')
run_case sdc_shift_port_hold "^check_views: FAIL sdc_shift: There are [0-9]+ unconstrained endpoints" check_session "$folder" netlist-SS-shift

# Make cfg_clk a virtual clock in the shift constraints
folder=$(edit_view sdc_shift_virtual_clock dse_shift_SS.sdc 's/^(create_clock -name cfg_clk -period \S+) \[get_ports \{cfg_clk\}\]/$1/m; s/^set_propagated_clock \[get_clocks \{cfg_clk\}\]\n//m')
run_case sdc_shift_virtual_clock "^check_views: FAIL sdc_shift: There are [0-9]+ unclocked register" check_session "$folder" netlist-SS-shift

# Deliver the project's own functional constraints as a view
# They source the sign-off command's SDC procedures from their installed
# place, set variables and branch, so no other timer reads them. The L's case is the
# 1.0625 GHz grade's file, which release 2.2 told an integrator to use.
if [ "${DSE_PRODUCT:-dse}" = dse ]; then
    project_sdc=constraints/dse_func.sdc view_mode=941_func
else
    project_sdc=constraints/dse_1200_func.sdc view_mode=func
fi
folder=$(bad_views sdc_project_file "dse_${view_mode}_SS.sdc")
cp "$project_sdc" "$folder/dse_${view_mode}_SS.sdc"
run_case sdc_project_file "^check_views: FAIL sdc_${view_mode}_standalone: .* does not read on its own: [0-9]+ findings" \
    check_session "$folder" "netlist-SS-$view_mode"

# Source the sign-off command's SDC procedures from a good view
folder=$(edit_view sdc_source_line "dse_${view_mode}_SS.sdc" 's/^(create_clock )/source \/opt\/signoff\/sdc.tcl\n$1/m')
run_case sdc_source_line "^check_views: FAIL sdc_${view_mode}_standalone: .* first line [0-9]+ runs source, which is no SDC command" \
    check_session "$folder" "netlist-SS-$view_mode"

# Give the verdict
if [ "$failures" -ne 0 ]; then
    echo "views_bad: $failures cases did not fail as expected"
    exit 1
fi
echo "views_bad: every case failed as expected"

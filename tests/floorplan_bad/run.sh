#!/usr/bin/env bash
# Floorplan checks on bad inputs

set -euo pipefail
cd "$(dirname "$0")/../.."
here=tests/floorplan_bad
product=${DSE_PRODUCT:-dse}
layout=${CHECK_DEF:-build/$product/place/dse.def}
netlist=${DSE_NETLIST:-build/dse/synth/dse.v}
constraints=constraints/dse_func.sdc
openroad_run=${OPENROAD_RUN:-openroad -no_init -exit}
work=${BAD_DIR:-build/$product/floorplan_bad}

# Read the flag
# Without a flag only the placed layout is checked. With --flow the
# floorplan stage also runs on bad constraints and settings, which needs the
# layout command in PNR_RUN.
flow_cases=0
case ${1:-} in
    "") ;;
    --flow) flow_cases=1 ;;
    *) echo "usage: run.sh [--flow]"; exit 2 ;;
esac

# Check inputs
for file in "$layout" "$constraints"; do
    if [ ! -s "$file" ]; then
        echo "floorplan_bad: missing $file"
        exit 1
    fi
done
if [ "$flow_cases" -eq 1 ]; then
    if [ -z "${PNR_RUN:-}" ] || [ ! -s "$netlist" ]; then
        echo "floorplan_bad: --flow needs PNR_RUN and the netlist $netlist"
        exit 1
    fi
fi
rm -rf "$work"
mkdir -p "$work"
failures=0

# Run one case
# A case passes only when its command exits nonzero and prints the expected
# line, so a check that could not run counts against it.
run_case() {
    local name=$1 expected=$2
    shift 2
    local log=$work/$name.log
    local status=0
    echo "floorplan_bad: case $name, expecting /$expected/"
    "$@" > "$log" 2>&1 || status=$?
    if [ "$status" -eq 0 ]; then
        echo "floorplan_bad: case $name passed, but it should have failed"
        failures=$((failures + 1))
    elif ! grep -q -E "$expected" "$log"; then
        echo "floorplan_bad: case $name failed (exit $status) without the expected line, see $log"
        tail -n 5 "$log"
        failures=$((failures + 1))
    else
        grep -E "$expected" "$log" | head -n 3 | sed 's/^/    /'
        echo "floorplan_bad: case $name failed as expected"
    fi
}

# Copy a file through a sed script
# The copy must differ from its source, or the case would test nothing.
edit_copy() {
    local source=$1 name=$2 suffix=$3
    local copy=$work/$name.$suffix
    sed -E -f "$here/$name.sed" "$source" > "$copy"
    if cmp -s "$source" "$copy"; then
        echo "floorplan_bad: $name.sed changed nothing in $source" >&2
        return 1
    fi
    echo "$copy"
}

# Check a layout copy
check_layout() {
    local def=$1 settings=$2
    CHECK_DEF=$def FLOW_CONFIG=$settings $openroad_run scripts/check_floorplan.tcl
}

# Build a floorplan from bad inputs
build_floorplan() {
    local name=$1 sdc=$2 settings=$3
    DSE_NETLIST=$netlist DSE_SDC=$sdc STAGE_DIR=$work/$name FLOW_CONFIG=$settings \
        $PNR_RUN flow/floorplan.tcl
}

# Flip a macro
copy=$(edit_copy "$layout" macro_flipped def)
run_case macro_flipped "^check: FAIL macro_orientation:" check_layout "$copy" ""

# Move a pin to the wrong side
copy=$(edit_copy "$layout" pin_wrong_side def)
run_case pin_wrong_side "^check: FAIL pin_sides:" check_layout "$copy" ""

# Allow signals on the mesh layers
run_case signals_on_m8 "^check: FAIL routing_layers:" check_layout "$layout" "$here/signals_on_m8.tcl"

# Hold the layout to another outline
# The rectangle is sized by its sites and rows, so the L's height is no test of it.
if [ "$product" = dse ]; then
    run_case outline_moved "^check: FAIL outline:" check_layout "$layout" "$here/outline_moved.tcl"
fi

# Hold the layout to a smaller utilization target
run_case utilization_target "^check: FAIL utilization:" check_layout "$layout" "$here/utilization_target.tcl"

# Swap a third of the cells for SLVT
copy=$(edit_copy "$layout" slvt_heavy def)
run_case slvt_heavy "^check: FAIL slvt_share:" check_layout "$copy" ""

if [ "$product" = dse_rect ]; then
    # Move a command pin to the bottom edge
    copy=$(edit_copy "$layout" rect_command_pin_bottom def)
    run_case rect_command_pin_bottom "^check: FAIL pin_sides:.*cmd_valid on bottom" check_layout "$copy" ""

    # Turn a pair's MY macro to R0
    copy=$(edit_copy "$layout" rect_pair_not_mirrored def)
    run_case rect_pair_not_mirrored "^check: FAIL macro_channels:.*pair 0 R0\|R0" check_layout "$copy" ""

    # Swap two macros in the row
    copy=$(edit_copy "$layout" rect_macros_swapped def)
    run_case rect_macros_swapped "^check: FAIL macro_order:" check_layout "$copy" ""

    # Raise the die by one row
    copy=$(edit_copy "$layout" rect_die_taller def)
    run_case rect_die_taller "^check: FAIL outline:.* 472 rows" check_layout "$copy" ""

    # Move a pair off its devices
    copy=$(edit_copy "$layout" rect_pair_shifted def)
    run_case rect_pair_shifted "^check: FAIL macro_devices:" check_layout "$copy" ""
fi

if [ "$flow_cases" -eq 1 ]; then
    # Constrain a port that does not exist
    copy=$(edit_copy "$constraints" constraint_no_match sdc)
    run_case constraint_no_match "setup: [0-9]+ problems reading" build_floorplan constraint_no_match "$copy" ""

    # Leave an output without a delay
    copy=$(edit_copy "$constraints" output_unconstrained sdc)
    run_case output_unconstrained "floorplan: constraint check failed" build_floorplan output_unconstrained "$copy" ""

    # Move the L's macro rows
    # The rectangle places its row from the channel centres, not from these offsets.
    if [ "$product" = dse ]; then
        # Push a macro row past the core edge
        run_case macros_past_core "floorplan: macro .* cannot be placed" \
            build_floorplan macros_past_core "$constraints" "$here/macros_past_core.tcl"

        # Push a macro row into the notch
        run_case macros_in_notch "floorplan: left row ends at .* past the notch" \
            build_floorplan macros_in_notch "$constraints" "$here/macros_in_notch.tcl"
    fi
fi

# Give the verdict
if [ "$failures" -ne 0 ]; then
    echo "floorplan_bad: $failures cases did not fail as expected"
    exit 1
fi
echo "floorplan_bad: every case failed as expected"

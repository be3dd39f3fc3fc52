#!/usr/bin/env bash
# dse equivalence run

set -euo pipefail

# Check inputs
netlist=${1:?usage: run.sh NETLIST}
: "${EQ_DIR:?} ${PLATFORM_DIR:?} ${SYNTH_DIR:?} ${SYNTH_RTL:?} ${EQ_BUDGET_S:?}"
gatesyn=${GATESYN:-gatesyn}
eqcheck=${EQCHECK:-eqcheck}
threads=${EQ_THREADS:-4}
here=$(cd "$(dirname "$0")" && pwd)
for tool in "$gatesyn" "$eqcheck" python3; do
    command -v "$tool" >/dev/null || { echo "eqcheck: $tool not found"; exit 5; }
done
for file in "$netlist" $SYNTH_RTL; do
    [ -s "$file" ] || { echo "eqcheck: missing $file"; exit 5; }
done
[ -d "$SYNTH_DIR/stages" ] || { echo "eqcheck: missing $SYNTH_DIR/stages, run synthesis first"; exit 5; }

# Work in the real folder
# The checker refuses paths through a symbolic link, and build/ is one.
mkdir -p "$EQ_DIR"
work=$(readlink -f "$EQ_DIR")
rm -rf "$work"
mkdir -p "$work/in/lib"
echo "eqcheck: checking $netlist in $work"

# Unpack slow corner libraries
lib_dir=$PLATFORM_DIR/lib/NLDM
libraries=()
for flavour in LVT SLVT; do
    for name in AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib SIMPLE_%s_SS_nldm_211120.lib.gz; do
        file=asap7sc7p5t_$(printf "$name" "$flavour")
        zcat -f "$lib_dir/$file" > "$work/in/lib/${file%.gz}"
        libraries+=("in/lib/${file%.gz}")
    done
done
cp "$lib_dir/fakeram_256x64.lib" "$work/in/lib/"
libraries+=("in/lib/fakeram_256x64.lib")
echo "eqcheck: ${#libraries[@]} libraries unpacked"

# Write reference without scan outputs
lib_flags=()
for library in "${libraries[@]}"; do
    lib_flags+=(--lib "$work/$library")
done
"$gatesyn" ref --top dse "${lib_flags[@]}" --remove-port scan_out \
    --findings "$work/in/ref.findings" -o "$work/in/ref.v" $SYNTH_RTL
echo "eqcheck: reference written"

# Report what the reference leaves open
# The job keeps golden_x free, so the netlist must match every value of an x
# in the RTL. A difference that rests on such an x shows up as a failure here.
if grep -E "^(x|z|undriven|full_case|parallel_case|latch|stop)\b" "$work/in/ref.findings"; then
    echo "eqcheck: the reference holds the open values listed above"
fi

# Copy netlist without scan outputs and physical cells
# Fill and tap cells have no function and no Liberty view. The job stops at
# any cell that it would have to drop, so they are removed here by name.
python3 "$here/copy_netlist.py" "$netlist" "$work/in/net.v" --top dse --drop-port scan_out \
    --drop-cells 'FILLER*_ASAP7_75t_*' --drop-cells 'TAPCELL*_ASAP7_75t_*' --drop-cells 'DECAP*_ASAP7_75t_*'

# Copy synthesis stages as hints
cp -r "$SYNTH_DIR/stages" "$work/in/stages"

# Fill in job
quoted=$(printf "'%s', " "${libraries[@]}")
sed -e "s|@LIBERTY@|${quoted%, }|" -e "s|@THREADS@|$threads|" -e "s|@BUDGET@|$EQ_BUDGET_S|" \
    "$here/job.yaml" > "$work/job.yaml"

# Run checker
echo "eqcheck: proving, budget $EQ_BUDGET_S s"
status=0
(cd "$work" && "$eqcheck" --config job.yaml) || status=$?
case $status in
    0) echo "eqcheck: PASS, $netlist equals the RTL" ;;
    1) echo "eqcheck: FAIL, $netlist differs from the RTL (see $work/report.json)" ;;
    2) echo "eqcheck: FAIL, no answer within the budget" ;;
    3|4) echo "eqcheck: FAIL, an input was refused (exit $status, see $work/report.json)" ;;
    *) echo "eqcheck: FAIL, the checker could not run (exit $status)" ;;
esac

# Report the points compared
if [ -s "$work/report.json" ]; then
    python3 "$here/points.py" "$work/report.json"
fi
exit $status

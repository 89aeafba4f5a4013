#!/bin/bash
# Usage: run.sh, with its settings in the environment (see tools/equiv.mk).
set -euo pipefail

level=$EQ_LEVEL
tools=$(dirname "$(realpath "$0")")

# The checker refuses a path through a symbolic link, and build/ is one. It also refuses inputs that
# lie in its working folder, so they go one folder below it.
work=$(realpath -m "$EQ_DIR")
case "$work" in
    "$(realpath -m build/eq)"/*) ;;
    *) echo "$level: EQ_DIR must lie under build/eq"; exit 1 ;;
esac
inputs=$work/in
rm -rf "$work"
mkdir -p "$inputs" "$work/synth"

fail() {
    echo "$level: $1"
    tail -20 "$2"
    exit 1
}

libraries=()
for lib in $SYNTH_LIBS $SYNTH_MACRO_LIBS; do
    libraries+=("$(realpath "$lib")")
done

# REFERENCE
ref_options=(--top "$level" -I "$SYNTH_INCLUDE" --remove-port scan_out)
for lib in "${libraries[@]}"; do
    ref_options+=(--lib "$lib")
done
for module in $SYNTH_BLACKBOXES; do
    ref_options+=(--blackbox "$module")
done
timeout "$EQ_STEP_TIMEOUT" "$SYNTH_EXE" ref "${ref_options[@]}" -o "$inputs/ref.v" \
    --findings "$work/findings.txt" $SYNTH_FILES > "$work/ref.log" 2>&1 \
    || fail "the reference could not be written" "$work/ref.log"

# STAGES OF SYNTHESIS
# They only guide the search. A netlist that differs from the flow's makes the proof slower, not wrong.
SYNTH_NETLIST=$work/synth/synth.v SYNTH_REPORTS=$work/synth/reports EQ_STAGES=$inputs/stages \
    timeout "$EQ_STEP_TIMEOUT" "$SYNTH_EXE" "$tools/stages.tcl" > "$work/synth/synth.log" 2>&1 \
    || fail "synthesis with stages failed" "$work/synth/synth.log"
if ! cmp -s "$work/synth/synth.v" "$EQ_FLOW_NETLIST"; then
    echo "$level: note: the hints come from a netlist that differs from $EQ_FLOW_NETLIST"
fi

# NETLIST UNDER PROOF
# Stitching rewires scan_out, which the RTL ties off, so it is compared in neither design.
if [ -n "${EQ_NETLIST:-}" ]; then
    cp "$EQ_NETLIST" "$work/candidate.v"
else
    EQ_ODB=$EQ_ODB EQ_VERILOG=$work/candidate.v \
        timeout "$EQ_STEP_TIMEOUT" "$PNR_EXE" -exit -no_init "$tools/netlist.tcl" > "$work/netlist.log" 2>&1 \
        || fail "the netlist could not be written from $EQ_ODB" "$work/netlist.log"
fi
tclsh "$tools/strip_ports.tcl" "$work/candidate.v" "$inputs/net.v" scan_out

# JOB
quoted() {
    local items=()
    for item in "$@"; do
        items+=("'$item'")
    done
    local IFS=,
    echo "[${items[*]}]"
}
read -r -a clocks <<< "$EQ_CLOCKS"
if [ "${#clocks[@]}" -eq 0 ]; then
    echo "$level: no clock is listed"
    exit 1
fi
{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/net.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: '$level'"
    echo "verilog_design2_top: '$level'"
    echo "liberty_files: $(quoted "${libraries[@]}")"
    echo "mode: replace"
    echo "golden_x: free"
    echo "coarse_cells: true"
    echo "clock: $(quoted "${clocks[@]}")"
    # With several clocks the pulse guard must be off, so glitches and crossings go unchecked here.
    if [ "${#clocks[@]}" -gt 1 ]; then
        echo "control_rule: off"
    fi
    echo "constants: {scan_en: 0, scan_mode: 0}"
    echo "hints: ['in/stages']"
    echo "threads: $EQ_THREADS"
    echo "budget_wall_s: $EQ_WALL_S"
    echo "report_json: report.json"
    echo "log_file: eqcheck.log"
} > "$work/job.yaml"

# PROOF
# Only exit 0 is a proof. A real difference can also end as 2, no answer within the budget.
cd "$work"
start=$(date +%s)
status=0
timeout "$EQ_TIMEOUT" "$EQ_EXE" --config job.yaml > run.log 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))
verdict=$(grep -m1 -o 'Verdict: [A-Z_ -]*([a-z]* [0-9]*)' run.log || echo "no verdict")
echo "$level: eqcheck exit $status in $seconds s, $verdict" | tee result.txt
if [ "$status" -ne 0 ]; then
    grep -h "diagnosis:" run.log | head -10 || true
    exit 1
fi

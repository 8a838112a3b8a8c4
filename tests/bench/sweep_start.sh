#!/usr/bin/env bash
# Detector sums after a sweep start of its own, in the simulator
set -euo pipefail
cd "$(dirname "$0")/../.."

usage() {
    echo "usage: tests/bench/sweep_start.sh [--design FILE] [--source DIR] [--work DIR]" >&2
    exit 2
}

# Read the options
design=design.json
source=.
work=build/bench/sweep_start
while [ $# -gt 0 ]; do
    case $1 in
        --design) design=$2; shift 2 ;;
        --source) source=$2; shift 2 ;;
        --work) work=$2; shift 2 ;;
        *) usage ;;
    esac
done
sim_run=${SIM_RUN:-tools/sim_run.sh}
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
bench=$source/tests/bench/sweep_start_tb.sv

if [ ! -x "$sim_run" ]; then
    echo "sweep_start: no simulator wrapper at $sim_run" >&2
    exit 1
fi
[ -f "$design" ] || { echo "sweep_start: missing $design" >&2; exit 1; }
[ -f "$bench" ] || { echo "sweep_start: missing $bench" >&2; exit 1; }

# Collect the RTL and the first clock's period from the design description
mapfile -t rtl < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design")
period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$design")
for file in "${rtl[@]}"; do
    [ -f "$file" ] || { echo "sweep_start: missing $file" >&2; exit 1; }
done
models=(
    "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
    "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
    "$kit/sg13g2_io/verilog/sg13g2_io.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
)

# Run the bench
echo "sweep_start: RTL of $design, log in $work"
mkdir -p "$work"
log=$work/sweep_start.log
status=0
"$sim_run" "$work" sweep_start_tb "${models[@]}" "${rtl[@]}" "$bench" "+period_ns=$period" > "$log" 2>&1 || status=$?
grep -E "^sweep_start:|^ERROR" "$log" | sed 's/^/  /' || true

# Pass on exit 0, BENCH PASS as the last verdict and at least one spike cancelled
verdict=$(grep -E "^BENCH (PASS|FAIL)" "$log" | tail -1 || true)
summary=$(grep -E "^sweep_start: [0-9]+ of [0-9]+ entries out, [1-9][0-9]* spikes cancelled, 0 errors$" "$log" || true)
if [ $status -eq 0 ] && [ "$verdict" = "BENCH PASS" ] && [ -n "$summary" ] && ! grep -q "^ERROR" "$log"; then
    echo "sweep_start: PASS"
else
    echo "sweep_start: FAIL, exit $status, ${verdict:-no verdict}, see $log"
    exit 1
fi

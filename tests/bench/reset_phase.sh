#!/usr/bin/env bash
# Mask count and soft reset around a sweep start, in the simulator
set -euo pipefail
cd "$(dirname "$0")/../.."

usage() {
    echo "usage: tests/bench/reset_phase.sh [--design FILE] [--source DIR] [--work DIR]" >&2
    exit 2
}

# Read the options
design=design.json
source=.
work=build/bench/reset_phase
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
bench=$source/tests/bench/reset_phase_tb.sv

if [ ! -x "$sim_run" ]; then
    echo "reset_phase: no simulator wrapper at $sim_run" >&2
    exit 1
fi
[ -f "$design" ] || { echo "reset_phase: missing $design" >&2; exit 1; }
[ -f "$bench" ] || { echo "reset_phase: missing $bench" >&2; exit 1; }

# Collect the RTL and the first clock's period from the design description
mapfile -t rtl < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design")
period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$design")
for file in "${rtl[@]}"; do
    [ -f "$file" ] || { echo "reset_phase: missing $file" >&2; exit 1; }
done
models=(
    "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
    "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
    "$kit/sg13g2_io/verilog/sg13g2_io.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
)

# Take the window length from the default of SWEEPS in the top, and look for the mask counter
top=$(printf '%s\n' "${rtl[@]}" | grep '/puccoon_dic\.sv$' | head -1 || true)
[ -n "$top" ] || { echo "reset_phase: no puccoon_dic.sv in $design" >&2; exit 1; }
sweeps=$(sed -n 's/^ *parameter int SWEEPS *= *\([0-9][0-9]*\).*/\1/p' "$top" | head -1)
case $sweeps in
    6|7|8) ;;
    *) echo "reset_phase: no SWEEPS default of 6 to 8 in $top" >&2; exit 1 ;;
esac
masked=0
if grep -qw ev_masked "${rtl[@]}"; then
    masked=1
fi

# Run the bench
echo "reset_phase: RTL of $design, $sweeps sweeps, mask $masked, log in $work"
mkdir -p "$work"
log=$work/reset_phase.log
status=0
"$sim_run" "$work" reset_phase_tb "${models[@]}" "${rtl[@]}" "$bench" "+period_ns=$period" "+sweeps=$sweeps" \
    "+masked=$masked" > "$log" 2>&1 || status=$?
grep -E "^reset_phase:|^ERROR" "$log" | sed 's/^/  /' || true

# Pass on exit 0, BENCH PASS as the last verdict and all 25 phases checked
verdict=$(grep -E "^BENCH (PASS|FAIL)" "$log" | tail -1 || true)
summary=$(grep -E "^reset_phase: rst_n record and 25 phases checked, 0 errors$" "$log" || true)
phases=$(grep -cE "^reset_phase: phase -?[0-9]+ ns: " "$log" || true)
if [ $status -eq 0 ] && [ "$verdict" = "BENCH PASS" ] && [ -n "$summary" ] && [ "$phases" -eq 25 ] &&
    ! grep -q "^ERROR" "$log"; then
    echo "reset_phase: PASS"
else
    echo "reset_phase: FAIL, exit $status, ${verdict:-no verdict}, see $log"
    exit 1
fi

#!/usr/bin/env bash
# Sets around a short sweep, in the simulator
set -euo pipefail
cd "$(dirname "$0")/../.."

usage() {
    echo "usage: tests/bench/short_sweep.sh [--design FILE] [--source DIR] [--work DIR]" >&2
    exit 2
}

# Read the options
design=design.json
source=.
work=build/bench/short_sweep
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
bench=$source/tests/bench/short_sweep_tb.sv

if [ ! -x "$sim_run" ]; then
    echo "short_sweep: no simulator wrapper at $sim_run" >&2
    exit 1
fi
[ -f "$design" ] || { echo "short_sweep: missing $design" >&2; exit 1; }
[ -f "$bench" ] || { echo "short_sweep: missing $bench" >&2; exit 1; }

# Collect the RTL and the first clock's period from the design description
mapfile -t rtl < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design")
period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$design")
for file in "${rtl[@]}"; do
    [ -f "$file" ] || { echo "short_sweep: missing $file" >&2; exit 1; }
done
models=(
    "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
    "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
    "$kit/sg13g2_io/verilog/sg13g2_io.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
)

# Take the window length from the default of SWEEPS in the top
top=$(printf '%s\n' "${rtl[@]}" | grep '/puccoon_dic\.sv$' | head -1 || true)
[ -n "$top" ] || { echo "short_sweep: no puccoon_dic.sv in $design" >&2; exit 1; }
sweeps=$(sed -n 's/^ *parameter int SWEEPS *= *\([0-9][0-9]*\).*/\1/p' "$top" | head -1)
case $sweeps in
    6|7|8) ;;
    *) echo "short_sweep: no SWEEPS default of 6 to 8 in $top" >&2; exit 1 ;;
esac

# Run the bench
echo "short_sweep: RTL of $design, $sweeps sweeps, log in $work"
mkdir -p "$work"
log=$work/short_sweep.log
status=0
"$sim_run" "$work" short_sweep_tb "${models[@]}" "${rtl[@]}" "$bench" "+period_ns=$period" "+sweeps=$sweeps" > "$log" 2>&1 || status=$?
grep -E "^short_sweep:|^ERROR" "$log" | sed 's/^/  /' || true

# Pass on exit 0, BENCH PASS as the last verdict, all 12 phases run and every raised cell checked
verdict=$(grep -E "^BENCH (PASS|FAIL)" "$log" | tail -1 || true)
summary=$(grep -E "^short_sweep: ([0-9]+) of \1 entries out, 25 of 25 raised cells at their sweep's gain, 0 errors$" "$log" || true)
phases=$(grep -cE "^short_sweep: phase [0-9]+ ns, " "$log" || true)
if [ $status -eq 0 ] && [ "$verdict" = "BENCH PASS" ] && [ -n "$summary" ] && [ "$phases" -eq 12 ] &&
    ! grep -q "^ERROR" "$log"; then
    echo "short_sweep: PASS"
else
    echo "short_sweep: FAIL, exit $status, ${verdict:-no verdict}, see $log"
    exit 1
fi

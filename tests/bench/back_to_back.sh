#!/usr/bin/env bash
# Sets across back-to-back sweeps, in the simulator
set -euo pipefail
cd "$(dirname "$0")/../.."
source tests/bench/pin_bench.sh
pin_bench_setup back_to_back "$@"
pin_bench_sweeps

echo "back_to_back: RTL of $design, $sweeps sweeps, log in $work"
pin_bench_run "+sweeps=$sweeps"

# All 24 cases reported, every slot filled at full rate, every part of the set told apart
figures=0
cases=$(grep -cE "^back_to_back: case [0-9]+, " "$log" || true)
if grep -qE "^back_to_back: ([0-9]+) of \1 entries out, 48 of 48 tested cells at their sweep's set, 8 of 8 last cells back to back with the next start at full rate, (8|9|1[0-6]) of 16 at 50 Msps, 0 errors$" "$log" &&
    grep -qE "^back_to_back: full rate, ([0-9]+) of \1 entries read in the slot after the one before$" "$log" &&
    grep -qE "^back_to_back: last cells that tell the next set apart: gain [1-9][0-9]*, taper [1-9][0-9]*, newest-sample threshold [1-9][0-9]*, bin threshold [1-9][0-9]*$" "$log" &&
    [ "$cases" -eq 24 ]; then
    figures=1
fi
pin_bench_verdict $figures

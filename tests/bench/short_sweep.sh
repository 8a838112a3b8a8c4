#!/usr/bin/env bash
# Sets around a short sweep, in the simulator
set -euo pipefail
cd "$(dirname "$0")/../.."
source tests/bench/pin_bench.sh
pin_bench_setup short_sweep "$@"
pin_bench_sweeps

echo "short_sweep: RTL of $design, $sweeps sweeps, log in $work"
pin_bench_run "+sweeps=$sweeps"

# All 12 phases run and every raised cell checked
figures=0
phases=$(grep -cE "^short_sweep: phase [0-9]+ ns, " "$log" || true)
if grep -qE "^short_sweep: ([0-9]+) of \1 entries out, 25 of 25 raised cells at their sweep's gain, 0 errors$" "$log" &&
    [ "$phases" -eq 12 ]; then
    figures=1
fi
pin_bench_verdict $figures

#!/usr/bin/env bash
# Mask count and soft reset around a sweep start, in the simulator
set -euo pipefail
cd "$(dirname "$0")/../.."
source tests/bench/pin_bench.sh
pin_bench_setup reset_phase "$@"
pin_bench_sweeps

# Look for the mask counter
masked=0
if grep -qw ev_masked "${rtl[@]}"; then
    masked=1
fi

echo "reset_phase: RTL of $design, $sweeps sweeps, mask $masked, log in $work"
pin_bench_run "+sweeps=$sweeps" "+masked=$masked"

# The rst_n record and all 25 phases checked
figures=0
phases=$(grep -cE "^reset_phase: phase -?[0-9]+ ns: " "$log" || true)
if grep -qE "^reset_phase: rst_n record and 25 phases checked, 0 errors$" "$log" && [ "$phases" -eq 25 ]; then
    figures=1
fi
pin_bench_verdict $figures

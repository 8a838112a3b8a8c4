#!/usr/bin/env bash
# First register access after each reset, in the simulator
set -euo pipefail
cd "$(dirname "$0")/../.."
source tests/bench/pin_bench.sh
pin_bench_setup first_read "$@"
pin_bench_sweeps

echo "first_read: RTL of $design, $sweeps sweeps, log in $work"
pin_bench_run "+sweeps=$sweeps"

# Power-up, 8 rst_n pulses, 6 soft resets and 8 cut frames
figures=0
if grep -qE "^first_read: 23 first frames checked, 0 errors$" "$log"; then
    figures=1
fi
pin_bench_verdict $figures

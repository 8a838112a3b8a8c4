#!/usr/bin/env bash
# Detector sums after a sweep start of its own, in the simulator
set -euo pipefail
cd "$(dirname "$0")/../.."
source tests/bench/pin_bench.sh
pin_bench_setup sweep_start "$@"

echo "sweep_start: RTL of $design, log in $work"
pin_bench_run

# At least one spike cancelled
figures=0
if grep -qE "^sweep_start: [0-9]+ of [0-9]+ entries out, [1-9][0-9]* spikes cancelled, 0 errors$" "$log"; then
    figures=1
fi
pin_bench_verdict $figures

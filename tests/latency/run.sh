#!/usr/bin/env bash
# Core latency check
set -euo pipefail
cd "$(dirname "$0")/../.."

# Take the expected latency from the command line, to see the check fail
expected=${1:-24}
sim_run=${SIM_RUN:-tools/sim_run.sh}
work=${LATENCY_WORK_DIR:-build/latency}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref

if [ ! -x "$sim_run" ]; then
    echo "latency: no simulator wrapper at $sim_run" >&2
    exit 1
fi

# Collect the RTL from design.json and the kit models that the core instantiates
mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
models=(
    "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
    "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
)

# Run three seeds, each with its own clock phases and traffic
status=0
for seed in 1 2 3; do
    echo "latency: seed $seed, expecting $expected core cycles"
    log=$work/seed$seed.log
    mkdir -p "$work"
    if ! "$sim_run" "$work" latency_tb "${models[@]}" "${rtl[@]}" tests/latency/latency_tb.sv \
        "+latency=$expected" "+seed=$seed" > "$log" 2>&1; then
        status=1
    fi
    grep -E "^latency:|^ERROR|error" "$log" | sed "s/^/  /" || true
    if ! grep -q "^LATENCY PASS" "$log"; then
        echo "latency: seed $seed failed, see $log"
        status=1
    fi
done

# Report the verdict
if [ $status -eq 0 ]; then
    echo "latency: PASS"
else
    echo "latency: FAIL"
fi
exit $status

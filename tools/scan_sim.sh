#!/usr/bin/env bash
# Gate-level simulation with the kit's cell models

set -euo pipefail

if [ $# -lt 2 ]; then
    echo "usage: tools/scan_sim.sh TOP FILE... [+PLUSARG...]" >&2
    exit 2
fi
top=$1
shift

# Check the simulator and the kit's models
if ! command -v poppy >/dev/null 2>&1; then
    echo "sim: poppy is not installed" >&2
    exit 1
fi
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
models=(
    "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
    "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
    "$kit/sg13g2_io/verilog/sg13g2_io.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
)
for model in "${models[@]}"; do
    if [ ! -f "$model" ]; then
        echo "sim: missing model $model" >&2
        exit 1
    fi
done

# Run from X without the models' specify blocks
threads=${SIM_THREADS:-4}
echo "sim: poppy $(poppy --version 2>/dev/null | head -1), top $top, $threads threads"
exec timeout "${SIM_TIMEOUT:-1800}" poppy sim --top "$top" -nospecify --seed 1 \
    --threads "$threads" --build-threads "$threads" "${models[@]}" "$@"

#!/usr/bin/env bash
# Four-state check of the control outputs after reset

set -euo pipefail
cd "$(dirname "$0")/../.."

# Take the RTL by default, or a netlist given on the command line
netlist=${1:-}
sim_run=${SIM_RUN:-tools/sim_run.sh}
work=${XPROP_WORK_DIR:-build/xprop}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
log=$work/xprop.log

if [ ! -x "$sim_run" ]; then
    echo "xprop: no simulator wrapper at $sim_run" >&2
    exit 1
fi
models=(
    "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
    "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
    "$kit/sg13g2_io/verilog/sg13g2_io.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
)
if [ -n "$netlist" ]; then
    [ -f "$netlist" ] || { echo "xprop: missing $netlist" >&2; exit 1; }
    design=("$netlist" tests/netlist/bondpad_70x70.sv)
    echo "xprop: netlist $netlist"
else
    mapfile -t design < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
    echo "xprop: RTL of design.json, ${#design[@]} files"
fi

# Simulate from unknown state
mkdir -p "$work"
status=0
"$sim_run" "$work" xprop_tb "${models[@]}" "${design[@]}" tests/xprop/xprop_tb.sv > "$log" 2>&1 || status=1
grep -E "^xprop:" "$log" || true
if [ $status -ne 0 ] || ! grep -q "^XPROP PASS" "$log"; then
    echo "xprop: FAIL, see $log"
    exit 1
fi
echo "xprop: PASS"

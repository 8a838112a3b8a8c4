#!/usr/bin/env bash
# Scan shift check of the stitched netlist

set -euo pipefail
cd "$(dirname "$0")/../.."

netlist=${1:-build/scan/puccoon_dic.v}
map=${2:-build/scan/scan_chains.txt}
work_dir=${SCAN_WORK_DIR:-build/scan/sim}
simulator=${SCAN_SIM:-tools/scan_sim.sh}
log=$work_dir/shift.log

fail() {
    echo "scan: FAIL, $*" >&2
    exit 1
}

# Check the inputs
for file in "$netlist" "$map" tests/scan/scan_tb.sv tests/netlist/bondpad_70x70.sv "$simulator"; do
    [ -f "$file" ] || fail "missing $file"
done
chains=$(awk 'NR > 1 && NF == 9' "$map" | wc -l)
[ "$chains" -gt 0 ] || fail "no chains in $map"

# Count every flop of the netlist, so one left out of the map fails the run
flops=$(grep -cE '^ *sg13g2_s?df[a-z0-9_]* ' "$netlist" || true)
[ "$flops" -gt 0 ] || fail "no flops in $netlist"
echo "scan: $netlist holds $flops flops, $map lists $chains chains"

# Shift a pattern through every chain
mkdir -p "$work_dir"
echo "scan: simulating, log in $log"
set +e
"$simulator" scan_tb "$netlist" tests/netlist/bondpad_70x70.sv tests/scan/scan_tb.sv +map="$map" +flops="$flops" 2>&1 | tee "$log"
status=${PIPESTATUS[0]}
set -e

# Pass only on a clean exit with every chain seen
[ "$status" -eq 0 ] || fail "the simulation ended with code $status"
grep -q "^scan: all $chains chains pass" "$log" || fail "the simulation did not report all $chains chains passing"
echo "scan: PASS, $chains chains, $flops flops"

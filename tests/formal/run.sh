#!/usr/bin/env bash
# Proof that a clock gate mutant of the DFT filter bank is equivalent
set -euo pipefail
cd "$(dirname "$0")/../.."

# te2: the test enable of stage 3's gate inverted (the drawn mutant)
# early2: stage 3's gate opened one cycle early, a real change that must fail
mutant=te2
work=build/formal
while [ $# -gt 0 ]; do
    case $1 in
        --mutant) mutant=$2; shift 2 ;;
        --work) work=$2; shift 2 ;;
        *) echo "gate_proof: unknown option $1" >&2; exit 1 ;;
    esac
done

case $mutant in
    te2)    edit='s/\.test_enable(scan_en),/.test_enable(stage == 2 ? !scan_en : scan_en),/' ;;
    early2) edit='s/\.enable     (stage_enable\[stage\]),/.enable     (stage == 2 ? stage_enable[1] : stage_enable[stage]),/' ;;
    *) echo "gate_proof: unknown mutant $mutant" >&2; exit 1 ;;
esac

for tool in sby yosys yosys-abc yices-smt2; do
    command -v $tool > /dev/null || { echo "gate_proof: $tool is missing" >&2; exit 1; }
done

dir=$work/$mutant
rm -rf "$dir"
mkdir -p "$dir"
cp rtl/dft_bank.sv tests/formal/clock_gate_model.sv tests/formal/gate_te_miter.sv tests/formal/gate_te.sby "$dir"/
sed -e 's/^module dft_bank /module dft_bank_mutant /' -e "$edit" rtl/dft_bank.sv > "$dir/dft_bank_mutant.sv"

# The copy differs in its name and one line
changed=$(diff rtl/dft_bank.sv "$dir/dft_bank_mutant.sv" | grep -c '^>' || true)
if [ "$changed" != 2 ]; then
    echo "gate_proof: the mutant changed $changed lines, not 2" >&2
    exit 1
fi

echo "gate_proof: mutant $mutant, log in $dir/sby.log"
rc=0
(cd "$dir" && timeout 3600 sby -f gate_te.sby > sby.log 2>&1) || rc=$?

# Both tasks must end in PASS: the proof, and the entries that reach the outputs
verdict=PASS
for task in prove prove_scan cover; do
    status=$(cut -d' ' -f1 "$dir/gate_te_$task/status" 2>/dev/null || echo MISSING)
    echo "gate_proof: $task $status"
    [ "$status" = PASS ] || verdict=FAIL
done
[ $rc = 0 ] || verdict=FAIL
echo "gate_proof: $mutant $verdict"
[ $verdict = PASS ]

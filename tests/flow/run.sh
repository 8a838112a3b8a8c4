#!/usr/bin/env bash
# Pin comparison of the RTL with release 1.0
set -euo pipefail
cd "$(dirname "$0")/../.."

usage() {
    echo "usage: tests/flow/run.sh [CASE...]" >&2
    echo "  CASE is one of: ${all_cases[*]}; none runs them all" >&2
    exit 2
}

all_cases=(stop_50mhz stop_twice_core soft_reset output_reset overfill)
release=${RELEASE_COMMIT:-aea31c8}
seed=${SEED:-1}
sim_run=${SIM_RUN:-tools/sim_run.sh}
work=${FLOW_WORK_DIR:-build/flow_sim}
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref

case ${1:-} in -h|--help) usage ;; esac
if [ $# -gt 0 ]; then cases=("$@"); else cases=("${all_cases[@]}"); fi
for name in "${cases[@]}"; do
    [[ " ${all_cases[*]} " == *" $name "* ]] || { echo "flow: unknown case $name" >&2; usage; }
done

if [ ! -x "$sim_run" ]; then
    echo "flow: no simulator wrapper at $sim_run" >&2
    exit 1
fi

# Unpack release 1.0's RTL and prefix its module names, so that both chips load in one simulation
reference=$work/reference
rm -rf "$reference"
mkdir -p "$reference"
if ! git archive "$release" rtl | tar -x -C "$reference"; then
    echo "flow: cannot unpack the RTL of $release" >&2
    exit 1
fi
shopt -s nullglob
reference_files=("$reference"/rtl/*.sv)
shopt -u nullglob
if [ ${#reference_files[@]} -eq 0 ]; then
    echo "flow: no RTL in $release" >&2
    exit 1
fi
mapfile -t modules < <(sed -n 's/^module \([A-Za-z_][A-Za-z0-9_]*\).*/\1/p' "${reference_files[@]}")
for module in "${modules[@]}"; do
    sed -i -E "s/^([[:space:]]*)(module[[:space:]]+)?${module}\b/\1\2release_${module}/" "${reference_files[@]}"
done
renamed=$(cat "${reference_files[@]}" | grep -c '^module release_' || true)
if [ ${#modules[@]} -eq 0 ] || [ "$renamed" -ne ${#modules[@]} ]; then
    echo "flow: renamed $renamed of ${#modules[@]} modules of $release" >&2
    exit 1
fi

# Fail on any name left unprefixed outside comments, which would load the new module in its place
pattern=$(IFS='|'; echo "${modules[*]}")
left=$(sed 's://.*$::' "${reference_files[@]}" | grep -cwE "$pattern" || true)
if [ "$left" -ne 0 ]; then
    echo "flow: $left lines of $release still name a module without the prefix" >&2
    exit 1
fi
if ! grep -q '^module release_puccoon_dic\b' "${reference_files[@]}"; then
    echo "flow: no chip top in the RTL of $release" >&2
    exit 1
fi
echo "flow: release 1.0 ($release), ${#reference_files[@]} files and ${#modules[@]} modules, in $reference"

# Give a copy of the reference the new input FIFO depth for the overfill case, because beyond
# the specification that depth alone decides which samples the input drops
depth=$(sed -n 's/^ *\.DEPTH(\([0-9]*\)),.*/\1/p' rtl/smp_rx.sv | head -1)
matched=$work/reference_matched
rm -rf "$matched"
cp -r "$reference" "$matched"
sed -i -E "s/(\.DEPTH\()16(\),)/\1${depth:-none}\2/" "$matched/rtl/smp_rx.sv"
if [ -z "$depth" ] || ! grep -q "\.DEPTH(${depth})," "$matched/rtl/smp_rx.sv"; then
    echo "flow: cannot give the reference the input FIFO depth of rtl/smp_rx.sv" >&2
    exit 1
fi
matched_files=("$matched"/rtl/*.sv)
echo "flow: overfill compares with release 1.0 given an input FIFO of $depth entries, in $matched"

# Collect the RTL and the kit models
mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
models=(
    "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
    "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
    "$kit/sg13g2_io/verilog/sg13g2_io.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
)
for file in "${models[@]}" "${rtl[@]}"; do
    [ -f "$file" ] || { echo "flow: missing $file" >&2; exit 1; }
done

# Run both chips at the window that the chip is built with. Release 1.0 defaults to 8 sweeps, so it is
# given the same SWEEPS. Apart from that, only two register changes since then reach the pins: the
# reset GAIN, which now gives unity at the window and which the bench writes alike into both chips
# before any traffic, and WINDOW at 0x06, which the bench never reads.
top=$(printf '%s\n' "${rtl[@]}" | grep '/puccoon_dic\.sv$' | head -1 || true)
[ -n "$top" ] || { echo "flow: no puccoon_dic.sv in design.json" >&2; exit 1; }
sweeps=$(sed -n 's/^ *parameter int SWEEPS *= *\([0-9][0-9]*\).*/\1/p' "$top" | head -1)
case $sweeps in
    6|7|8) ;;
    *) echo "flow: no SWEEPS default of 6 to 8 in $top" >&2; exit 1 ;;
esac
echo "flow: both chips at SWEEPS=$sweeps"

# Run each case and pass it only with no pin difference, at least one sample compared, no cell
# left in flight once the chip has drained, and reads held by the read rule only beyond the
# specification
failed=()
for name in "${cases[@]}"; do
    log=$work/$name.log
    echo "flow: case $name, seed $seed"
    status=0
    case_reference=("${reference_files[@]}")
    [ "$name" = overfill ] && case_reference=("${matched_files[@]}")
    "$sim_run" "$work" flow_tb "${models[@]}" "${rtl[@]}" "${case_reference[@]}" tests/flow/flow_tb.sv \
        "SWEEPS=$sweeps" "+case=$name" "+seed=$seed" > "$log" 2>&1 || status=$?
    grep -E "^flow:|^DIFF" "$log" | sed 's/^/  /' || true
    verdict=$(grep -E "^FLOW (PASS|FAIL)" "$log" | tail -1 || true)
    samples=$(sed -n 's/^flow: .* \([0-9][0-9]*\) samples compared$/\1/p' "$log" | tail -1)
    if [ $status -eq 0 ] && [ "$verdict" = "FLOW PASS" ] && grep -q "^flow: 0 pin differences$" "$log" \
        && grep -q "^flow: 0 cells in flight after draining$" "$log" \
        && [ "${samples:-0}" -gt 0 ] && ! grep -qE "^ERROR|^DIFF" "$log"; then
        echo "flow: $name pass"
    else
        echo "flow: $name FAIL: exit $status, ${verdict:-no verdict}, ${samples:-no} samples compared, see $log"
        grep -iE "error" "$log" | head -5 | sed 's/^/  /' || true
        failed+=("$name")
    fi
done

# Report the verdict
if [ ${#failed[@]} -eq 0 ]; then
    echo "flow: PASS, ${#cases[@]} cases"
else
    echo "flow: FAIL: ${failed[*]}"
    exit 1
fi

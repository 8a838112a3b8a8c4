#!/usr/bin/env bash
# Testbench runs with the static crossing and hold checks
set -euo pipefail
cd "$(dirname "$0")/../.."

usage() {
    echo "usage: tests/bench/run.sh [--design FILE] [--source DIR] [--sweeps N] [--work DIR] [--file-driven] [RUN...]" >&2
    echo "  RUN is one entry of plusargs, such as '+test=rst_traffic +seed=2'; none runs every entry of FILE" >&2
    echo "  --file-driven keeps the runs that read a case file" >&2
    exit 2
}

# Read the options
design=design.json
source=.
sweeps=6
work=
file_driven=0
while [ $# -gt 0 ]; do
    case $1 in
        --design) design=$2; shift 2 ;;
        --source) source=$2; shift 2 ;;
        --sweeps) sweeps=$2; shift 2 ;;
        --work) work=$2; shift 2 ;;
        --file-driven) file_driven=1; shift ;;
        -h|--help) usage ;;
        -*) usage ;;
        *) break ;;
    esac
done
work=${work:-build/bench/sweeps$sweeps}
sim_run=${SIM_RUN:-tools/sim_run.sh}
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref

if [ ! -x "$sim_run" ]; then
    echo "bench: no simulator wrapper at $sim_run" >&2
    exit 1
fi
[ -f "$design" ] || { echo "bench: missing $design" >&2; exit 1; }
case $sweeps in
    6|7|8) ;;
    *) echo "bench: SWEEPS must be 6, 7 or 8, not $sweeps" >&2; exit 1 ;;
esac

# Collect the RTL, the bench, the runs and the first clock's period from the design description
mapfile -t rtl < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design")
mapfile -t bench < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["files"]))' "$design")
period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$design")
if [ $# -gt 0 ]; then
    runs=("$@")
else
    mapfile -t runs < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' "$design")
fi

# Keep the runs whose test has a case file at the chip's 6 sweeps. The bench fails a run whose case
# for this SWEEPS is missing, so none is skipped for want of a file.
if [ $file_driven -eq 1 ]; then
    kept=()
    for run in "${runs[@]}"; do
        test=$(echo "$run" | sed -n 's/.*+test=\([^ ]*\).*/\1/p')
        cases=$(echo "$run" | sed -n 's/.*+cases=\([^ ]*\).*/\1/p')
        cases=${cases:-$source/tests/cases/}
        if [ -f "${cases%/}/$test.stim.hex" ]; then
            kept+=("$run")
        fi
    done
    runs=("${kept[@]}")
fi
[ ${#runs[@]} -gt 0 ] || { echo "bench: no run to do" >&2; exit 1; }

checks=("$source/tests/bench/sweeps_top.sv" "$source/tests/bench/static_crossing_check.sv"
        "$source/tests/bench/operand_hold_check.sv" "$source/tests/bench/bins_hold_check.sv")
for file in "${rtl[@]}" "${bench[@]}" "${checks[@]}"; do
    [ -f "$file" ] || { echo "bench: missing $file" >&2; exit 1; }
done
models=(
    "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
    "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
    "$kit/sg13g2_io/verilog/sg13g2_io.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
)

# Pass a run on exit 0, BENCH PASS as its last verdict, at least one frame held, every operand
# hold kept over at least one entry, at the FFT too when there is one, and no bins hold error
echo "bench: SWEEPS=$sweeps, ${#runs[@]} runs of $design, logs in $work"
mkdir -p "$work"
failed=()
for run in "${runs[@]}"; do
    name=$(echo "$run" | sed 's/+cases=[^ ]*//; s/^ *+//; s/ *$//; s/ +/,/g')
    log=$work/${name//\//_}.log
    start=$(date +%s%N)
    status=0
    "$sim_run" "$work" puccoon_dic_tb,bench_sweeps,static_crossing_check,operand_hold_check,bins_hold_check \
        "SWEEPS=$sweeps" "${models[@]}" "${rtl[@]}" \
        "${bench[@]}" "${checks[@]}" $run "+period_ns=$period" > "$log" 2>&1 || status=$?
    tenths=$(( ($(date +%s%N) - start) / 100000000 ))
    seconds=$(( tenths / 10 )).$(( tenths % 10 ))
    verdict=$(grep -E "^BENCH (PASS|FAIL)" "$log" | tail -1 || true)
    held=$(grep -E "^static crossing: [0-9]+ frames held" "$log" | tail -1 || true)
    if [ "$sweeps" -eq 8 ]; then
        pattern="^operand hold: [1-9][0-9]* entries held at the taper, [0-9]+ without a sample, [1-9][0-9]* at the FFT, 0 changes$"
    else
        pattern="^operand hold: [1-9][0-9]* entries held at the taper, [0-9]+ without a sample, 0 changes$"
    fi
    operands=$(grep -E "^operand hold: [0-9]+ entries" "$log" | tail -1 || true)
    hold=$(grep -E "^bins hold: [0-9]+ raw entries" "$log" | tail -1 || true)
    if [ $status -eq 0 ] && [ "$verdict" = "BENCH PASS" ] && ! grep -q "^BENCH FAIL" "$log" \
        && [ -n "$held" ] && ! echo "$held" | grep -q "^static crossing: 0 frames" \
        && echo "$operands" | grep -qE "$pattern" && [ -n "$hold" ] && ! grep -q "^ERROR" "$log"; then
        printf 'bench: %-32s pass  %5s s  %s\n' "$name" "$seconds" "${held#static crossing: }"
        printf '  %s\n' "$operands"
        printf '  %s\n' "${hold%, SWEEPS=*}"
    else
        printf 'bench: %-32s FAIL  %5s s  exit %d, %s, see %s\n' "$name" "$seconds" "$status" \
            "${verdict:-no verdict}" "$log"
        grep -E "^ERROR|static crossing:|operand hold:|bins hold:|[Ee]rror" "$log" | head -5 | sed 's/^/  /' || true
        failed+=("$name")
    fi
done

# Report the verdict
if [ ${#failed[@]} -eq 0 ]; then
    echo "bench: PASS, ${#runs[@]} runs at SWEEPS=$sweeps"
else
    echo "bench: FAIL at SWEEPS=$sweeps: ${failed[*]}"
    exit 1
fi

# Common steps of the pin-level bench runners

# Read the options and collect the RTL, the first clock's period and the cell models
pin_bench_setup() {
    name=$1
    shift
    design=design.json
    source=.
    work=build/bench/$name
    while [ $# -gt 0 ]; do
        case $1 in
            --design) design=$2; shift 2 ;;
            --source) source=$2; shift 2 ;;
            --work) work=$2; shift 2 ;;
            *)
                echo "usage: tests/bench/$name.sh [--design FILE] [--source DIR] [--work DIR]" >&2
                exit 2
                ;;
        esac
    done
    sim_run=${SIM_RUN:-tools/sim_run.sh}
    kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
    bench=$source/tests/bench/${name}_tb.sv

    if [ ! -x "$sim_run" ]; then
        echo "$name: no simulator wrapper at $sim_run" >&2
        exit 1
    fi
    [ -f "$design" ] || { echo "$name: missing $design" >&2; exit 1; }
    [ -f "$bench" ] || { echo "$name: missing $bench" >&2; exit 1; }

    mapfile -t rtl < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design")
    period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$design")
    for file in "${rtl[@]}"; do
        [ -f "$file" ] || { echo "$name: missing $file" >&2; exit 1; }
    done
    models=(
        "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
        "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
        "$kit/sg13g2_io/verilog/sg13g2_io.v"
        "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
        "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
    )
}

# Take the window length from the default of SWEEPS in the top
pin_bench_sweeps() {
    local top
    top=$(printf '%s\n' "${rtl[@]}" | grep '/puccoon_dic\.sv$' | head -1 || true)
    [ -n "$top" ] || { echo "$name: no puccoon_dic.sv in $design" >&2; exit 1; }
    sweeps=$(sed -n 's/^ *parameter int SWEEPS *= *\([0-9][0-9]*\).*/\1/p' "$top" | head -1)
    case $sweeps in
        6|7|8) ;;
        *) echo "$name: no SWEEPS default of 6 to 8 in $top" >&2; exit 1 ;;
    esac
}

# Run the bench with the given plusargs and show its own lines
pin_bench_run() {
    mkdir -p "$work"
    log=$work/$name.log
    status=0
    "$sim_run" "$work" "${name}_tb" "${models[@]}" "${rtl[@]}" "$bench" "+period_ns=$period" "$@" > "$log" 2>&1 ||
        status=$?
    grep -E "^$name:|^ERROR" "$log" | sed 's/^/  /' || true
}

# Pass on exit 0, BENCH PASS as the last verdict, no error line and the bench's own figures ($1 = 1)
pin_bench_verdict() {
    local verdict
    verdict=$(grep -E "^BENCH (PASS|FAIL)" "$log" | tail -1 || true)
    if [ $status -eq 0 ] && [ "$verdict" = "BENCH PASS" ] && [ "$1" = 1 ] && ! grep -q "^ERROR" "$log"; then
        echo "$name: PASS"
    else
        echo "$name: FAIL, exit $status, ${verdict:-no verdict}, see $log"
        exit 1
    fi
}

#!/bin/sh
# Builds and runs every unit testbench in Verilator, one line each
set -u
cd "$(dirname "$0")/../.."

build=build/unit
mkdir -p "$build"

# the cluster bench replaces neuron_core with its stand-in
files_for() {
    case "$1" in
        top_tb) echo rtl/common/*.v rtl/top/*.v tb/models/ICGx1_ASAP7_75t_R.v tb/models/AO21x1_ASAP7_75t_R.v tb/unit/top_bench_pkg.sv tb/unit/top_core_standin.sv tb/unit/top_tb.sv ;;
        *) echo rtl/common/*.v rtl/core/*.v tb/models/*.v "tb/unit/$1.sv" ;;
    esac
}

# the closing line that each bench prints when it passes
pass_line() {
    case "$1" in
        front_core_smoke_tb) echo "$1: PASS" ;;
        front_datapath_tb) echo "$1: 0 errors" ;;
        front_ring_tb) echo "$1: [0-9]* checks, 0 errors" ;;
        *) echo "PASS $1" ;;
    esac
}

passed=0
failed=0
for bench in back_scatter_tb back_sweep_tb front_core_smoke_tb front_datapath_tb front_ring_tb top_tb; do
    log="$build/$bench.log"
    start=$(date +%s)
    # shellcheck disable=SC2046
    if ! verilator --binary --timing -j 1 -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
            --top-module "$bench" -Mdir "$build/$bench" $(files_for "$bench") > "$build/$bench.build.log" 2>&1; then
        echo "$bench: FAIL (build, see $build/$bench.build.log)"
        failed=$((failed + 1))
        continue
    fi
    timeout 600 "$build/$bench/V$bench" > "$log" 2>&1
    status=$?
    seconds=$(($(date +%s) - start))
    last=$(grep -v -e '^- ' -e '^[[:space:]]*$' "$log" | tail -n 1)
    if [ "$status" -eq 0 ] && echo "$last" | grep -qx "$(pass_line "$bench")" && ! grep -q '%Error' "$log"; then
        echo "$bench: PASS, $seconds s"
        passed=$((passed + 1))
    else
        echo "$bench: FAIL, exit $status, last line '$last', see $log"
        failed=$((failed + 1))
    fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

#!/bin/sh
# Runs the cluster testbench: every run in Verilator, or with "four-state" or "random-start"
# in the four-state simulator, from unknown or from random register values. Run names after the
# mode select runs; TOP_BENCH_RTL and TOP_BENCH_BUILD may set another RTL and build folder.
set -u
cd "$(dirname "$0")/.."

build=${TOP_BENCH_BUILD:-build/tb_top}
rtl=${TOP_BENCH_RTL:-rtl}
mode=${1:-two-state}
[ $# -gt 0 ] && shift
selected=" $* "
mkdir -p "$build"

# case files
python3 model/make_top_cases.py > "$build/cases.log" || exit 1

ls "$rtl"/common/*.v "$rtl"/core/*.v "$rtl"/top/*.v tb/models/*.v tb/kasai_nc_tb.sv tb/macro_clock_check.sv tb/reset_bypass_check.sv > "$build/files.f"

if [ "$mode" = two-state ]; then
    verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
        --top-module kasai_nc_tb -Mdir "$build/obj" -f "$build/files.f" > "$build/build.log" 2>&1 || {
        tail -20 "$build/build.log"
        exit 1
    }
fi

# runs: plusargs, as the sign-off bench gets them
failed=0
ran=0
total_start=$(date +%s.%N)
while read -r name plusargs; do
    [ -z "$name" ] && continue
    [ "$selected" != "  " ] && [ "${selected#* $name }" = "$selected" ] && continue
    ran=$((ran + 1))
    start=$(date +%s.%N)
    if [ "$mode" = two-state ]; then
        "$build/obj/Vkasai_nc_tb" $plusargs +period_ns=0.68 > "$build/$name.log" 2>&1
    else
        seed=$(printf '%s' "$name" | cksum | cut -d' ' -f1)
        origin=x
        [ "$mode" = random-start ] && origin=random
        tools/four_state_top_bench.sh "$origin" "$build/files.f" "$((seed % 1000 + 1))" $plusargs +period_ns=0.68 \
            > "$build/${mode}_$name.log" 2>&1
        name=${mode}_$name
    fi
    end=$(date +%s.%N)
    result=$(grep -E '^BENCH (PASS|FAIL)' "$build/$name.log" | tail -1)
    # the verdict is the bench's last line, ahead of the simulator's own closing report
    last=$(grep -v -e '^- ' -e '^\s*$' "$build/$name.log" | tail -1)
    [ "$last" = "BENCH PASS" ] || { failed=1; result="${result:-no result}"; }
    printf '%-24s %-10s %6.2f s  %s\n' "$name" "$result" "$(echo "$end - $start" | bc)" "$(grep FIGURE "$build/$name.log" | tr '\n' ' ')"
done <<'RUNS'
workload +test=workload +ring_ns=2.5
slots +test=slots +ring_ns=5
drain +test=drain +ring_ns=2.5
egress +test=egress +ring_ns=2.5
ring +test=ring +ring_ns=2.5
ring_miss +test=ring_miss +ring_ns=2.1
reset_core +test=reset_core +ring_ns=10
reset_ring +test=reset_ring +ring_ns=5
reset_min +test=reset_min +ring_ns=10
random +test=random_1 +ring_ns=2.5
RUNS
[ $ran -gt 0 ] || { echo "no run named$selected"; failed=1; }
printf 'all runs: %.2f s\n' "$(echo "$(date +%s.%N) - $total_start" | bc)"
exit $failed

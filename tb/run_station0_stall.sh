#!/bin/sh
# Stall bench of station 0 in Verilator, one run a seed (STATION0_STALL_RTL, _BUILD and _SEEDS may override)
set -u
cd "$(dirname "$0")/.."

build=${STATION0_STALL_BUILD:-build/station0_stall/good}
rtl=${STATION0_STALL_RTL:-rtl}
seeds=${STATION0_STALL_SEEDS:-1 2 3}
mkdir -p "$build"

# station 0 as the cluster instantiates it, with the kit's clock gate model
printf '%s\n' "$rtl/common/clock_gate.v" "$rtl/top/skid_buffer.v" "$rtl/top/ingress_fork.v" \
    "$rtl/top/egress_merge.v" "$rtl/top/station.v" tb/models/ICGx1_ASAP7_75t_R.v \
    tb/station0_stall_tb.sv > "$build/files.f"

start=$(date +%s.%N)
verilator --binary --timing --timescale 1ps/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
    --top-module station0_stall_tb -Mdir "$build/obj" -f "$build/files.f" > "$build/build.log" 2>&1 || {
    tail -20 "$build/build.log"
    echo "station0_stall: FAIL (build, see $build/build.log)"
    exit 1
}
printf 'build %26s %6.2f s\n' '' "$(echo "$(date +%s.%N) - $start" | bc)"

failed=0
for seed in $seeds; do
    log="$build/seed$seed.log"
    run_start=$(date +%s.%N)
    timeout 120 "$build/obj/Vstation0_stall_tb" +seed="$seed" > "$log" 2>&1
    status=$?
    seconds=$(echo "$(date +%s.%N) - $run_start" | bc)
    last=$(grep -v -e '^- ' -e '^[[:space:]]*$' "$log" | tail -n 1)
    if [ "$status" -eq 0 ] && [ "$last" = "station0_stall_tb: PASS" ] && ! grep -q '%Error' "$log"; then
        result=PASS
    else
        result=FAIL
        failed=1
    fi
    printf 'seed %-6s %-4s exit %-3s %6.2f s  %s\n' "$seed" "$result" "$status" "$seconds" "$log"
    grep -e '^MEASURE review_p2:' -e '^ERROR' "$log" | head -5
done
printf 'all: %.2f s\n' "$(echo "$(date +%s.%N) - $start" | bc)"
[ "$failed" -eq 0 ] && echo "station0_stall: PASS" || echo "station0_stall: FAIL"
exit $failed

#!/bin/sh
# Neuron core testbench: every run in Verilator, then the four-state and random-start runs in Poppy.
# Run from the project root: tools/run_core_bench.sh [verilator|poppy|four-state|all] [RUN_NUMBER...]
# CORE_BENCH_FILES, CORE_BENCH_BUILD and CORE_BENCH_THREADS may set another file list, build folder and thread count.
set -u

build=${CORE_BENCH_BUILD:-build/tb_core}
files=${CORE_BENCH_FILES:-tb/neuron_core_tb.f}
period=0.68
threads=${CORE_BENCH_THREADS:-4}
mode=${1:-all}
[ $# -gt 0 ] && shift
mkdir -p $build/logs

# runs, one set of plusargs a line
cat > $build/runs.txt <<'RUNS'
+test=rows
+test=ring
+test=stall
+test=workload
+test=random +seed=1
+test=random +seed=2
+test=core_reset
+test=ring_reset
+test=reset_min +verilator+rand+reset+2 +verilator+seed+7
+test=ring_reset_open
RUNS

status=0

judge() {
    # the simulators' own closing lines start with a dash
    if [ "$(grep -v '^- ' "$1" 2>/dev/null | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|%Error" "$1"; then
        echo "pass  $2"
    else
        echo "FAIL  $2   ($1)"
        grep -m 3 '^MISS' "$1"
        status=1
    fi
}

if [ "$mode" = verilator ] || [ "$mode" = all ]; then
    verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY --top-module neuron_core_tb \
        -f $files -Mdir $build/obj -j $threads -o neuron_core_tb > $build/logs/build.log 2>&1
    if [ ! -x $build/obj/neuron_core_tb ] || grep -q "%Error" $build/logs/build.log; then
        echo "FAIL  build   ($build/logs/build.log)"
        exit 1
    fi
    number=0
    while read -r args; do
        number=$((number + 1))
        if [ $# -gt 0 ] && ! echo " $* " | grep -q " $number "; then
            continue
        fi
        log=$build/logs/run$number.log
        (
            start=$(date +%s.%N)
            # shellcheck disable=SC2086
            timeout 300 $build/obj/neuron_core_tb $args +period_ns=$period > $log 2>&1
            end=$(date +%s.%N)
            echo "seconds $(echo "$end - $start" | bc)" > $log.time
        ) &
        if [ $((number % threads)) -eq 0 ]; then
            wait
        fi
    done < $build/runs.txt
    wait
    number=0
    while read -r args; do
        number=$((number + 1))
        [ -f $build/logs/run$number.log ] || continue
        if [ $# -gt 0 ] && ! echo " $* " | grep -q " $number "; then
            continue
        fi
        judge $build/logs/run$number.log "$number $args $(cat $build/logs/run$number.log.time)"
        grep "^FIGURE" $build/logs/run$number.log
    done < $build/runs.txt
fi

if [ "$mode" = poppy ] || [ "$mode" = four-state ] || [ "$mode" = all ]; then
    # four states from time 0: no control output may stay unknown after the reset
    poppy sim -f $files --top neuron_core_tb --seed 3 --threads $threads --cache $build/poppy \
        +test=reset_min +period_ns=$period > $build/logs/poppy_four_state.log 2>&1
    judge $build/logs/poppy_four_state.log "poppy four-state reset_min"
fi

if [ "$mode" = poppy ] || [ "$mode" = all ]; then
    poppy sim -f $files --top neuron_core_tb --seed 4 --threads $threads --cache $build/poppy \
        +test=rows +period_ns=$period > $build/logs/poppy_rows.log 2>&1
    judge $build/logs/poppy_rows.log "poppy four-state rows"
    poppy sim -f $files --top neuron_core_tb --seed 5 --threads $threads --cache $build/poppy \
        --two-state=random:5 --two-state-module neuron_core \
        +test=reset_min +period_ns=$period > $build/logs/poppy_random_start.log 2>&1
    judge $build/logs/poppy_random_start.log "poppy random start reset_min"
fi

exit $status

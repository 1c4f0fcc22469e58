#!/bin/sh
# One run of the cluster testbench in Poppy: four-state from unknown registers, or with
# "random" from a random two-state start of the cluster
# Arguments: start (x or random), file list, seed, then the run's plusargs
start=$1
files=$2
seed=$3
shift 3
if [ "$start" = random ]; then
    exec poppy sim -f "$files" --top kasai_nc_tb --seed "$seed" --threads "${TOP_BENCH_THREADS:-4}" \
        --two-state=random:"$seed" --two-state-module kasai_nc "$@"
fi
exec poppy sim -f "$files" --top kasai_nc_tb --seed "$seed" --threads "${TOP_BENCH_THREADS:-4}" "$@"

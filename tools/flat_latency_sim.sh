#!/bin/sh
# The latency run of the cluster testbench in Poppy: four-state from unknown registers, zero delay
# Arguments: file list, cache folder, seed, threads, then the run's plusargs
#
# Verilator is not used for the gate-level cluster: with the kit's flop tables a flop on a
# deeper clock branch took its neighbour's new value in the same edge, and the eight routed
# cores took 44 minutes to build. Poppy samples every flop before any moves and builds in seconds.
files=$1
cache=$2
seed=$3
threads=$4
shift 4
exec poppy sim -f "$files" --top kasai_nc_latency_tb --timescale 1ns/1ps -nospecify \
    --threads "$threads" --build-threads "$threads" --cache "$cache" --seed "$seed" "$@"

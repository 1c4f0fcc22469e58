#!/bin/bash
# Latency counts of the cluster testbench on the routed top with its eight routed cores
set -u
cd "$(dirname "$0")/.."

ingress_bound=6
egress_bound=6
seed=1
jobs=8
level=flat
top_netlist=build/flow_top/results/asap7/kasai_nc/base/6_final.v
core_netlist=build/flow/neuron_core/results/asap7/neuron_core/base/6_final.v
while [ $# -gt 0 ]; do
    case "$1" in
        --ingress-bound) ingress_bound=$2; shift 2 ;;
        --egress-bound) egress_bound=$2; shift 2 ;;
        --seed) seed=$2; shift 2 ;;
        --jobs) jobs=$2; shift 2 ;;
        --top) top_netlist=$2; shift 2 ;;
        --core) core_netlist=$2; shift 2 ;;
        --rtl) level=rtl; shift ;;
        *) echo "unknown argument $1"; exit 2 ;;
    esac
done

build=build/flat_latency/$level
log=$build/workload.log
mkdir -p "$build"

fail() {
    echo "flat latency: $1"
    echo "FLAT LATENCY FAIL"
    exit 1
}

python3 model/make_top_cases.py > "$build/cases.log" || fail "case files not written"

# Cell models
# The kit gives RVT models only; the LVT and SLVT copies differ in the cell names alone.
# The project's own clock gate and AND-OR cell replace the kit's of the same names.
cells=$build/cells
stdcell=${FLOW_HOME:?}/platforms/asap7/verilog/stdcell
own_cells=$(sed -n 's/^module \([A-Za-z0-9_]*_ASAP7_75t_R\).*/\1/p' tb/models/*.v | paste -sd'|')
mkdir -p "$cells"
: > "$build/files.f"
if [ "$level" = flat ]; then
    for file in asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v \
                asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v; do
        [ -f "$stdcell/$file" ] || fail "no cell models $stdcell/$file"
        for tag in R L SL; do
            sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$tag/g" "$stdcell/$file" |
                awk -v own="^(${own_cells})\$" '
                    /^module / { name = $2; sub(/[ (].*/, "", name); skip = (name ~ own) }
                    !skip { print }
                    /^endmodule/ { skip = 0 }' > "$cells/${tag}_$file"
            echo "$cells/${tag}_$file" >> "$build/files.f"
        done
    done
    for netlist in "$top_netlist" "$core_netlist"; do
        [ -s "$netlist" ] || fail "no netlist $netlist"
        echo "$netlist" >> "$build/files.f"
    done
    grep -q '^module kasai_nc\b' "$top_netlist" || fail "$top_netlist has no module kasai_nc"
    grep -q '^module neuron_core\b' "$core_netlist" || fail "$core_netlist has no module neuron_core"
    instances=$(grep -c '^ *neuron_core u_core[0-7] ' "$top_netlist")
    [ "$instances" = 8 ] || fail "$top_netlist instantiates neuron_core $instances times, not 8"
else
    ls rtl/common/*.v rtl/core/*.v rtl/top/*.v >> "$build/files.f"
fi
ls tb/models/*.v tb/kasai_nc_tb.sv tb/kasai_nc_latency_tb.sv >> "$build/files.f"

# Workload run, which holds the latency case
# The simulator runs four-state from unknown register values, with zero delay.
start=$(date +%s)
tools/flat_latency_sim.sh "$build/files.f" "$build/cache" "$seed" "$jobs" \
    +test=workload +ring_ns=2.5 +period_ns=0.68 > "$log" 2>&1
status=$?
echo "simulated in $(($(date +%s) - start)) s, exit $status"
[ $status = 0 ] || fail "simulation exited with $status, see $log"

# Verdicts
grep -E '^(round trip|pins |FIGURE|summary)' "$log"
grep -q '^BENCH PASS$' "$log" || fail "no BENCH PASS in $log"
grep -q '^PINS PASS$' "$log" || fail "no PINS PASS in $log"
if grep -E -q 'BENCH FAIL|PINS FAIL|MISS|%Error|Assertion failed' "$log"; then
    fail "failure lines in $log"
fi

figure() {
    local value
    value=$(sed -n "s/^FIGURE $1 \([0-9][0-9]*\)\$/\1/p" "$log")
    [ "$(printf '%s\n' "$value" | grep -c .)" = 1 ] || return 1
    printf '%s\n' "$value"
}

bench_ingress=$(figure ingress_latency_cycles) || fail "FIGURE ingress_latency_cycles missing or repeated"
bench_egress=$(figure egress_latency_cycles) || fail "FIGURE egress_latency_cycles missing or repeated"
pin_ingress=$(figure pin_ingress_latency_cycles) || fail "FIGURE pin_ingress_latency_cycles missing or repeated"
pin_egress=$(figure pin_egress_latency_cycles) || fail "FIGURE pin_egress_latency_cycles missing or repeated"

failed=0
check() {
    if [ "$2" -le "$3" ]; then
        echo "$1: $2 cycles, bound $3: met"
    else
        echo "$1: $2 cycles, bound $3: exceeded"
        failed=1
    fi
}
check "ingress at the core pins" "$pin_ingress" "$ingress_bound"
check "egress at the core pins" "$pin_egress" "$egress_bound"
check "ingress from round trips" "$bench_ingress" "$ingress_bound"
check "egress from round trips" "$bench_egress" "$egress_bound"

# The bench's figures rest on the path of pair 0, so they must agree with the counts at the pins.
if [ "$bench_ingress" != "$pin_ingress" ] || [ "$bench_egress" != "$pin_egress" ]; then
    echo "round-trip figures $bench_ingress and $bench_egress differ from the pin counts $pin_ingress and $pin_egress"
    failed=1
fi

[ $failed = 0 ] || fail "latency bound exceeded or figures disagree"
echo "FLAT LATENCY PASS"

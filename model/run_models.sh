#!/bin/sh
# Generate, compile and run the protocol models

set -u

model_dir=$(cd "$(dirname "$0")" && pwd)
work=${MODEL_WORK:-$model_dir/../build/model}
limit=${MODEL_TIME_LIMIT:-300}
failed=0

mkdir -p "$work"
if ! command -v rumur > /dev/null; then
    echo "rumur not found (apt package rumur)"
    exit 1
fi

# A variant changes one constant and must hit the named error. The others
# must finish with no error and every cover hit. Variants run on one thread
# so that their counterexample is the same shortest trace every time.
check() {
    name=$1
    source=$2
    expect=$3
    edit=$4
    threads=2
    if [ "$expect" != pass ]; then
        threads=1
    fi

    sed "$edit" "$model_dir/$source" > "$work/$name.m"
    if [ -n "$edit" ] && cmp -s "$model_dir/$source" "$work/$name.m"; then
        echo "$name: FAIL, the edit '$edit' changed nothing"
        failed=1
        return
    fi
    if ! rumur --threads "$threads" --deadlock-detection stuttering \
            "$work/$name.m" -o "$work/$name.c" > "$work/$name.rumur.log" 2>&1; then
        echo "$name: FAIL, rumur stopped, see $work/$name.rumur.log"
        failed=1
        return
    fi
    if ! cc -O2 -mcx16 -o "$work/$name" "$work/$name.c" -lpthread > "$work/$name.cc.log" 2>&1; then
        echo "$name: FAIL, the verifier does not compile, see $work/$name.cc.log"
        failed=1
        return
    fi

    start=$(date +%s)
    timeout "$limit" "$work/$name" > "$work/$name.log" 2>&1
    rc=$?
    seconds=$(( $(date +%s) - start ))
    states=$(sed -n 's/^[[:space:]]*\([0-9][0-9]*\) states, .*/\1/p' "$work/$name.log" | tail -n 1)
    error=$(sed -n "/error trace for the error/{n;n;p;q}" "$work/$name.log" | sed "s/^[[:space:]]*//; s/^Assertion failed: [^ ]* /assertion: /")

    if [ "$rc" -eq 124 ]; then
        verdict="FAIL, stopped after $limit s"
        failed=1
    elif [ "$expect" = pass ]; then
        if [ "$rc" -eq 0 ] && grep -q "No error found" "$work/$name.log"; then
            verdict="pass"
        else
            verdict="FAIL: ${error:-see the log}"
            grep "not hit" "$work/$name.log"
            failed=1
        fi
    elif [ "$rc" -ne 0 ] && printf '%s\n' "$error" | grep -qF "$expect"; then
        verdict="pass, fails as it must: $error"
    else
        verdict="FAIL, expected '$expect' but got: ${error:-no error}"
        failed=1
    fi
    echo "$name: ${states:-?} states, $seconds s, $verdict"
}

check scatter_add scatter_add.m pass ''
check scatter_add_plan_drain scatter_add.m \
    "the sweep starts while an earlier spike is in flight" 's/^  DRAIN_RULE: 2;/  DRAIN_RULE: 0;/'
check scatter_add_input_drain scatter_add.m \
    "deadlock" 's/^  DRAIN_RULE: 2;/  DRAIN_RULE: 1;/'
check scatter_add_two_forwards scatter_add.m \
    "every update exactly once" 's/^  FORWARD_DEPTH: 3;/  FORWARD_DEPTH: 2;/'
check scatter_add_no_spare scatter_add.m \
    "a lane queue overflows" 's/^  SPARE: 1;/  SPARE: 0;/'

check spine spine.m pass ''
check spine_whole_flit spine.m \
    "a core gets the wrong slots" 's/^  FILTER_SLOTS: 1;/  FILTER_SLOTS: 0;/'

if [ "$failed" -ne 0 ]; then
    echo "model: FAIL"
    exit 1
fi
echo "model: pass"

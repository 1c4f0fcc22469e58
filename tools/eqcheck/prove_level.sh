#!/usr/bin/env bash
# Proof of one level's netlist against its RTL; the settings come from tools/equivalence.mk
set -euo pipefail

tools=$(cd "$(dirname "$0")" && pwd)
job=$tools/$EQUIV_TOP.yaml

# Run folder
# eqcheck refuses a path through a symbolic link and inputs in its working folder, so it runs in
# the resolved folder and finds every input one folder below.
mkdir -p "$EQUIV_RUN"
run=$(readlink -f "$EQUIV_RUN")
rm -rf "$run/in" "$run/out"
mkdir -p "$run/in/lib" "$run/out"

# Libraries
libs=()
for lib in $EQUIV_LIBS; do
    cp "$lib" "$run/in/lib/"
    libs+=(--lib "$run/in/lib/$(basename "$lib")")
done

# Reference, without the scan outputs that layout stitches
gatesyn ref --top "$EQUIV_TOP" "${libs[@]}" --remove-port scan_out \
    --findings "$run/in/reference.findings" -o "$run/in/reference.v" $EQUIV_SOURCES \
    > "$run/out/reference.log" 2>&1

# Netlist without the same outputs, and the stages of synthesis
python3 "$tools/drop_outputs.py" --top "$EQUIV_TOP" --output scan_out "$EQUIV_NETLIST" "$run/in/netlist.v"
cp -r "$EQUIV_STAGES" "$run/in/stages"

# Proof
# Only exit 0 passes: a real difference can also end as 2, no answer.
cd "$run"
start=$SECONDS
status=0
eqcheck --config "$job" > out/eqcheck.out 2>&1 || status=$?
seconds=$((SECONDS - start))
grep -h "Verdict" out/eqcheck.out || tail -n 5 out/eqcheck.out
echo "$EQUIV_TOP: eqcheck exit $status after $seconds s on $EQUIV_NETLIST" | tee out/summary.txt
exit "$status"

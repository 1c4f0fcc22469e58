#!/usr/bin/env bash
# Fails when a program that the flow, the benches or the proofs call is missing
set -u
status=0
for tool in signoff gatesyn laypnr poppy eqcheck openroad sta verilator yosys klayout iverilog python3; do
    if ! command -v "$tool" > /dev/null; then
        echo "missing tool: $tool"
        status=1
    fi
done
exit $status

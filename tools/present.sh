#!/usr/bin/env bash
# Fails when a tool that the project runs is missing from the machine.
status=0
for tool in signoff gatesyn laypnr eqcheck poppy verilator openroad yosys; do
    if ! command -v "$tool" > /dev/null; then
        echo "missing tool: $tool"
        status=1
    fi
done
exit $status

#!/usr/bin/env bash
# Fails when a tool that the build calls is not on PATH.
status=0
for command in signoff verilator openroad yosys gatesyn laypnr poppy eqcheck; do
    if ! command -v "$command" > /dev/null; then
        echo "missing tool: $command"
        status=1
    fi
done
exit $status

#!/bin/sh
# Fails unless the synthesis, layout, simulation and equivalence tools are installed.
set -eu

missing=0
for tool in gatesyn laypnr poppy eqcheck; do
    if command -v "$tool" >/dev/null 2>&1; then
        "$tool" --version 2>&1 | head -n 1
    else
        echo "missing tool: $tool" >&2
        missing=1
    fi
done
exit $missing

#!/usr/bin/env bash
# Tool presence check

set -euo pipefail

# fail on the first tool that is not on PATH
for tool in signoff gatesyn laypnr eqcheck poppy verilator openroad klayout yosys; do
    if ! command -v "$tool" > /dev/null; then
        echo "missing tool: $tool"
        exit 1
    fi
done
echo "tools: all present"

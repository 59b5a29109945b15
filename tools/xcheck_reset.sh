#!/usr/bin/env bash
# Four-state reset check of the top level

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
work=${XCHECK_BUILD:-$root/build/xcheck}
design=${XCHECK_DESIGN:-designs/mci_top.json}
cycles=${XCHECK_CYCLES:-3000}
cd "$root"
mkdir -p "$work"

# List the design, the bench packages and the cell models
python3 -c '
import json, sys
d = json.load(open(sys.argv[1]))
files = d["files"] + ["tb/mci_model_pkg.sv", "tb/mci_tb_pkg.sv", "tb/mci_xcheck_tb.sv", "tb/models/cells.sv"]
print("\n".join(files))' "$design" > "$work/files.f"

# Run from unknown registers and inputs; the simulator exits 1 on an error
echo "four-state reset check of $design, $cycles cycles of traffic"
status=0
poppy sim -f "$work/files.f" --top mci_xcheck_tb --timescale 1ns/1ps "+cycles=$cycles" > "$work/xcheck.log" 2>&1 || status=$?
grep -v "^- " "$work/xcheck.log" | grep -m 30 "ERROR\|Error\|error\|cycle\|reset\|power-up\|XCHECK" || true
if [ "$status" -ne 0 ] || ! grep -q "^XCHECK PASS" "$work/xcheck.log"; then
    echo "four-state reset check failed (exit $status), log in $work/xcheck.log"
    exit 1
fi
echo "four-state reset check passed"

#!/usr/bin/env bash
# Scan shift check of a level's netlist

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
level=${1:-mci_lane}
build=${SCAN_FLOW:-$root/build/flow}
netlist=${SCAN_NETLIST:-$build/$level/final/$level.v}
lane_netlist=${SCAN_LANE_NETLIST:-$build/mci_lane/final/mci_lane.v}
table=${SCAN_TABLE:-$build/$level/reports/scan_chains.rpt}
lane_table=${SCAN_LANE_TABLE:-$build/mci_lane/reports/scan_chains.rpt}
work=${SCAN_BUILD:-$root/build/scan}/$level
cycles=${SCAN_CYCLES:-6000}
platform=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}
cd "$root"
mkdir -p "$work"

# Take copies of the netlists and the chain tables, which the layout may rewrite meanwhile
[ -f "$netlist" ] || { echo "no netlist at $netlist"; exit 1; }
cp "$netlist" "$work/netlist.v"
sources=("$work/netlist.v")
tables=("$table")
if [ "$level" = mci_top ]; then
    [ -f "$lane_netlist" ] || { echo "no lane netlist at $lane_netlist"; exit 1; }
    cp "$lane_netlist" "$work/lane_netlist.v"
    sources+=("$work/lane_netlist.v")
    tables+=("$lane_table")
fi
echo "scan shift check of $level: ${sources[*]}"

# Build run-time cell models: the kit's RVT models, renamed once more for LVT and SLVT
python3 - "$platform" "$work/cells.v" <<'PY'
import glob, re, sys
platform, out = sys.argv[1], sys.argv[2]
text = ""
for path in sorted(glob.glob(platform + "/verilog/stdcell/asap7sc7p5t_*_RVT_*.v")):
    text += open(path).read() + "\n"
without_primitives = re.sub(r"^\s*primitive\b.*?^\s*endprimitive\b", "", text, flags=re.S | re.M)
with open(out, "w") as f:
    f.write(text)
    for vt in ("L", "SL"):
        f.write(re.sub(r"_ASAP7_75t_R\b", "_ASAP7_75t_" + vt, without_primitives))
PY

# Give cells without connections (taps, fill) empty modules
python3 - "$work/cells.v" "${sources[@]}" <<'PY'
import re, sys
models, netlists = sys.argv[1], sys.argv[2:]
defined = set(re.findall(r"^\s*module\s+(\w+)", open(models).read(), flags=re.M))
defined |= {"fakeram_256x64", "mci_lane", "mci_top"}
empty, connected = set(), set()
for path in netlists:
    for cell, ports in re.findall(r"^\s*([A-Za-z]\w*)\s+\S+\s*\(([^;]*)\)\s*;", open(path).read(), flags=re.M):
        if cell in defined or cell in ("module", "input", "output", "wire", "assign"):
            continue
        (connected if ports.strip() else empty).add(cell)
if connected:
    sys.exit("no model for connected cells: " + " ".join(sorted(connected)))
with open(models, "a") as f:
    for cell in sorted(empty):
        f.write("module %s;\nendmodule\n" % cell)
print("empty modules for " + (" ".join(sorted(empty)) or "no cell"))
PY

# Chain count from the netlist's scan_in port, expected lengths from the chain tables
chains=$(grep -m 1 -oE "input +\[([0-9]+):0\] +scan_in" "$work/netlist.v" | grep -oE "[0-9]+" | head -1)
[ -n "$chains" ] || { echo "no scan_in port in $netlist"; exit 1; }
chains=$((chains + 1))
mapfile -t lengths < <(python3 - "$level" "$chains" "${tables[@]}" <<'PY'
import os, re, sys
level, chains, tables = sys.argv[1], int(sys.argv[2]), sys.argv[3:]
pattern = re.compile(r"^chain \d+: (\d+) flops, from scan_in\[(\d+)\]")
def read(path):
    if not os.path.exists(path):
        sys.exit("no chain table at " + path)
    return {int(m.group(2)): int(m.group(1)) for m in map(pattern.match, open(path)) if m}
own = read(tables[0])
if level == "mci_top":
    lane = read(tables[1])
    for port in range(chains):
        if port not in own and port // 4 < (chains - 4) // 4:
            own[port] = lane[port % 4]
for port in range(chains):
    if port not in own:
        sys.exit("scan_in[%d] is in no chain table" % port)
    print("+length%d=%d" % (port, own[port]))
PY
)
[ "${#lengths[@]}" -eq "$chains" ] || { echo "chain tables do not cover $chains chains"; exit 1; }
echo "$chains chains, lengths from the chain tables: ${lengths[*]}"

# Shift in four states, with timing checks and paths off
status=0
poppy sim -nospecify --timescale 1ns/1ps "+define+SCAN_TOP=$level" "+define+SCAN_CHAINS=$chains" \
    "$work/cells.v" "$platform/verilog/fakeram_256x64.v" "${sources[@]}" tb/mci_scan_tb.sv \
    --top mci_scan_tb "+cycles=$cycles" "${lengths[@]}" > "$work/scan.log" 2>&1 || status=$?
grep -v "^- " "$work/scan.log" | grep -m 60 "ERROR\|FATAL\|chain\|cycle\|SCAN\|shifting" || tail -20 "$work/scan.log"
if [ "$status" -ne 0 ] || ! grep -q "^SCAN PASS" "$work/scan.log"; then
    echo "scan shift check of $level failed (exit $status), log in $work/scan.log"
    exit 1
fi
echo "scan shift check of $level passed"

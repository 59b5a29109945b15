#!/usr/bin/env bash
# Top-level testbench in four states

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
work=${BENCH_BUILD:-$root/build/bench}/fourstate
design=${BENCH_DESIGN:-designs/mci_top.json}
seed=${BENCH_SEED:-1}
period=0.84175
cd "$root"
mkdir -p "$work"

# List the design, the bench and the cell models
python3 -c '
import json, sys
d = json.load(open(sys.argv[1]))
seen = []
for f in d["files"] + d["bench"]["files"] + ["tb/models/cells.sv"]:
    if f not in seen:
        seen.append(f)
print("\n".join(seen))' "$design" > "$work/files.f"
if [ $# -gt 0 ]; then
    runs=("$@")
else
    mapfile -t runs < <(python3 -c '
import json, sys
print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' "$design")
fi

# Run each entry; the simulator exits 1 on an error or a failed assertion
passed=0
failed=0
for run in "${runs[@]}"; do
    name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
    log="$work/$name.log"
    start=$(date +%s.%N)
    # shellcheck disable=SC2086
    if poppy sim -f "$work/files.f" --top mci_tb --seed "$seed" --timescale 1ns/1ps $run "+period_ns=$period" \
        > "$log" 2>&1 && [ "$(tail -n 1 "$log")" = "BENCH PASS" ]; then
        verdict=PASS
        passed=$((passed + 1))
    else
        verdict=FAIL
        failed=$((failed + 1))
    fi
    printf '%-24s %s %6.2f s\n' "$name" "$verdict" "$(python3 -c "print($(date +%s.%N) - $start)")"
    [ "$verdict" = PASS ] || grep -m 3 "ERROR" "$log" || tail -3 "$log"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

#!/usr/bin/env bash
# Top-level testbench runner

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
work=${BENCH_BUILD:-$root/build/bench}
design=${BENCH_DESIGN:-designs/mci_top.json}
threads=${BENCH_THREADS:-4}
period=0.84175
cd "$root"

# Read the source list and the runs from the design file, and the extra runs
# of the same bench from the sign-off configuration of the same name. Where the
# steering unit is built, its mark check from the bench's folder is bound into it.
mapfile -t sources < <(python3 -c '
import json, os, sys
d = json.load(open(sys.argv[1]))
seen = []
for f in d["files"] + d["bench"]["files"]:
    if f not in seen:
        seen.append(f)
if any(os.path.basename(f) == "mci_out_steer.sv" for f in seen):
    bench = next(f for f in d["bench"]["files"] if os.path.basename(f) == "mci_tb.sv")
    seen.append(os.path.join(os.path.dirname(bench), "mci_mark_check.sv"))
print("\n".join(seen))' "$design")
if [ $# -gt 0 ]; then
    runs=("$@")
else
    mapfile -t runs < <(python3 -c '
import json, os, sys, tomllib
d = json.load(open(sys.argv[1]))
runs = list(d["bench"]["plusargs"])
config = os.path.join("signoff", os.path.splitext(os.path.basename(sys.argv[1]))[0] + ".toml")
if os.path.exists(config):
    for extra in tomllib.load(open(config, "rb")).get("extra_bench", []):
        if extra["top"] == d["bench"]["top"] and extra["files"] == d["bench"]["files"]:
            runs += extra["plusargs"]
sys.stdout.write("".join(run + "\n" for run in runs))' "$design")
fi
if [ ${#runs[@]} -eq 0 ]; then
    echo "no runs found for $design"
    exit 1
fi

mkdir -p "$work/logs"

# Build
echo "building the bench for $design"
build_start=$(date +%s.%N)
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps --top-module mci_tb \
    -j "$threads" -Mdir "$work/verilator" "${sources[@]}" tb/models/cells.sv > "$work/logs/build.log" 2>&1 || {
    tail -30 "$work/logs/build.log"
    echo "build failed"
    exit 1
}
echo "built in $(python3 -c "import sys; print(round($(date +%s.%N) - $build_start, 1))") s"

# Run each entry with the clock period appended, as sign-off does
passed=0
failed=0
total=0
for run in "${runs[@]}"; do
    name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
    log="$work/logs/$name.log"
    start=$(date +%s.%N)
    # shellcheck disable=SC2086
    if timeout 300 "$work/verilator/Vmci_tb" $run "+period_ns=$period" > "$log" 2>&1 \
        && [ "$(grep -v '^- ' "$log" | tail -n 1)" = "BENCH PASS" ] \
        && ! grep -q "BENCH FAIL" "$log"; then
        verdict=PASS
        passed=$((passed + 1))
    else
        verdict=FAIL
        failed=$((failed + 1))
    fi
    seconds=$(python3 -c "print(round($(date +%s.%N) - $start, 2))")
    total=$(python3 -c "print(round($total + $seconds, 2))")
    figure=$(grep -h '^FIGURE' "$log" | tr '\n' ' ' || true)
    printf '%-24s %s %6.2f s %s\n' "$name" "$verdict" "$seconds" "$figure"
    if [ "$verdict" = FAIL ]; then
        grep -m 5 "ERROR" "$log" || tail -5 "$log"
    fi
done
echo "all runs: $total s"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

#!/usr/bin/env bash
# Unit benches of the lane's arithmetic units and small blocks

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${UNIT_BUILD:-$root/build/rtl_units}
benches=("$@")
if [ ${#benches[@]} -eq 0 ]; then
    benches=(mci_vec_scale mci_bilinear mci_occlusion mci_blend mci_out_fifo mci_ptfeed)
fi

# Write a behavioural clock gate for simulation: enable latched while the clock is low.
mkdir -p "$work/models"
cat > "$work/models/ICGx1_ASAP7_75t_R.sv" <<'EOF'
module ICGx1_ASAP7_75t_R (
    input  logic CLK,
    input  logic ENA,
    input  logic SE,
    output logic GCLK
);
    logic enable_latched;
    always_latch begin
        if (!CLK) enable_latched = ENA | SE;
    end
    assign GCLK = CLK & enable_latched;
endmodule
EOF

failed=0
for bench in "${benches[@]}"; do
    echo "unit: building ${bench}_tb"
    rm -rf "$work/$bench"
    verilator --binary --timing --timescale 1ns/1ps -Wall -Wno-fatal -Wno-INITIALDLY -Wno-BLKSEQ \
        --top-module "${bench}_tb" -Mdir "$work/$bench" -o "${bench}_tb" \
        "$work/models/ICGx1_ASAP7_75t_R.sv" \
        "$root/rtl/mci_clock_gate.sv" \
        "$root/rtl/$bench.sv" \
        "$root/tb/unit/${bench}_tb.sv" > "$work/$bench.build.log" 2>&1 || {
        echo "unit: ${bench}_tb did not build, see $work/$bench.build.log"
        failed=1
        continue
    }
    echo "unit: running ${bench}_tb"
    "$work/$bench/${bench}_tb" > "$work/$bench.log" 2>&1 || true
    grep "^${bench}_tb\|^PASS\|^FAIL" "$work/$bench.log" || true
    if ! grep -q "^PASS$" "$work/$bench.log" || grep -q "^FAIL" "$work/$bench.log"; then
        echo "unit: ${bench}_tb failed, see $work/$bench.log"
        failed=1
    fi
done

if [ $failed -ne 0 ]; then
    echo "unit: FAIL"
    exit 1
fi
echo "unit: PASS"

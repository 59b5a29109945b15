#!/usr/bin/env bash
# Unit benches of the top-level blocks

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${UNIT_BUILD:-$root/build/rtl_top/unit}
benches=("$@")
if [ ${#benches[@]} -eq 0 ]; then
    benches=(mci_tile_loader mci_vec_dist mci_out_steer mci_top)
fi

# Write simulation models of the kit's clock gate and the SRAM macro
mkdir -p "$work/models"
cat > "$work/models/ICGx1_ASAP7_75t_R.sv" <<'MODEL'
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
MODEL
cat > "$work/models/fakeram_256x64.sv" <<'MODEL'
module fakeram_256x64 (
    input  logic        clk,
    input  logic        ce_in,
    input  logic        we_in,
    input  logic [7:0]  addr_in,
    input  logic [63:0] wd_in,
    output logic [63:0] rd_out
);
    logic [63:0] memory [256];
    always_ff @(posedge clk) begin
        if (ce_in && we_in) memory[addr_in] <= wd_in;
        rd_out <= (ce_in && !we_in) ? memory[addr_in] : 'x;
    end
endmodule
MODEL

# Take the design's own file list for the whole top
top_files=$(python3 -c "import json, sys; print(' '.join(sys.argv[1] + '/' + f for f in json.load(open(sys.argv[1] + '/designs/mci_top.json'))['files']))" "$root")

failed=0
for bench in "${benches[@]}"; do
    if [ "$bench" = mci_top ]; then
        files=$top_files
    else
        files="$root/rtl/mci_pkg.sv $root/rtl/mci_clock_gate.sv $root/rtl/$bench.sv"
    fi
    echo "unit: building ${bench}_tb"
    rm -rf "$work/$bench"
    verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-INITIALDLY \
        --top-module "${bench}_tb" -Mdir "$work/$bench" -o "${bench}_tb" \
        "$work/models/ICGx1_ASAP7_75t_R.sv" "$work/models/fakeram_256x64.sv" \
        $files "$root/tb/unit/${bench}_tb.sv" > "$work/$bench.build.log" 2>&1 || {
        echo "unit: ${bench}_tb did not build, see $work/$bench.build.log"
        failed=1
        continue
    }
    echo "unit: running ${bench}_tb"
    (cd "$root" && "$work/$bench/${bench}_tb") > "$work/$bench.log" 2>&1 || true
    grep -v "^- " "$work/$bench.log" || true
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

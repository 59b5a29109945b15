#!/usr/bin/env bash
# Unit benches of the lane's control, window and frame store

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${UNIT_BUILD:-$root/build/rtl_lane/unit}
rtl=$root/rtl

# Write run-time models of the clock gate and the SRAM macro
mkdir -p "$work/models"
cat > "$work/models/ICGx1_ASAP7_75t_R.sv" <<'EOF'
module ICGx1_ASAP7_75t_R (
    input  logic CLK,
    input  logic ENA,
    input  logic SE,
    output logic GCLK
);
    logic latched;
    always_latch begin
        if (!CLK) latched = ENA | SE;
    end
    assign GCLK = CLK & latched;
endmodule
EOF
cat > "$work/models/fakeram_256x64.sv" <<'EOF'
module fakeram_256x64 (
    output logic [63:0] rd_out,
    input  logic [7:0]  addr_in,
    input  logic        we_in,
    input  logic [63:0] wd_in,
    input  logic        clk,
    input  logic        ce_in
);
    logic [63:0] memory [256];
    always_ff @(posedge clk) begin
        if (ce_in) begin
            if (we_in) memory[addr_in] <= wd_in;
            rd_out <= memory[addr_in];
        end else begin
            rd_out <= 'x;
        end
    end
endmodule
EOF

models=("$work/models/ICGx1_ASAP7_75t_R.sv" "$work/models/fakeram_256x64.sv")
lane_rtl=(mci_pkg mci_clock_gate mci_sram mci_lane_ctrl mci_window_mgr mci_frame_store mci_vec_scale
          mci_bilinear mci_occlusion mci_blend mci_out_fifo mci_ptfeed mci_lane)
failed=0

# Build one bench from its RTL modules
build() {
    local bench=$1
    shift
    local files=()
    for module in "$@"; do
        files+=("$rtl/$module.sv")
    done
    echo "lane unit: building ${bench}_tb"
    rm -rf "$work/$bench"
    verilator --binary --timing -O2 -Wno-fatal -Wno-lint -Wno-style \
        --top-module "${bench}_tb" -Mdir "$work/$bench" -o "${bench}_tb" \
        "${models[@]}" "${files[@]}" "$root/tb/unit/${bench}_tb.sv" > "$work/$bench.build.log" 2>&1 || {
        echo "lane unit: ${bench}_tb did not build, see $work/$bench.build.log"
        failed=1
        return 1
    }
}

# Run a bench once and judge its last lines
run() {
    local bench=$1
    local name=$2
    shift 2
    local log="$work/$bench.$name.log"
    echo "lane unit: running ${bench}_tb $name"
    "$work/$bench/${bench}_tb" "$@" > "$log" 2>&1 || true
    grep "bench:\|^PASS\|^FAIL" "$log" | tail -4 || true
    if ! grep -q "^PASS$" "$log" || grep -q "^FAIL" "$log"; then
        echo "lane unit: ${bench}_tb $name failed, see $log"
        failed=1
    fi
}

if build mci_frame_store mci_clock_gate mci_sram mci_frame_store; then
    run mci_frame_store random
fi

if build mci_lane "${lane_rtl[@]}"; then
    for test in steady zoom jump edges errors backpressure reset; do
        run mci_lane "$test" "+test=$test" "+latency=150"
    done
    run mci_lane share "+test=steady" "+latency=200" "+share=8"
fi

if [ $failed -ne 0 ]; then
    echo "lane unit: FAIL"
    exit 1
fi
echo "lane unit: PASS"

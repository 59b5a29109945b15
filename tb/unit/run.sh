#!/usr/bin/env bash
# Unit bench runner

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${UNIT_BUILD:-$root/build/unit}
rtl=$root/rtl
all=(mci_vec_scale mci_bilinear mci_occlusion mci_blend mci_out_fifo mci_ptfeed mci_frame_store mci_lane
     mci_tile_loader mci_vec_dist mci_out_steer mci_top)
benches=("$@")
if [ ${#benches[@]} -eq 0 ]; then
    benches=("${all[@]}")
fi

# Write run-time models of the kit's clock gate and the SRAM macro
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
        if (ce_in) begin
            if (we_in) memory[addr_in] <= wd_in;
            rd_out <= memory[addr_in];
        end else begin
            rd_out <= 'x;
        end
    end
endmodule
MODEL

# List the RTL files of a bench
design_files() {
    python3 -c 'import json, sys; print(" ".join(sys.argv[2] + "/" + f for f in json.load(open(sys.argv[1]))["files"]))' \
        "$root/designs/$1.json" "$root"
}

sources() {
    case $1 in
        mci_lane) design_files mci_lane ;;
        mci_top) design_files mci_top ;;
        mci_frame_store) echo "$rtl/mci_clock_gate.sv $rtl/mci_sram.sv $rtl/mci_frame_store.sv" ;;
        *) echo "$rtl/mci_pkg.sv $rtl/mci_clock_gate.sv $rtl/$1.sv" ;;
    esac
}

# Runs of a bench, one plusargs set a line
runs() {
    case $1 in
        mci_lane)
            for test in steady zoom jump edges errors backpressure reset; do
                echo "$test +test=$test +latency=150"
            done
            echo "share +test=steady +latency=200 +share=8"
            ;;
        *) echo "all" ;;
    esac
}

passed=0
failed=0
failures=()

for bench in "${benches[@]}"; do
    if [[ ! " ${all[*]} " =~ " $bench " ]]; then
        echo "unit: no bench named $bench"
        failed=$((failed + 1))
        failures+=("$bench")
        continue
    fi

    echo "unit: building ${bench}_tb"
    rm -rf "${work:?}/$bench"
    # shellcheck disable=SC2046
    if ! verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
        --top-module "${bench}_tb" -Mdir "$work/$bench" -o "${bench}_tb" \
        "$work/models/ICGx1_ASAP7_75t_R.sv" "$work/models/fakeram_256x64.sv" \
        $(sources "$bench") "$root/tb/unit/${bench}_tb.sv" > "$work/$bench.build.log" 2>&1; then
        echo "unit: ${bench}_tb did not build, see $work/$bench.build.log"
        failed=$((failed + 1))
        failures+=("$bench")
        continue
    fi

    while read -r name plusargs; do
        log="$work/$bench.$name.log"
        echo "unit: running ${bench}_tb $name"
        # shellcheck disable=SC2086
        (cd "$root" && timeout 300 "$work/$bench/${bench}_tb" $plusargs) > "$log" 2>&1 || true
        grep -v "^- \|^PASS$\|^FAIL$" "$log" | tail -4 | sed 's/^/    /' || true
        if grep -q "^PASS$" "$log" && ! grep -q "^FAIL" "$log"; then
            echo "unit: ${bench}_tb $name PASS"
            passed=$((passed + 1))
        else
            echo "unit: ${bench}_tb $name FAIL, see $log"
            failed=$((failed + 1))
            failures+=("$bench $name")
        fi
    done < <(runs "$bench")
done

echo "unit: $passed runs passed, $failed failed"
if [ $failed -ne 0 ]; then
    printf 'unit: failed: %s\n' "${failures[@]}"
    echo "unit: FAIL"
    exit 1
fi
echo "unit: PASS"

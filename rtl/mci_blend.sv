// Temporal blend of frames A and B

module mci_blend #(
    parameter int LATENCY = 3
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        in_valid,
    input  logic [62:0] sel_a,
    input  logic [62:0] sel_b,
    input  logic [6:0]  weight,
    input  logic        occ,
    input  logic        err,
    input  logic        sof,
    input  logic        sos,

    output logic        out_valid,
    output logic [65:0] out_word
);

    localparam int CORE_LATENCY = 3;
    localparam int EXTRA_STAGES = LATENCY - CORE_LATENCY;
    localparam int CHANNELS     = 6;

    // Stage 1: frame difference per sample, edge flags by class

    logic uncovered;
    logic covered;
    logic [1:0] edges;

    assign uncovered = weight[6];
    assign covered   = occ && !weight[6];

    always_comb begin
        if (uncovered) begin
            edges = sel_b[61:60];
        end else if (covered) begin
            edges = sel_a[61:60];
        end else begin
            edges = sel_a[61:60] | sel_b[61:60];
        end
    end

    logic stage1_valid;
    logic stage1_clk;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            stage1_valid <= 1'b0;
        end else begin
            stage1_valid <= in_valid;
        end
    end

    mci_clock_gate u_gate_stage1 (
        .clk         (clk),
        .enable      (in_valid),
        .test_enable (scan_en),
        .gated_clk   (stage1_clk)
    );

    logic [9:0]         stage1_sample_a   [CHANNELS];
    logic signed [10:0] stage1_difference [CHANNELS];
    logic [6:0]         stage1_weight;
    logic [1:0]         stage1_edges;
    logic               stage1_occ;
    logic               stage1_error;
    logic               stage1_sof;
    logic               stage1_sos;

    always_ff @(posedge stage1_clk) begin
        for (int channel = 0; channel < CHANNELS; channel++) begin
            stage1_sample_a[channel]   <= sel_a[10*channel +: 10];
            stage1_difference[channel] <= $signed({1'b0, sel_b[10*channel +: 10]})
                                        - $signed({1'b0, sel_a[10*channel +: 10]});
        end
        stage1_weight <= weight;
        stage1_edges  <= edges;
        stage1_occ    <= occ;
        stage1_error  <= err;
        stage1_sof    <= sof;
        stage1_sos    <= sos;
    end

    // Stage 2: weighted difference w (B - A)

    logic stage2_valid;
    logic stage2_clk;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            stage2_valid <= 1'b0;
        end else begin
            stage2_valid <= stage1_valid;
        end
    end

    mci_clock_gate u_gate_stage2 (
        .clk         (clk),
        .enable      (stage1_valid),
        .test_enable (scan_en),
        .gated_clk   (stage2_clk)
    );

    logic [9:0]         stage2_sample_a [CHANNELS];
    logic signed [17:0] stage2_product  [CHANNELS];
    logic [1:0]         stage2_edges;
    logic               stage2_occ;
    logic               stage2_error;
    logic               stage2_sof;
    logic               stage2_sos;

    always_ff @(posedge stage2_clk) begin
        for (int channel = 0; channel < CHANNELS; channel++) begin
            stage2_sample_a[channel] <= stage1_sample_a[channel];
            stage2_product[channel]  <= $signed({1'b0, stage1_weight}) * stage1_difference[channel];
        end
        stage2_edges <= stage1_edges;
        stage2_occ   <= stage1_occ;
        stage2_error <= stage1_error;
        stage2_sof   <= stage1_sof;
        stage2_sos   <= stage1_sos;
    end

    // Stage 3: 64 A + w (B - A), rounded once

    logic [59:0] samples;

    for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_channel
        assign samples[10*channel +: 10] = 10'(($signed({2'b00, stage2_sample_a[channel], 6'd32})
                                              + stage2_product[channel]) >>> 6);
    end

    logic stage3_clk;

    mci_clock_gate u_gate_stage3 (
        .clk         (clk),
        .enable      (stage2_valid),
        .test_enable (scan_en),
        .gated_clk   (stage3_clk)
    );

    logic        core_valid;
    logic [65:0] core_result;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            core_valid <= 1'b0;
        end else begin
            core_valid <= stage2_valid;
        end
    end

    always_ff @(posedge stage3_clk) begin
        core_result <= {stage2_error, stage2_sos, stage2_sof, stage2_occ, stage2_edges, samples};
    end

    // Extra delay stages

    if (EXTRA_STAGES == 0) begin : g_direct
        assign out_valid = core_valid;
        assign out_word  = core_result;
    end else begin : g_delay
        logic        delayed_valid  [EXTRA_STAGES];
        logic [65:0] delayed_result [EXTRA_STAGES];

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                delayed_valid <= '{default: 1'b0};
            end else begin
                delayed_valid[0] <= core_valid;
                for (int stage = 1; stage < EXTRA_STAGES; stage++) begin
                    delayed_valid[stage] <= delayed_valid[stage - 1];
                end
            end
        end

        always_ff @(posedge clk) begin
            delayed_result[0] <= core_result;
            for (int stage = 1; stage < EXTRA_STAGES; stage++) begin
                delayed_result[stage] <= delayed_result[stage - 1];
            end
        end

        assign out_valid = delayed_valid[EXTRA_STAGES - 1];
        assign out_word  = delayed_result[EXTRA_STAGES - 1];
    end

endmodule

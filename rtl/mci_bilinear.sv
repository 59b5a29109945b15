// Bilinear interpolation of one frame

module mci_bilinear #(
    parameter int LATENCY = 4,
    parameter int SIDE_W  = 8
) (
    input  logic              clk,
    input  logic              rst_n,
    input  logic              scan_en,

    input  logic              in_valid,
    input  logic [63:0]       w00,
    input  logic [63:0]       w01,
    input  logic [63:0]       w10,
    input  logic [63:0]       w11,
    input  logic [4:0]        x0,
    input  logic [5:0]        x1,
    input  logic [3:0]        fy,
    input  logic [SIDE_W-1:0] side_in,

    output logic              out_valid,
    output logic [62:0]       out_interp,
    output logic [SIDE_W-1:0] side_out
);

    localparam int CORE_LATENCY = 4;
    localparam int EXTRA_STAGES = LATENCY - CORE_LATENCY;
    localparam int CHANNELS     = 6;

    // Source pixels S0 to S3 of lines r (0) and r' (1)

    logic [9:0] luma      [2][4];
    logic [9:0] key       [2][4];
    logic       edge_flag [2][4];
    logic [9:0] blue      [2][2];
    logic [9:0] red       [2][2];

    assign luma[0][0]      = w00[9:0];
    assign luma[0][1]      = w00[19:10];
    assign luma[0][2]      = w01[9:0];
    assign luma[0][3]      = w01[19:10];
    assign luma[1][0]      = w10[9:0];
    assign luma[1][1]      = w10[19:10];
    assign luma[1][2]      = w11[9:0];
    assign luma[1][3]      = w11[19:10];

    assign key[0][0]       = w00[49:40];
    assign key[0][1]       = w00[59:50];
    assign key[0][2]       = w01[49:40];
    assign key[0][3]       = w01[59:50];
    assign key[1][0]       = w10[49:40];
    assign key[1][1]       = w10[59:50];
    assign key[1][2]       = w11[49:40];
    assign key[1][3]       = w11[59:50];

    assign edge_flag[0][0] = w00[60];
    assign edge_flag[0][1] = w00[61];
    assign edge_flag[0][2] = w01[60];
    assign edge_flag[0][3] = w01[61];
    assign edge_flag[1][0] = w10[60];
    assign edge_flag[1][1] = w10[61];
    assign edge_flag[1][2] = w11[60];
    assign edge_flag[1][3] = w11[61];

    assign blue[0][0]      = w00[29:20];
    assign blue[0][1]      = w01[29:20];
    assign blue[1][0]      = w10[29:20];
    assign blue[1][1]      = w11[29:20];

    assign red[0][0]       = w00[39:30];
    assign red[0][1]       = w01[39:30];
    assign red[1][0]       = w10[39:30];
    assign red[1][1]       = w11[39:30];

    // bit 63 of a source word is spare
    logic unused_spare;

    assign unused_spare = w00[63] & w01[63] & w10[63] & w11[63];

    // Stage 1: pick each pixel's two neighbours and its edge flag

    logic [1:0] index_even;
    logic [1:0] index_odd;
    logic [3:0] fraction_even;
    logic [3:0] fraction_odd;
    logic       vertical_weight;

    assign index_even      = {1'b0, x0[4]};
    assign index_odd       = x1[5:4];
    assign fraction_even   = x0[3:0];
    assign fraction_odd    = x1[3:0];
    assign vertical_weight = (fy != 4'd0);

    logic [1:0] edges;

    for (genvar pixel = 0; pixel < 2; pixel++) begin : g_edge
        logic [1:0] index;
        logic       right_weight;

        assign index        = (pixel == 0) ? index_even : index_odd;
        assign right_weight = (pixel == 0) ? (fraction_even != 4'd0) : (fraction_odd != 4'd0);
        assign edges[pixel] = edge_flag[0][index]
                            | (right_weight && edge_flag[0][index + 2'd1])
                            | (vertical_weight && edge_flag[1][index])
                            | (right_weight && vertical_weight && edge_flag[1][index + 2'd1]);
    end

    // channel order of the output word: Y0, Y1, Cb, Cr, K0, K1
    logic [9:0] left_sample  [CHANNELS][2];
    logic [9:0] right_sample [CHANNELS][2];

    for (genvar line = 0; line < 2; line++) begin : g_select
        assign left_sample[0][line]  = luma[line][index_even];
        assign right_sample[0][line] = luma[line][index_even + 2'd1];
        assign left_sample[1][line]  = luma[line][index_odd];
        assign right_sample[1][line] = luma[line][index_odd + 2'd1];
        assign left_sample[2][line]  = blue[line][0];
        assign right_sample[2][line] = blue[line][1];
        assign left_sample[3][line]  = red[line][0];
        assign right_sample[3][line] = red[line][1];
        assign left_sample[4][line]  = key[line][index_even];
        assign right_sample[4][line] = key[line][index_even + 2'd1];
        assign left_sample[5][line]  = key[line][index_odd];
        assign right_sample[5][line] = key[line][index_odd + 2'd1];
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

    // Each channel is kept as its upper-left sample and the steps across
    // and down from it, so that the later stages multiply by the fractions alone
    logic [9:0]         stage1_left         [CHANNELS];
    logic signed [10:0] stage1_across       [CHANNELS];
    logic signed [10:0] stage1_down         [CHANNELS];
    logic signed [10:0] stage1_across_lower [CHANNELS];
    logic [3:0]         stage1_even_fraction;
    logic [3:0]         stage1_odd_fraction;
    logic [4:0]         stage1_chroma_fraction;
    logic [3:0]         stage1_fy;
    logic [1:0]         stage1_edges;
    logic               stage1_error;
    logic [SIDE_W-1:0]  stage1_side;

    always_ff @(posedge stage1_clk) begin
        for (int channel = 0; channel < CHANNELS; channel++) begin
            stage1_left[channel]         <= left_sample[channel][0];
            stage1_across[channel]       <= 11'(right_sample[channel][0]) - 11'(left_sample[channel][0]);
            stage1_down[channel]         <= 11'(left_sample[channel][1]) - 11'(left_sample[channel][0]);
            stage1_across_lower[channel] <= 11'(right_sample[channel][1]) - 11'(left_sample[channel][1]);
        end
        stage1_even_fraction   <= fraction_even;
        stage1_odd_fraction    <= fraction_odd;
        stage1_chroma_fraction <= x0;
        stage1_fy              <= fy;
        stage1_edges           <= edges;
        stage1_error           <= w00[62] | w01[62] | w10[62] | w11[62];
        stage1_side            <= side_in;
    end

    // Stage 2: horizontal sum of line r, and the change of the step across
    // from line r to line r'

    // luma and key fractions are doubled so that every channel rounds at bit 9
    logic [4:0] across_weight [CHANNELS];

    assign across_weight[0] = {stage1_even_fraction, 1'b0};
    assign across_weight[1] = {stage1_odd_fraction, 1'b0};
    assign across_weight[2] = stage1_chroma_fraction;
    assign across_weight[3] = stage1_chroma_fraction;
    assign across_weight[4] = across_weight[0];
    assign across_weight[5] = across_weight[1];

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

    logic signed [15:0] stage2_upper       [CHANNELS];
    logic signed [10:0] stage2_down        [CHANNELS];
    logic signed [11:0] stage2_across_down [CHANNELS];
    logic [3:0]         stage2_even_fraction;
    logic [3:0]         stage2_odd_fraction;
    logic [4:0]         stage2_chroma_fraction;
    logic [3:0]         stage2_fy;
    logic [1:0]         stage2_edges;
    logic               stage2_error;
    logic [SIDE_W-1:0]  stage2_side;

    always_ff @(posedge stage2_clk) begin
        for (int channel = 0; channel < CHANNELS; channel++) begin
            stage2_upper[channel]       <= $signed({1'b0, stage1_left[channel], 5'd0})
                                         + $signed({1'b0, across_weight[channel]}) * stage1_across[channel];
            stage2_down[channel]        <= stage1_down[channel];
            stage2_across_down[channel] <= 12'(stage1_across_lower[channel]) - 12'(stage1_across[channel]);
        end
        stage2_even_fraction   <= stage1_even_fraction;
        stage2_odd_fraction    <= stage1_odd_fraction;
        stage2_chroma_fraction <= stage1_chroma_fraction;
        stage2_fy              <= stage1_fy;
        stage2_edges           <= stage1_edges;
        stage2_error           <= stage1_error;
        stage2_side            <= stage1_side;
    end

    // Stage 3: step from line r to line r'

    logic [4:0] step_weight [CHANNELS];

    assign step_weight[0] = {stage2_even_fraction, 1'b0};
    assign step_weight[1] = {stage2_odd_fraction, 1'b0};
    assign step_weight[2] = stage2_chroma_fraction;
    assign step_weight[3] = stage2_chroma_fraction;
    assign step_weight[4] = step_weight[0];
    assign step_weight[5] = step_weight[1];

    logic stage3_valid;
    logic stage3_clk;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            stage3_valid <= 1'b0;
        end else begin
            stage3_valid <= stage2_valid;
        end
    end

    mci_clock_gate u_gate_stage3 (
        .clk         (clk),
        .enable      (stage2_valid),
        .test_enable (scan_en),
        .gated_clk   (stage3_clk)
    );

    logic signed [15:0] stage3_upper [CHANNELS];
    logic signed [15:0] stage3_step  [CHANNELS];
    logic [3:0]         stage3_fy;
    logic [1:0]         stage3_edges;
    logic               stage3_error;
    logic [SIDE_W-1:0]  stage3_side;

    always_ff @(posedge stage3_clk) begin
        for (int channel = 0; channel < CHANNELS; channel++) begin
            stage3_upper[channel] <= stage2_upper[channel];
            stage3_step[channel]  <= 16'($signed({stage2_down[channel], 5'd0}))
                                   + $signed({1'b0, step_weight[channel]}) * stage2_across_down[channel];
        end
        stage3_fy    <= stage2_fy;
        stage3_edges <= stage2_edges;
        stage3_error <= stage2_error;
        stage3_side  <= stage2_side;
    end

    // Stage 4: vertical sum, one rounding

    logic [59:0] samples;

    for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_vertical
        assign samples[10*channel +: 10] = 10'(($signed({stage3_upper[channel], 4'd0})
                                              + $signed({1'b0, stage3_fy}) * stage3_step[channel]
                                              + 20'sd256) >>> 9);
    end

    logic stage4_clk;

    mci_clock_gate u_gate_stage4 (
        .clk         (clk),
        .enable      (stage3_valid),
        .test_enable (scan_en),
        .gated_clk   (stage4_clk)
    );

    logic              core_valid;
    logic [62:0]       core_result;
    logic [SIDE_W-1:0] core_side;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            core_valid <= 1'b0;
        end else begin
            core_valid <= stage3_valid;
        end
    end

    always_ff @(posedge stage4_clk) begin
        core_result <= {stage3_error, stage3_edges, samples};
        core_side   <= stage3_side;
    end

    // Extra delay stages

    if (EXTRA_STAGES == 0) begin : g_direct
        assign out_valid  = core_valid;
        assign out_interp = core_result;
        assign side_out   = core_side;
    end else begin : g_delay
        logic              delayed_valid  [EXTRA_STAGES];
        logic [62:0]       delayed_result [EXTRA_STAGES];
        logic [SIDE_W-1:0] delayed_side   [EXTRA_STAGES];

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
            delayed_side[0]   <= core_side;
            for (int stage = 1; stage < EXTRA_STAGES; stage++) begin
                delayed_result[stage] <= delayed_result[stage - 1];
                delayed_side[stage]   <= delayed_side[stage - 1];
            end
        end

        assign out_valid  = delayed_valid[EXTRA_STAGES - 1];
        assign out_interp = delayed_result[EXTRA_STAGES - 1];
        assign side_out   = delayed_side[EXTRA_STAGES - 1];
    end

endmodule

// Candidate vector scaling

module mci_vec_scale #(
    parameter int TAG_W   = 8,
    parameter int LATENCY = 4
) (
    input  logic               clk,
    input  logic               rst_n,

    input  logic               in_valid,
    input  logic signed [12:0] base_x,
    input  logic signed [11:0] base_y,
    input  logic signed [6:0]  prim_dx,
    input  logic signed [5:0]  prim_dy,
    input  logic signed [6:0]  back_dx,
    input  logic signed [5:0]  back_dy,
    input  logic               cand,
    input  logic [5:0]         phase,
    input  logic [11:0]        pos_x,
    input  logic [11:0]        pos_y,
    input  logic [7:0]         last_tile_x,
    input  logic [7:0]         last_tile_y,
    input  logic [TAG_W-1:0]   tag_in,

    output logic               out_valid,
    output logic [TAG_W-1:0]   tag_out,
    output logic [7:0]         disagreement,

    output logic [4:0]         a_col,
    output logic               a_col_edge,
    output logic [4:0]         a_line,
    output logic               a_line_edge,
    output logic [4:0]         a_x0,
    output logic [5:0]         a_x1,
    output logic [3:0]         a_fy,

    output logic [4:0]         b_col,
    output logic               b_col_edge,
    output logic [4:0]         b_line,
    output logic               b_line_edge,
    output logic [4:0]         b_x0,
    output logic [5:0]         b_x1,
    output logic [3:0]         b_fy
);

    localparam int CORE_LATENCY = 4;
    localparam int EXTRA_STAGES = LATENCY - CORE_LATENCY;

    // frame position: col, col_edge, line, line_edge, x0, x1, fy; the
    // window holds 32 pair-columns and 32 lines, so the position keeps the
    // low five bits of each
    localparam int POSITION_W = 27;
    localparam int RESULT_W   = TAG_W + 8 + 2 * POSITION_W;

    // Stage 1: candidate, negated vector, frame B base; the offsets arrive
    // clamped

    logic signed [6:0]  chosen_dx;
    logic signed [5:0]  chosen_dy;

    assign chosen_dx = cand ? back_dx : prim_dx;
    assign chosen_dy = cand ? back_dy : prim_dy;

    logic                stage1_valid;
    logic [TAG_W-1:0]    stage1_tag;
    logic signed [13:0]  stage1_negated_x;
    logic signed [12:0]  stage1_negated_y;
    logic signed [22:0]  stage1_base_b_x;
    logic signed [21:0]  stage1_base_b_y;
    logic [5:0]          stage1_phase_x;
    logic [5:0]          stage1_phase_y;
    logic [11:0]         stage1_pos_x;
    logic [11:0]         stage1_pos_y;
    logic [7:0]          stage1_last_tile_x;
    logic [7:0]          stage1_last_tile_y;
    logic signed [7:0]   stage1_diff_x;
    logic signed [6:0]   stage1_diff_y;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            stage1_valid <= 1'b0;
        end else begin
            stage1_valid <= in_valid;
        end
    end

    // Frame A scales by -ph and frame B by 64 - ph, so both multiply -v by ph and frame B adds 64 v.
    always_ff @(posedge clk) begin
        stage1_tag       <= tag_in;
        stage1_negated_x <= ~14'(base_x) + ~14'(chosen_dx) + 14'sd2;
        stage1_negated_y <= ~13'(base_y) + ~13'(chosen_dy) + 13'sd2;
        stage1_base_b_x  <= $signed({2'b00, pos_x, 9'd8}) + 23'($signed({base_x, 6'd0})) + 23'($signed({chosen_dx, 6'd0}));
        stage1_base_b_y  <= $signed({2'b00, pos_y, 8'd8}) + 22'($signed({base_y, 6'd0})) + 22'($signed({chosen_dy, 6'd0}));
        stage1_phase_x   <= phase;
        stage1_phase_y   <= phase;
        stage1_pos_x     <= pos_x;
        stage1_pos_y     <= pos_y;
        stage1_last_tile_x <= last_tile_x;
        stage1_last_tile_y <= last_tile_y;
        stage1_diff_x    <= 8'(prim_dx) - 8'(back_dx);
        stage1_diff_y    <= 7'(prim_dy) - 7'(back_dy);
    end

    // Stage 2: phase products, disagreement

    // Each axis has its own copy of the phase, to halve its fan-out
    logic signed [6:0]  phase_weight_x;
    logic signed [6:0]  phase_weight_y;
    logic [7:0]         magnitude_x;
    logic [6:0]         magnitude_y;

    assign phase_weight_x = $signed({1'b0, stage1_phase_x});
    assign phase_weight_y = $signed({1'b0, stage1_phase_y});
    assign magnitude_x  = stage1_diff_x[7] ? 8'(-stage1_diff_x) : 8'(stage1_diff_x);
    assign magnitude_y  = stage1_diff_y[6] ? 7'(-stage1_diff_y) : 7'(stage1_diff_y);

    logic                stage2_valid;
    logic [TAG_W-1:0]    stage2_tag;
    logic signed [19:0]  stage2_product_x;
    logic signed [18:0]  stage2_product_y;
    logic signed [22:0]  stage2_base_b_x;
    logic signed [21:0]  stage2_base_b_y;
    logic [11:0]         stage2_pos_x;
    logic [11:0]         stage2_pos_y;
    logic [7:0]          stage2_last_tile_x;
    logic [7:0]          stage2_last_tile_y;
    logic [7:0]          stage2_disagreement;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            stage2_valid <= 1'b0;
        end else begin
            stage2_valid <= stage1_valid;
        end
    end

    always_ff @(posedge clk) begin
        stage2_tag          <= stage1_tag;
        stage2_product_x    <= stage1_negated_x * phase_weight_x;
        stage2_product_y    <= stage1_negated_y * phase_weight_y;
        stage2_base_b_x     <= stage1_base_b_x;
        stage2_base_b_y     <= stage1_base_b_y;
        stage2_pos_x        <= stage1_pos_x;
        stage2_pos_y        <= stage1_pos_y;
        stage2_last_tile_x  <= stage1_last_tile_x;
        stage2_last_tile_y  <= stage1_last_tile_y;
        stage2_disagreement <= magnitude_x + 8'(magnitude_y);
    end

    // Stage 3: source positions P0 and Q before clamping, in 1/16 units

    logic                stage3_valid;
    logic [TAG_W-1:0]    stage3_tag;
    logic signed [18:0]  stage3_position_x [2];
    logic signed [17:0]  stage3_position_y [2];
    logic [7:0]          stage3_last_tile_x;
    logic [7:0]          stage3_last_tile_y;
    logic [7:0]          stage3_disagreement;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            stage3_valid <= 1'b0;
        end else begin
            stage3_valid <= stage2_valid;
        end
    end

    always_ff @(posedge clk) begin
        stage3_tag          <= stage2_tag;
        stage3_position_x[0] <= 19'(($signed({2'b00, stage2_pos_x, 9'd8}) + 23'(stage2_product_x)) >>> 4);
        stage3_position_x[1] <= 19'((stage2_base_b_x + 23'(stage2_product_x)) >>> 4);
        stage3_position_y[0] <= 18'(($signed({2'b00, stage2_pos_y, 8'd8}) + 22'(stage2_product_y)) >>> 4);
        stage3_position_y[1] <= 18'((stage2_base_b_y + 22'(stage2_product_y)) >>> 4);
        stage3_last_tile_x  <= stage2_last_tile_x;
        stage3_last_tile_y  <= stage2_last_tile_y;
        stage3_disagreement <= stage2_disagreement;
    end

    // Stage 4: clamp to the frame, split into pair-column, line and fractions

    logic [POSITION_W-1:0] position [2];
    logic [11:0]           stage3_last_col;
    logic [11:0]           stage3_last_line;

    assign stage3_last_col  = {stage3_last_tile_x, 4'hf};
    assign stage3_last_line = {stage3_last_tile_y, 4'hf};

    for (genvar frame = 0; frame < 2; frame++) begin : g_frame
        logic               left_of_frame;
        logic               odd_left_of_frame;
        logic [12:0]        column_unclamped;
        logic [4:0]         column_fraction;
        logic               column_beyond;
        logic               column_equal;
        logic               past_right_even;
        logic               past_right_odd;
        logic [4:0]         column;
        logic               column_edge;
        logic [4:0]         even_x;
        logic [5:0]         odd_x;

        assign left_of_frame     = stage3_position_x[frame][18];
        assign odd_left_of_frame = left_of_frame && !(&stage3_position_x[frame][17:4]);
        assign column_unclamped  = stage3_position_x[frame][17:5];
        assign column_fraction   = stage3_position_x[frame][4:0];
        assign column_beyond     = !left_of_frame && (column_unclamped > {1'b0, stage3_last_col});
        assign column_equal      = !left_of_frame && (column_unclamped == {1'b0, stage3_last_col});
        assign past_right_even   = column_beyond || (column_equal && column_fraction > 5'd16);
        assign past_right_odd    = column_beyond || (column_equal && column_fraction != 5'd0);

        always_comb begin
            if (left_of_frame) begin
                column      = 5'd0;
                column_edge = 1'b0;
                even_x      = 5'd0;
                odd_x       = odd_left_of_frame ? 6'd0 : {2'b00, stage3_position_x[frame][3:0]};
            end else if (past_right_even) begin
                column      = stage3_last_col[4:0];
                column_edge = 1'b1;
                even_x      = 5'd16;
                odd_x       = 6'd16;
            end else begin
                column      = column_unclamped[4:0];
                column_edge = column_equal;
                even_x      = column_fraction;
                odd_x       = past_right_odd ? 6'd16 : {column_fraction[4], !column_fraction[4], column_fraction[3:0]};
            end
        end

        logic               above_frame;
        logic [12:0]        line_unclamped;
        logic [3:0]         line_fraction;
        logic               line_beyond;
        logic               line_equal;
        logic               past_bottom;
        logic [4:0]         line;
        logic               line_edge;
        logic [3:0]         fraction_y;

        assign above_frame    = stage3_position_y[frame][17];
        assign line_unclamped = stage3_position_y[frame][16:4];
        assign line_fraction  = stage3_position_y[frame][3:0];
        assign line_beyond    = !above_frame && (line_unclamped > {1'b0, stage3_last_line});
        assign line_equal     = !above_frame && (line_unclamped == {1'b0, stage3_last_line});
        assign past_bottom    = line_beyond || (line_equal && line_fraction != 4'd0);

        always_comb begin
            if (above_frame) begin
                line       = 5'd0;
                line_edge  = 1'b0;
                fraction_y = 4'd0;
            end else if (past_bottom) begin
                line       = stage3_last_line[4:0];
                line_edge  = 1'b1;
                fraction_y = 4'd0;
            end else begin
                line       = line_unclamped[4:0];
                line_edge  = line_equal;
                fraction_y = line_fraction;
            end
        end

        assign position[frame] = {column, column_edge, line, line_edge, even_x, odd_x, fraction_y};
    end

    // Output registers

    logic                core_valid;
    logic [RESULT_W-1:0] core_result;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            core_valid <= 1'b0;
        end else begin
            core_valid <= stage3_valid;
        end
    end

    always_ff @(posedge clk) begin
        core_result <= {stage3_tag, stage3_disagreement, position[0], position[1]};
    end

    // Extra delay stages

    logic [RESULT_W-1:0] result;

    if (EXTRA_STAGES == 0) begin : g_direct
        assign out_valid = core_valid;
        assign result    = core_result;
    end else begin : g_delay
        logic                delayed_valid  [EXTRA_STAGES];
        logic [RESULT_W-1:0] delayed_result [EXTRA_STAGES];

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
        assign result    = delayed_result[EXTRA_STAGES - 1];
    end

    assign {tag_out, disagreement,
            a_col, a_col_edge, a_line, a_line_edge, a_x0, a_x1, a_fy,
            b_col, b_col_edge, b_line, b_line_edge, b_x0, b_x1, b_fy} = result;

endmodule

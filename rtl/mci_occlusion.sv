// Occlusion classification

module mci_occlusion #(
    parameter int LATENCY = 1
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        in_valid,
    input  logic        in_cand,
    input  logic [62:0] interp_a,
    input  logic [62:0] interp_b,
    input  logic [7:0]  disagreement,
    input  logic [5:0]  phase,
    input  logic [7:0]  t_dis,
    input  logic [10:0] t_key,
    input  logic        sof,
    input  logic        sos,

    output logic        out_valid,
    output logic [62:0] sel_a,
    output logic [62:0] sel_b,
    output logic [6:0]  weight,
    output logic        occ,
    output logic        err,
    output logic        sof_out,
    output logic        sos_out
);

    localparam int CORE_LATENCY = 1;
    localparam int EXTRA_STAGES = LATENCY - CORE_LATENCY;
    localparam int RESULT_W     = 2 * 63 + 7 + 4;

    logic primary_load;
    logic background_load;

    assign primary_load    = in_valid && !in_cand;
    assign background_load = in_valid && in_cand;

    // Primary candidate: interpolants, key difference, edge and error

    logic primary_clk;

    mci_clock_gate u_gate_primary (
        .clk         (clk),
        .enable      (primary_load),
        .test_enable (scan_en),
        .gated_clk   (primary_clk)
    );

    // The key sums are compared when the background candidate arrives, so their differences are formed here.
    logic [10:0] key_total_a;
    logic [10:0] key_total_b;

    assign key_total_a = 11'(interp_a[49:40]) + 11'(interp_a[59:50]);
    assign key_total_b = 11'(interp_b[49:40]) + 11'(interp_b[59:50]);

    logic [62:0]        primary_a;
    logic [62:0]        primary_b;
    logic signed [11:0] primary_key_a_excess;
    logic signed [11:0] primary_key_b_excess;
    logic               primary_edge;
    logic               primary_error;

    always_ff @(posedge primary_clk) begin
        primary_a            <= interp_a;
        primary_b            <= interp_b;
        primary_key_a_excess <= $signed({1'b0, key_total_a}) - $signed({1'b0, key_total_b});
        primary_key_b_excess <= $signed({1'b0, key_total_b}) - $signed({1'b0, key_total_a});
        primary_edge         <= interp_a[60] | interp_a[61] | interp_b[60] | interp_b[61];
        primary_error        <= interp_a[62] | interp_b[62];
    end

    // Background candidate arrives: classify the pair

    logic occluding;
    logic covered;
    logic uncovered;

    assign occluding = (disagreement > t_dis) && primary_edge;
    assign covered   = occluding && (primary_key_a_excess > $signed({1'b0, t_key}));
    assign uncovered = occluding && (primary_key_b_excess > $signed({1'b0, t_key}));

    logic background_clk;

    mci_clock_gate u_gate_background (
        .clk         (clk),
        .enable      (background_load),
        .test_enable (scan_en),
        .gated_clk   (background_clk)
    );

    logic [62:0] background_a;
    logic [62:0] background_b;
    logic        class_occluded;
    logic [6:0]  class_weight;
    logic        class_error;
    logic        class_sof;
    logic        class_sos;

    always_ff @(posedge background_clk) begin
        background_a   <= interp_a;
        background_b   <= interp_b;
        class_occluded <= covered || uncovered;
        class_weight   <= uncovered ? 7'd64 : (covered ? 7'd0 : {1'b0, phase});
        class_error    <= primary_error | interp_a[62] | interp_b[62];
        class_sof      <= sof;
        class_sos      <= sos;
    end

    logic                core_valid;
    logic [RESULT_W-1:0] core_result;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            core_valid <= 1'b0;
        end else begin
            core_valid <= background_load;
        end
    end

    // Chosen candidate, read from the holding registers
    assign core_result = {class_occluded ? background_a : primary_a,
                          class_occluded ? background_b : primary_b,
                          class_weight,
                          class_occluded,
                          class_error,
                          class_sof,
                          class_sos};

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

    assign {sel_a, sel_b, weight, occ, err, sof_out, sos_out} = result;

endmodule

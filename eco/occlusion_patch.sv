// Late change logic on the frozen lane's signals

module mci_occlusion_patch (
    input  logic        uncovered,
    input  logic [61:0] primary_b_n,
    input  logic [61:0] background_a_old,
    input  logic [6:0]  class_weight_old,
    output logic [61:0] background_a_next,
    output logic [6:0]  class_weight_next
);

    // The frozen registers hold primary_b on QN, so the patch reads it inverted.
    logic [61:0] primary_b;
    logic [10:0] primary_key_total_b;
    logic [3:0]  primary_key_level;
    logic [6:0]  uncovered_weight;

    assign primary_b           = ~primary_b_n;
    assign primary_key_total_b = 11'(primary_b[49:40]) + 11'(primary_b[59:50]);
    assign primary_key_level   = primary_key_total_b[10:7];
    assign uncovered_weight    = 7'd64 - {1'b0, primary_key_level, 2'b00};

    // Bit 6 of the frozen weight is the uncovered flag itself, and every other pair keeps its old next state.
    assign background_a_next = uncovered ? primary_b : background_a_old;
    assign class_weight_next = uncovered ? uncovered_weight : class_weight_old;

endmodule

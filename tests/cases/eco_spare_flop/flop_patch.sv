// Spare flop case

module mci_occlusion_patch (
    input  logic       clk,
    input  logic [1:0] primary_b_n,
    output logic [1:0] class_weight_next
);

    logic [1:0] held;

    always_ff @(posedge clk) held <= ~primary_b_n;

    assign class_weight_next = held ^ ~primary_b_n;

endmodule

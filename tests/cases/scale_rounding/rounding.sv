// Vector scaling rounding bits

// Both scaled positions add the frame A product to a value whose low four
// bits are 8 and then shift right by four. CUT low bits of the product are
// cleared in the second sum, and ok tells whether both results still agree.
module scale_rounding #(
    parameter int CUT = 3
) (
    input  logic [11:0]        pos_x,
    input  logic signed [22:0] base_b_raw,
    input  logic signed [19:0] product,
    output logic               ok
);

    logic signed [22:0] base_b;
    logic signed [19:0] cut;

    assign base_b = {base_b_raw[22:4], 4'd8};
    assign cut    = (product >>> CUT) <<< CUT;

    assign ok = (19'(($signed({2'b00, pos_x, 9'd8}) + 23'(product)) >>> 4)
                 == 19'(($signed({2'b00, pos_x, 9'd8}) + 23'(cut)) >>> 4))
             && (19'((base_b + 23'(product)) >>> 4) == 19'((base_b + 23'(cut)) >>> 4));

endmodule

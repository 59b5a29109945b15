// Last reader clamp

// The window manager clamps a group's last reader column to 0 to 15, and
// gives 15 for the frame's last group. The cursor visits groups from the
// tile's first group, whose start lies at or before the leftmost reach
// unless that reach is clipped at the frame's right edge. ok tells whether
// a lower clamp at -1 gives the same column as the clamp at 0 for every
// group that the cursor visits. With FROM_FIRST at 0 the groups before the
// tile's first group count too.
module reader_clamp #(
    parameter int FROM_FIRST = 1
) (
    input  logic [7:0]         tile_x,
    input  logic [7:0]         last_tile_x,
    input  logic signed [10:0] reach_low,
    input  logic [8:0]         group,
    output logic               ok
);

    logic signed [13:0] col0;
    logic signed [13:0] last_col;
    logic signed [13:0] first_raw;
    logic [11:0]        first_col;
    logic [8:0]         first_group;
    logic [8:0]         last_group;
    logic signed [13:0] group_end;
    logic signed [13:0] raw;
    logic               visited;
    logic [3:0]         reference;
    logic [3:0]         variant;

    // First group of the tile, from the clipped leftmost reach
    assign col0        = $signed({2'b00, tile_x, 4'h0});
    assign last_col    = $signed({2'b00, last_tile_x, 4'hf});
    assign first_raw   = col0 + 14'(reach_low);
    assign first_col   = (first_raw < 14'sd0) ? 12'd0 : (first_raw > last_col) ? last_col[11:0] : first_raw[11:0];
    assign first_group = 9'(first_col >> 3);
    assign last_group  = {last_tile_x, 1'b1};

    // Groups that the cursor visits
    assign visited = (tile_x <= last_tile_x) && (group <= last_group) && (FROM_FIRST == 0 || group >= first_group);

    // Last reader as the window manager computes it
    assign group_end = $signed({2'b00, group, 3'b111}) - col0;
    assign raw       = group_end - 14'(reach_low);
    assign reference = (group == last_group || raw > 14'sd15) ? 4'd15 : (raw < 14'sd0) ? 4'd0 : raw[3:0];
    assign variant   = (group == last_group || raw > 14'sd15) ? 4'd15 : (raw < -14'sd1) ? 4'd0 : raw[3:0];
    assign ok        = !visited || (reference == variant);

endmodule

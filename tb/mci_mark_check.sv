// Steering mark check

// Each lane's tiles taken and not yet ended must fit the steering unit's ring of marks. The check is bound
// into the steering unit by tb/run_bench.sh and is not one of the design files' bench files, because sign-off
// runs that bench on netlists too and lets no bench reach inside the design.
module mci_mark_check #(
    parameter int LANES = mci_pkg::LANES
) (
    input logic             clk,
    input logic             rst_n,
    input logic [LANES-1:0] tile_taken,
    input logic [LANES-1:0] lo_valid,
    input logic [LANES-1:0] lo_ready
);

    localparam int MARKS = 16;
    localparam int TILE_WORDS = 256;

    int     taken[LANES];
    longint handed[LANES];
    int     most = 0;

    always @(posedge clk) begin
        for (int n = 0; n < LANES; n++) begin
            int open_tiles;
            if (rst_n !== 1'b1) begin
                taken[n] = 0;
                handed[n] = 0;
                continue;
            end
            if (lo_valid[n] === 1'b1 && lo_ready[n] === 1'b1)
                handed[n]++;
            if (tile_taken[n] !== 1'b1)
                continue;

            // Count the tile, and report each new largest count
            taken[n]++;
            open_tiles = taken[n] - int'(handed[n] / TILE_WORDS);
            if (open_tiles > most) begin
                most = open_tiles;
                $display("cycle %0d: lane %0d uses %0d of the %0d steering marks, the most so far", mci_tb.cycle, n,
                         open_tiles, MARKS);
            end
            if (open_tiles > MARKS)
                mci_tb.fail($sformatf("lane %0d holds %0d tiles between taking a header and handing its last word, more than the %0d steering marks",
                                      n, open_tiles, MARKS));
        end
    end

endmodule

bind mci_out_steer mci_mark_check #(.LANES(LANES)) u_mark_check (
    .clk        (clk),
    .rst_n      (rst_n),
    .tile_taken (tile_taken),
    .lo_valid   (lo_valid),
    .lo_ready   (lo_ready)
);

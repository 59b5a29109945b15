// Frame-end mark check

// Each lane's tiles taken and not yet ended at its link must fit the distributor's ring of marks. The check is
// bound into the distributor by tb/run_bench.sh and is not one of the design files' bench files, because
// sign-off runs that bench on netlists too and lets no bench reach inside the design.
module mci_mark_check #(
    parameter int LANES = mci_pkg::LANES
) (
    input logic             clk,
    input logic             rst_n,
    input logic [LANES-1:0] vin_valid,
    input logic [LANES-1:0] vin_ready,
    input logic             vin_header,
    input logic [LANES-1:0] tile_ended
);

    localparam int MARKS = 16;

    int taken[LANES];
    int ended[LANES];
    int most = 0;

    always @(posedge clk) begin
        for (int n = 0; n < LANES; n++) begin
            int open_tiles;
            if (rst_n !== 1'b1) begin
                taken[n] = 0;
                ended[n] = 0;
                continue;
            end
            if (tile_ended[n] === 1'b1)
                ended[n]++;
            if (vin_valid[n] !== 1'b1 || vin_ready[n] !== 1'b1 || vin_header !== 1'b1)
                continue;

            // Count the tile, and report each new largest count
            taken[n]++;
            open_tiles = taken[n] - ended[n];
            if (open_tiles > most) begin
                most = open_tiles;
                $display("cycle %0d: lane %0d uses %0d of the %0d frame-end marks, the most so far", mci_tb.cycle, n,
                         open_tiles, MARKS);
            end
            if (open_tiles > MARKS)
                mci_tb.fail($sformatf("lane %0d holds %0d tiles between taking a header and ending it at its link, more than the %0d frame-end marks",
                                      n, open_tiles, MARKS));
        end
    end

endmodule

bind mci_vec_dist mci_mark_check #(.LANES(LANES)) u_mark_check (
    .clk        (clk),
    .rst_n      (rst_n),
    .vin_valid  (vin_valid),
    .vin_ready  (vin_ready),
    .vin_header (vin_header),
    .tile_ended (tile_ended)
);

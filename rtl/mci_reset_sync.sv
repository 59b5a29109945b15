// Reset synchronizer and tree

module mci_reset_sync #(
    parameter int LANES = mci_pkg::LANES
) (
    input  logic             clk,
    input  logic             rst_n,
    output logic [LANES-1:0] lane_rst_n,
    output logic             north_rst_n,
    output logic             south_rst_n,
    output logic             reset_clear
);

    localparam int ROW_LANES = LANES / 2;

    logic sync_rst_n;
    logic north_branch_rst_n;
    logic south_branch_rst_n;

    // Synchronize both edges of the reset
    mci_sync #(
        .WIDTH (1)
    ) u_sync (
        .clk      (clk),
        .async_in (rst_n),
        .sync_out (sync_rst_n)
    );

    // Branch once per row
    always_ff @(posedge clk) begin
        north_branch_rst_n <= sync_rst_n;
        south_branch_rst_n <= sync_rst_n;
    end

    // Drive the north and south bands
    always_ff @(posedge clk) begin
        north_rst_n <= north_branch_rst_n;
        south_rst_n <= south_branch_rst_n;
    end

    // Flag a reset still on its way through the tree
    // A reset of two edges ends before the tree acts, so the read port must stay idle until the band has taken it.
    assign reset_clear = sync_rst_n & north_branch_rst_n & north_rst_n;

    // Drive each lane from its own register
    for (genvar n = 0; n < LANES; n++) begin : g_lane
        if (n < ROW_LANES) begin : g_north
            always_ff @(posedge clk) begin
                lane_rst_n[n] <= north_branch_rst_n;
            end
        end else begin : g_south
            always_ff @(posedge clk) begin
                lane_rst_n[n] <= south_branch_rst_n;
            end
        end
    end

endmodule

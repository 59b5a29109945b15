// Whimbrel-MCI top level

module mci_top #(
    parameter int LANES = mci_pkg::LANES
) (
    input  logic                clk,
    input  logic                rst_n,

    // AXI4 read port
    output logic [39:0]         axi_araddr,
    output logic                axi_arvalid,
    input  logic                axi_arready,
    input  logic [511:0]        axi_rdata,
    input  logic [1:0]          axi_rresp,
    input  logic                axi_rvalid,
    output logic                axi_rready,

    // vector stream
    input  logic [63:0]         vec_data,
    input  logic                vec_valid,
    output logic                vec_ready,

    // output links
    output logic [66*LANES-1:0] out_data,
    output logic [LANES-1:0]    out_valid,
    input  logic [LANES-1:0]    out_ready,

    // pass-through bus
    input  logic [591:0]        pt_in,
    output logic [591:0]        pt_out,

    // scan
    input  logic                scan_en,
    input  logic [4*LANES+3:0]  scan_in,
    output logic [4*LANES+3:0]  scan_out
);

    localparam int ROW_LANES = LANES / 2;
    localparam int GROUP     = 74;
    localparam int ROW_BITS  = 4 * GROUP;

    // Group g of one lane feeds group g + ROTATE of the next lane in its row
    localparam int ROTATE = (LANES == 8) ? 1 : 0;

    // Reset tree
    logic [LANES-1:0] lane_rst_n;
    logic             north_rst_n;
    logic             south_rst_n;
    logic             reset_clear;

    mci_reset_sync u_reset_sync (
        .clk         (clk),
        .rst_n       (rst_n),
        .lane_rst_n  (lane_rst_n),
        .north_rst_n (north_rst_n),
        .south_rst_n (south_rst_n),
        .reset_clear (reset_clear)
    );

    // Lane connections
    logic [LANES-1:0]          lreq_valid;
    logic [LANES-1:0]          lreq_ready;
    logic [LANES-1:0][39:0]    lreq_addr;
    logic [LANES-1:0]          ld_valid;
    logic [LANES-1:0]          ld_ready;
    logic [511:0]              ld_data;
    logic                      ld_err;
    logic [63:0]               vin_data;
    logic [LANES-1:0]          vin_valid;
    logic [LANES-1:0]          vin_ready;
    logic [LANES-1:0][65:0]    lo_data;
    logic [LANES-1:0]          lo_valid;
    logic [LANES-1:0]          lo_ready;
    logic [LANES-1:0][295:0]   ptw_in;
    logic [LANES-1:0][295:0]   pte_out;
    logic [3*LANES-1:0]        steer_map;
    logic [LANES-1:0]          tile_taken;
    logic                      tile_last;

    // Tile loader
    logic loader_arvalid;
    logic loader_rready;

    mci_tile_loader u_loader (
        .clk         (clk),
        .rst_n       (north_rst_n),
        .scan_en     (scan_en),
        .lreq_valid  (lreq_valid),
        .lreq_ready  (lreq_ready),
        .lreq_addr   (lreq_addr),
        .ld_valid    (ld_valid),
        .ld_ready    (ld_ready),
        .ld_data     (ld_data),
        .ld_err      (ld_err),
        .axi_araddr  (axi_araddr),
        .axi_arvalid (loader_arvalid),
        .axi_arready (axi_arready),
        .axi_rdata   (axi_rdata),
        .axi_rresp   (axi_rresp),
        .axi_rvalid  (axi_rvalid),
        .axi_rready  (loader_rready)
    );

    // Hold the read port idle from the fall of rst_n until the tree has passed the reset on
    // The synchronized reset acts only at the fifth edge, and a short reset may end before it does.
    assign axi_arvalid = loader_arvalid & rst_n & reset_clear;
    assign axi_rready = loader_rready & rst_n & reset_clear;

    // Vector distributor
    mci_vec_dist u_vec_dist (
        .clk        (clk),
        .rst_n      (north_rst_n),
        .scan_en    (scan_en),
        .vec_data   (vec_data),
        .vec_valid  (vec_valid),
        .vec_ready  (vec_ready),
        .vin_data   (vin_data),
        .vin_valid  (vin_valid),
        .vin_ready  (vin_ready),
        .tile_taken (tile_taken),
        .tile_last  (tile_last),
        .steer_map  (steer_map)
    );

    // Output steering
    mci_out_steer u_out_steer (
        .clk        (clk),
        .rst_n      (south_rst_n),
        .scan_en    (scan_en),
        .steer_map  (steer_map),
        .tile_taken (tile_taken),
        .tile_last  (tile_last),
        .lo_data    (lo_data),
        .lo_valid   (lo_valid),
        .lo_ready   (lo_ready),
        .out_data   (out_data),
        .out_valid  (out_valid),
        .out_ready  (out_ready)
    );

    // Map the pass-through into and out of each row, rotating the groups at each hop
    for (genvar row = 0; row < 2; row++) begin : g_row
        for (genvar g = 0; g < 4; g++) begin : g_group
            localparam int ENTRY = row * ROW_LANES;
            localparam int LAST  = ENTRY + ROW_LANES - 1;
            localparam int EXIT  = (g + ROTATE * (ROW_LANES - 1)) % 4;

            assign ptw_in[ENTRY][GROUP*g +: GROUP] = pt_in[ROW_BITS*row + GROUP*g +: GROUP];
            assign pt_out[ROW_BITS*row + GROUP*g +: GROUP] = pte_out[LAST][GROUP*EXIT +: GROUP];

            for (genvar j = 1; j < ROW_LANES; j++) begin : g_hop
                localparam int LANE = ENTRY + j;
                localparam int NEXT = (g + ROTATE) % 4;

                assign ptw_in[LANE][GROUP*NEXT +: GROUP] = pte_out[LANE-1][GROUP*g +: GROUP];
            end
        end
    end

    // Tie off the top's own chains, which the layout stitches
    assign scan_out[4*LANES +: 4] = 4'b0;

    // Lanes, north row then south row, west to east
    mci_lane u_lane0 (
        .clk        (clk),
        .rst_n      (lane_rst_n[0]),
        .lreq_valid (lreq_valid[0]),
        .lreq_ready (lreq_ready[0]),
        .lreq_addr  (lreq_addr[0]),
        .ld_valid   (ld_valid[0]),
        .ld_ready   (ld_ready[0]),
        .ld_data    (ld_data),
        .ld_err     (ld_err),
        .vin_data   (vin_data),
        .vin_valid  (vin_valid[0]),
        .vin_ready  (vin_ready[0]),
        .lo_data    (lo_data[0]),
        .lo_valid   (lo_valid[0]),
        .lo_ready   (lo_ready[0]),
        .ptw_in     (ptw_in[0]),
        .pte_out    (pte_out[0]),
        .scan_en    (scan_en),
        .scan_in    (scan_in[3:0]),
        .scan_out   (scan_out[3:0])
    );

    mci_lane u_lane1 (
        .clk        (clk),
        .rst_n      (lane_rst_n[1]),
        .lreq_valid (lreq_valid[1]),
        .lreq_ready (lreq_ready[1]),
        .lreq_addr  (lreq_addr[1]),
        .ld_valid   (ld_valid[1]),
        .ld_ready   (ld_ready[1]),
        .ld_data    (ld_data),
        .ld_err     (ld_err),
        .vin_data   (vin_data),
        .vin_valid  (vin_valid[1]),
        .vin_ready  (vin_ready[1]),
        .lo_data    (lo_data[1]),
        .lo_valid   (lo_valid[1]),
        .lo_ready   (lo_ready[1]),
        .ptw_in     (ptw_in[1]),
        .pte_out    (pte_out[1]),
        .scan_en    (scan_en),
        .scan_in    (scan_in[7:4]),
        .scan_out   (scan_out[7:4])
    );

    mci_lane u_lane2 (
        .clk        (clk),
        .rst_n      (lane_rst_n[2]),
        .lreq_valid (lreq_valid[2]),
        .lreq_ready (lreq_ready[2]),
        .lreq_addr  (lreq_addr[2]),
        .ld_valid   (ld_valid[2]),
        .ld_ready   (ld_ready[2]),
        .ld_data    (ld_data),
        .ld_err     (ld_err),
        .vin_data   (vin_data),
        .vin_valid  (vin_valid[2]),
        .vin_ready  (vin_ready[2]),
        .lo_data    (lo_data[2]),
        .lo_valid   (lo_valid[2]),
        .lo_ready   (lo_ready[2]),
        .ptw_in     (ptw_in[2]),
        .pte_out    (pte_out[2]),
        .scan_en    (scan_en),
        .scan_in    (scan_in[11:8]),
        .scan_out   (scan_out[11:8])
    );

    mci_lane u_lane3 (
        .clk        (clk),
        .rst_n      (lane_rst_n[3]),
        .lreq_valid (lreq_valid[3]),
        .lreq_ready (lreq_ready[3]),
        .lreq_addr  (lreq_addr[3]),
        .ld_valid   (ld_valid[3]),
        .ld_ready   (ld_ready[3]),
        .ld_data    (ld_data),
        .ld_err     (ld_err),
        .vin_data   (vin_data),
        .vin_valid  (vin_valid[3]),
        .vin_ready  (vin_ready[3]),
        .lo_data    (lo_data[3]),
        .lo_valid   (lo_valid[3]),
        .lo_ready   (lo_ready[3]),
        .ptw_in     (ptw_in[3]),
        .pte_out    (pte_out[3]),
        .scan_en    (scan_en),
        .scan_in    (scan_in[15:12]),
        .scan_out   (scan_out[15:12])
    );

    mci_lane u_lane4 (
        .clk        (clk),
        .rst_n      (lane_rst_n[4]),
        .lreq_valid (lreq_valid[4]),
        .lreq_ready (lreq_ready[4]),
        .lreq_addr  (lreq_addr[4]),
        .ld_valid   (ld_valid[4]),
        .ld_ready   (ld_ready[4]),
        .ld_data    (ld_data),
        .ld_err     (ld_err),
        .vin_data   (vin_data),
        .vin_valid  (vin_valid[4]),
        .vin_ready  (vin_ready[4]),
        .lo_data    (lo_data[4]),
        .lo_valid   (lo_valid[4]),
        .lo_ready   (lo_ready[4]),
        .ptw_in     (ptw_in[4]),
        .pte_out    (pte_out[4]),
        .scan_en    (scan_en),
        .scan_in    (scan_in[19:16]),
        .scan_out   (scan_out[19:16])
    );

    mci_lane u_lane5 (
        .clk        (clk),
        .rst_n      (lane_rst_n[5]),
        .lreq_valid (lreq_valid[5]),
        .lreq_ready (lreq_ready[5]),
        .lreq_addr  (lreq_addr[5]),
        .ld_valid   (ld_valid[5]),
        .ld_ready   (ld_ready[5]),
        .ld_data    (ld_data),
        .ld_err     (ld_err),
        .vin_data   (vin_data),
        .vin_valid  (vin_valid[5]),
        .vin_ready  (vin_ready[5]),
        .lo_data    (lo_data[5]),
        .lo_valid   (lo_valid[5]),
        .lo_ready   (lo_ready[5]),
        .ptw_in     (ptw_in[5]),
        .pte_out    (pte_out[5]),
        .scan_en    (scan_en),
        .scan_in    (scan_in[23:20]),
        .scan_out   (scan_out[23:20])
    );

    // Lanes 6 and 7 exist only in the eight-lane build
    if (LANES == 8) begin : g_eight
        mci_lane u_lane6 (
            .clk        (clk),
            .rst_n      (lane_rst_n[6]),
            .lreq_valid (lreq_valid[6]),
            .lreq_ready (lreq_ready[6]),
            .lreq_addr  (lreq_addr[6]),
            .ld_valid   (ld_valid[6]),
            .ld_ready   (ld_ready[6]),
            .ld_data    (ld_data),
            .ld_err     (ld_err),
            .vin_data   (vin_data),
            .vin_valid  (vin_valid[6]),
            .vin_ready  (vin_ready[6]),
            .lo_data    (lo_data[6]),
            .lo_valid   (lo_valid[6]),
            .lo_ready   (lo_ready[6]),
            .ptw_in     (ptw_in[6]),
            .pte_out    (pte_out[6]),
            .scan_en    (scan_en),
            .scan_in    (scan_in[27:24]),
            .scan_out   (scan_out[27:24])
        );

        mci_lane u_lane7 (
            .clk        (clk),
            .rst_n      (lane_rst_n[7]),
            .lreq_valid (lreq_valid[7]),
            .lreq_ready (lreq_ready[7]),
            .lreq_addr  (lreq_addr[7]),
            .ld_valid   (ld_valid[7]),
            .ld_ready   (ld_ready[7]),
            .ld_data    (ld_data),
            .ld_err     (ld_err),
            .vin_data   (vin_data),
            .vin_valid  (vin_valid[7]),
            .vin_ready  (vin_ready[7]),
            .lo_data    (lo_data[7]),
            .lo_valid   (lo_valid[7]),
            .lo_ready   (lo_ready[7]),
            .ptw_in     (ptw_in[7]),
            .pte_out    (pte_out[7]),
            .scan_en    (scan_en),
            .scan_in    (scan_in[31:28]),
            .scan_out   (scan_out[31:28])
        );
    end

endmodule

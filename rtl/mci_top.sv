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

endmodule

// Interpolator lane partition

module mci_lane #(
    parameter int REG_GROUPS = mci_pkg::PT_REG_GROUPS
) (
    input  logic         clk,
    input  logic         rst_n,

    // load request, one per source line
    output logic         lreq_valid,
    input  logic         lreq_ready,
    output logic [39:0]  lreq_addr,

    // load data
    input  logic         ld_valid,
    output logic         ld_ready,
    input  logic [511:0] ld_data,
    input  logic         ld_err,

    // vector input
    input  logic [63:0]  vin_data,
    input  logic         vin_valid,
    output logic         vin_ready,

    // output word
    output logic [65:0]  lo_data,
    output logic         lo_valid,
    input  logic         lo_ready,

    // pass-through
    input  logic [295:0] ptw_in,
    output logic [295:0] pte_out,

    // scan
    input  logic         scan_en,
    input  logic [3:0]   scan_in,
    output logic [3:0]   scan_out
);

endmodule

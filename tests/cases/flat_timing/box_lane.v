// The lane as an empty box: every port, no cell
module mci_lane (clk,
    ld_err,
    ld_ready,
    ld_valid,
    lo_ready,
    lo_valid,
    lreq_ready,
    lreq_valid,
    rst_n,
    scan_en,
    vin_ready,
    vin_valid,
    ld_data,
    lo_data,
    lreq_addr,
    pte_out,
    ptw_in,
    scan_in,
    scan_out,
    vin_data);
 input clk;
 input ld_err;
 output ld_ready;
 input ld_valid;
 input lo_ready;
 output lo_valid;
 input lreq_ready;
 output lreq_valid;
 input rst_n;
 input scan_en;
 output vin_ready;
 input vin_valid;
 input [511:0] ld_data;
 output [65:0] lo_data;
 output [39:0] lreq_addr;
 output [295:0] pte_out;
 input [295:0] ptw_in;
 input [3:0] scan_in;
 output [3:0] scan_out;
 input [63:0] vin_data;
endmodule

// Pass-through bus feed

module mci_ptfeed #(
    parameter int REG_GROUPS = 3
) (
    input  logic         clk,
    input  logic [295:0] ptw_in,
    output logic [295:0] pte_out
);

    localparam int GROUP_W = 74;

    for (genvar group = 0; group < 4; group++) begin : g_group
        if (group < REG_GROUPS) begin : g_registered
            always_ff @(posedge clk) begin
                pte_out[GROUP_W*group +: GROUP_W] <= ptw_in[GROUP_W*group +: GROUP_W];
            end
        end else begin : g_through
            assign pte_out[GROUP_W*group +: GROUP_W] = ptw_in[GROUP_W*group +: GROUP_W];
        end
    end

endmodule

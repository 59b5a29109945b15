// Behavioural models of the clock-gate cell and the SRAM macro

module ICGx1_ASAP7_75t_R (
    input  logic CLK,
    input  logic ENA,
    input  logic SE,
    output logic GCLK
);

    logic open_enable;

    always_latch
        if (!CLK)
            open_enable = ENA | SE;

    assign GCLK = CLK & open_enable;

endmodule

module fakeram_256x64 (
    input  logic        clk,
    input  logic        ce_in,
    input  logic        we_in,
    input  logic [7:0]  addr_in,
    input  logic [63:0] wd_in,
    output logic [63:0] rd_out
);

    logic [63:0] words [256];

    // Read data are unknown after a cycle without chip enable, as in the macro's own model
    always_ff @(posedge clk)
        if (ce_in) begin
            if (we_in)
                words[addr_in] <= wd_in;
            rd_out <= words[addr_in];
        end else begin
            rd_out <= 'x;
        end

endmodule

// Lane output buffer

module mci_out_fifo #(
    parameter int DEPTH = 8
) (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        push_valid,
    input  logic [65:0] push_data,

    output logic [65:0] lo_data,
    output logic        lo_valid,
    input  logic        lo_ready,

    output logic [3:0]  free_count
);

    // Entry 0 is the head and drives the port, so the words shift down on a pop.
    logic [65:0]      entry  [DEPTH];
    logic [DEPTH-1:0] filled;

    logic             pop;
    logic [DEPTH-1:0] remaining;
    logic [DEPTH-1:0] write_here;

    assign pop       = filled[0] && lo_ready;
    assign remaining = pop ? (filled >> 1) : filled;

    for (genvar index = 0; index < DEPTH; index++) begin : g_entry
        logic below_filled;

        if (index == 0) begin : g_head
            assign below_filled = 1'b1;
        end else begin : g_body
            assign below_filled = remaining[index - 1];
        end

        assign write_here[index] = push_valid && below_filled && !remaining[index];

        // Shift down on a pop, then take the pushed word at the first free entry
        if (index == DEPTH - 1) begin : g_tail
            always_ff @(posedge clk) begin
                if (write_here[index]) begin
                    entry[index] <= push_data;
                end
            end
        end else begin : g_shift
            always_ff @(posedge clk) begin
                if (write_here[index]) begin
                    entry[index] <= push_data;
                end else if (pop) begin
                    entry[index] <= entry[index + 1];
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            filled     <= '0;
            free_count <= 4'(DEPTH);
        end else begin
            filled     <= remaining | write_here;
            free_count <= free_count + 4'(pop) - 4'(push_valid);
        end
    end

    assign lo_data  = entry[0];
    assign lo_valid = filled[0];

endmodule

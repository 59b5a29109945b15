// Lane output buffer

module mci_out_fifo #(
    parameter int DEPTH = 8
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        push_valid,
    input  logic [65:0] push_data,

    output logic [65:0] lo_data,
    output logic        lo_valid,
    input  logic        lo_ready,

    output logic [3:0]  free_count
);

    // The head word sits in its own register on the port, and the words
    // behind it wait in a ring, so a pop moves pointers and not words.
    localparam int RING_DEPTH = DEPTH - 1;
    localparam int POINTER_W  = $clog2(RING_DEPTH);
    localparam int COUNT_W    = $clog2(RING_DEPTH + 1);

    logic                 pop;
    logic                 head_load;
    logic                 ring_empty;
    logic                 ring_take;
    logic                 ring_put;
    logic [POINTER_W-1:0] ring_write;
    logic [POINTER_W-1:0] ring_read;
    logic [COUNT_W-1:0]   ring_count;
    logic [65:0]          ring_word [RING_DEPTH];

    assign pop        = lo_valid && lo_ready;
    assign head_load  = pop || !lo_valid;
    assign ring_empty = (ring_count == '0);

    // A pushed word goes straight to the head when the ring is empty
    assign ring_take = head_load && !ring_empty;
    assign ring_put  = push_valid && !(head_load && ring_empty);

    // Ring entries; the entry at the write pointer is free, so it may take
    // every pushed word, and only the pointer decides whether it stays
    for (genvar index = 0; index < RING_DEPTH; index++) begin : g_ring
        logic entry_clk;

        mci_clock_gate u_gate (
            .clk         (clk),
            .enable      (push_valid && (ring_write == POINTER_W'(index))),
            .test_enable (scan_en),
            .gated_clk   (entry_clk)
        );

        logic [65:0] word;

        always_ff @(posedge entry_clk) begin
            word <= push_data;
        end

        assign ring_word[index] = word;
    end

    function automatic logic [POINTER_W-1:0] next_pointer(input logic [POINTER_W-1:0] pointer);
        return (pointer == POINTER_W'(RING_DEPTH - 1)) ? '0 : pointer + 1'b1;
    endfunction

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            ring_write <= '0;
            ring_read  <= '0;
            ring_count <= '0;
        end else begin
            if (ring_put) begin
                ring_write <= next_pointer(ring_write);
            end
            if (ring_take) begin
                ring_read <= next_pointer(ring_read);
            end
            ring_count <= ring_count + COUNT_W'(ring_put) - COUNT_W'(ring_take);
        end
    end

    // Head register
    logic head_clk;

    mci_clock_gate u_gate_head (
        .clk         (clk),
        .enable      (head_load && (push_valid || !ring_empty)),
        .test_enable (scan_en),
        .gated_clk   (head_clk)
    );

    always_ff @(posedge head_clk) begin
        lo_data <= ring_empty ? push_data : ring_word[ring_read];
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            lo_valid   <= 1'b0;
            free_count <= 4'(DEPTH);
        end else begin
            if (head_load) begin
                lo_valid <= push_valid || !ring_empty;
            end
            free_count <= free_count + 4'(pop) - 4'(push_valid);
        end
    end

endmodule

// Source frame window store

module mci_frame_store #(
    parameter int SIDE_W = 15
) (
    input  logic              clk,
    input  logic              rst_n,
    input  logic              scan_en,

    // beat landing
    input  logic              load_valid,
    input  logic [511:0]      load_data,
    input  logic              load_err,
    input  logic [4:0]        load_row,
    input  logic [1:0]        load_group,
    output logic [1:0]        entry_busy,
    output logic [1:0]        beat_done,

    // next bank cycle is a write slot
    input  logic              write_slot,

    // neighbourhood read
    input  logic              in_valid,
    input  logic [4:0]        col,
    input  logic              col_edge,
    input  logic [4:0]        line,
    input  logic              line_edge,
    input  logic [SIDE_W-1:0] side_in,
    output logic              out_valid,
    output logic [63:0]       w00,
    output logic [63:0]       w01,
    output logic [63:0]       w10,
    output logic [63:0]       w11,
    output logic [SIDE_W-1:0] side_out
);

    // Landing buffer, one beat per line parity
    logic [511:0] entry_data  [2];
    logic         entry_err   [2];
    logic [3:0]   entry_row   [2];
    logic [1:0]   entry_group [2];
    logic [1:0]   entry_index [2];
    logic [1:0]   entry_last;

    for (genvar parity = 0; parity < 2; parity++) begin : g_entry
        logic         capture;
        logic         capture_clk;
        logic [511:0] data;
        logic         err;
        logic [3:0]   row;
        logic [1:0]   group;

        assign capture = load_valid && (load_row[0] == parity[0]);

        mci_clock_gate u_gate (
            .clk         (clk),
            .enable      (capture),
            .test_enable (scan_en),
            .gated_clk   (capture_clk)
        );

        always_ff @(posedge capture_clk) begin
            data  <= load_data;
            err   <= load_err;
            row   <= load_row[4:1];
            group <= load_group;
        end

        assign entry_data[parity]  = data;
        assign entry_err[parity]   = err;
        assign entry_row[parity]   = row;
        assign entry_group[parity] = group;

        // Step through the four word pairs in the write slots
        assign entry_last[parity] = entry_busy[parity] && write_slot && (entry_index[parity] == 2'd3);

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                entry_busy[parity]  <= 1'b0;
                entry_index[parity] <= 2'd0;
            end else if (capture) begin
                entry_busy[parity]  <= 1'b1;
                entry_index[parity] <= 2'd0;
            end else if (entry_busy[parity] && write_slot) begin
                entry_busy[parity]  <= !entry_last[parity];
                entry_index[parity] <= entry_index[parity] + 2'd1;
            end
        end
    end

    // Report each beat once its last words are in the banks
    logic [1:0] beat_written;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            beat_written <= 2'b00;
            beat_done    <= 2'b00;
        end else begin
            beat_written <= entry_last;
            beat_done    <= beat_written;
        end
    end

    // Row and slot pairs of c + 1 and r + 1
    logic [3:0] next_col;
    logic [3:0] next_line;

    assign next_col  = col[4:1] + 4'(col[0]);
    assign next_line = line[4:1] + 4'(line[0]);

    // Bank address stage
    logic [3:0] bank_ce;
    logic [3:0] bank_we;
    logic [7:0] bank_addr  [4];
    logic [1:0] write_word [2];

    for (genvar bank = 0; bank < 4; bank++) begin : g_address
        localparam logic ROW_PARITY = bank[1];
        localparam logic COL_PARITY = bank[0];

        logic [3:0] read_row;
        logic [3:0] read_slot;

        assign read_row  = (line[0] == ROW_PARITY) ? line[4:1] : next_line;
        assign read_slot = (col[0] == COL_PARITY) ? col[4:1] : next_col;

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                bank_ce[bank] <= 1'b0;
                bank_we[bank] <= 1'b0;
            end else if (write_slot) begin
                bank_ce[bank] <= entry_busy[ROW_PARITY];
                bank_we[bank] <= entry_busy[ROW_PARITY];
            end else begin
                bank_ce[bank] <= in_valid;
                bank_we[bank] <= 1'b0;
            end
        end

        always_ff @(posedge clk) begin
            if (write_slot) begin
                bank_addr[bank] <= {entry_row[ROW_PARITY], entry_group[ROW_PARITY], entry_index[ROW_PARITY]};
            end else begin
                bank_addr[bank] <= {read_row, read_slot};
            end
        end
    end

    always_ff @(posedge clk) begin
        write_word[0] <= entry_index[0];
        write_word[1] <= entry_index[1];
    end

    // Banks: index {row parity, slot parity}
    logic [63:0] bank_rdata [4];

    for (genvar bank = 0; bank < 4; bank++) begin : g_bank
        localparam logic ROW_PARITY = bank[1];
        localparam logic COL_PARITY = bank[0];

        logic [61:0] word;
        logic [63:0] wdata;

        // Bits 63:62 of a stored word: zero and the beat's error mark
        assign word  = entry_data[ROW_PARITY][128*write_word[ROW_PARITY] + 64*COL_PARITY +: 62];
        assign wdata = {1'b0, entry_err[ROW_PARITY], word};

        mci_sram u_sram (
            .clk   (clk),
            .ce    (bank_ce[bank]),
            .we    (bank_we[bank]),
            .addr  (bank_addr[bank]),
            .wdata (wdata),
            .rdata (bank_rdata[bank])
        );
    end

    // Neighbour selects; an edge neighbour takes the word of (c, r)
    logic              address_valid;
    logic [1:0]        select_address [4];
    logic [SIDE_W-1:0] side_address;
    logic              address_clk;

    mci_clock_gate u_gate_address (
        .clk         (clk),
        .enable      (in_valid),
        .test_enable (scan_en),
        .gated_clk   (address_clk)
    );

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            address_valid <= 1'b0;
        end else begin
            address_valid <= in_valid;
        end
    end

    always_ff @(posedge address_clk) begin
        select_address[0] <= {line[0], col[0]};
        select_address[1] <= {line[0], col[0] ^ !col_edge};
        select_address[2] <= {line[0] ^ !line_edge, col[0]};
        select_address[3] <= {line[0] ^ !line_edge, col[0] ^ !col_edge};
        side_address      <= side_in;
    end

    // Bank cycle
    logic              bank_valid;
    logic [1:0]        select_bank [4];
    logic [SIDE_W-1:0] side_bank;
    logic              bank_clk;

    mci_clock_gate u_gate_bank (
        .clk         (clk),
        .enable      (address_valid),
        .test_enable (scan_en),
        .gated_clk   (bank_clk)
    );

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            bank_valid <= 1'b0;
        end else begin
            bank_valid <= address_valid;
        end
    end

    always_ff @(posedge bank_clk) begin
        select_bank <= select_address;
        side_bank   <= side_address;
    end

    // Alignment muxes into the output register
    logic output_clk;

    mci_clock_gate u_gate_output (
        .clk         (clk),
        .enable      (bank_valid),
        .test_enable (scan_en),
        .gated_clk   (output_clk)
    );

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
        end else begin
            out_valid <= bank_valid;
        end
    end

    always_ff @(posedge output_clk) begin
        w00      <= bank_rdata[select_bank[0]];
        w01      <= bank_rdata[select_bank[1]];
        w10      <= bank_rdata[select_bank[2]];
        w11      <= bank_rdata[select_bank[3]];
        side_out <= side_bank;
    end

endmodule

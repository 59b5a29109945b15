// Tile loader

module mci_tile_loader #(
    parameter int LANES = mci_pkg::LANES
) (
    input  logic                   clk,
    input  logic                   rst_n,
    input  logic                   scan_en,

    // lane load requests
    input  logic [LANES-1:0]       lreq_valid,
    output logic [LANES-1:0]       lreq_ready,
    input  logic [LANES-1:0][39:0] lreq_addr,

    // load data to the lanes
    output logic [LANES-1:0]       ld_valid,
    input  logic [LANES-1:0]       ld_ready,
    output logic [511:0]           ld_data,
    output logic                   ld_err,

    // AXI4 read port
    output logic [39:0]            axi_araddr,
    output logic                   axi_arvalid,
    input  logic                   axi_arready,
    input  logic [511:0]           axi_rdata,
    input  logic [1:0]             axi_rresp,
    input  logic                   axi_rvalid,
    output logic                   axi_rready
);

    localparam int LANE_BITS    = $clog2(LANES);
    localparam int QUEUE_DEPTH  = 128;
    localparam int QUEUE_BITS   = $clog2(QUEUE_DEPTH);
    localparam int BUFFER_DEPTH = 8;
    localparam int BUFFER_BITS  = $clog2(BUFFER_DEPTH);
    localparam int SPACING      = 4;

    function automatic logic [LANES-1:0] lowest_set(input logic [LANES-1:0] bits);
        logic below;
        below = 1'b0;
        for (int n = 0; n < LANES; n++) begin
            lowest_set[n] = bits[n] & ~below;
            below = below | bits[n];
        end
    endfunction

    // Hold one request per lane
    logic [LANES-1:0]       slot_free;
    logic [LANES-1:0]       slot_take;
    logic [LANES-1:0]       slot_gclk;
    logic [LANES-1:0][39:6] slot_addr;
    logic [LANES-1:0]       grant;

    assign lreq_ready = slot_free;
    assign slot_take = lreq_valid & slot_free;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            slot_free <= '1;
        end else begin
            slot_free <= (slot_free & ~lreq_valid) | grant;
        end
    end

    // Capture each lane's beat address
    for (genvar n = 0; n < LANES; n++) begin : g_slot
        mci_clock_gate u_gate (
            .clk         (clk),
            .enable      (slot_take[n]),
            .test_enable (scan_en),
            .gated_clk   (slot_gclk[n])
        );

        logic [39:6] address;

        always_ff @(posedge slot_gclk[n]) begin
            address <= lreq_addr[n][39:6];
        end

        assign slot_addr[n] = address;
    end

    // Arbitrate
    logic [LANES-1:0]       pending;
    logic [LANES-1:0][2:0]  age;
    logic [LANES-1:0]       recent;
    logic [LANES-1:0]       eligible;
    logic [LANES-1:0]       eligible_above;
    logic [LANES-1:0]       above_last;
    logic [LANES-1:0]       choice;
    logic                   issue_room;
    logic                   address_room;
    logic                   queue_room;

    assign pending = ~slot_free;

    // Pass over a lane granted within SPACING cycles, even when no other lane waits. A lane lands the lines of
    // one frame at most every five cycles (one landing entry for each line parity, ten cycles each), and the
    // return buffer hands beats out in order, so a faster run of one lane's beats would hold every lane's
    // beats behind it once other lanes' requests arrive.
    for (genvar n = 0; n < LANES; n++) begin : g_eligible
        assign recent[n] = age[n] != 3'd0;
        assign eligible[n] = pending[n] & ~recent[n];
    end

    // Grant round robin from the lane after the last grant
    assign eligible_above = eligible & above_last;
    assign choice = (eligible_above != '0) ? lowest_set(eligible_above) : lowest_set(eligible);
    assign issue_room = address_room & queue_room;
    assign grant = issue_room ? choice : '0;

    // Remember the lanes after the last grant
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            above_last <= '1;
        end else if (grant != '0) begin
            for (int n = 0; n < LANES; n++) begin
                above_last[n] <= (grant & ((LANES'(1) << n) - LANES'(1))) != '0;
            end
        end
    end

    // Count down from each lane's grant
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            age <= '0;
        end else begin
            for (int n = 0; n < LANES; n++) begin
                if (grant[n]) begin
                    age[n] <= 3'(SPACING);
                end else if (age[n] != 3'd0) begin
                    age[n] <= age[n] - 3'd1;
                end
            end
        end
    end

    // Register the grant, then select its address
    logic [LANES-1:0]     granted;
    logic                 granted_valid;
    logic [LANE_BITS-1:0] granted_lane;
    logic [39:6]          granted_addr;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            granted <= '0;
            granted_valid <= 1'b0;
        end else begin
            granted <= grant;
            granted_valid <= grant != '0;
        end
    end

    always_comb begin
        granted_lane = '0;
        granted_addr = '0;
        for (int n = 0; n < LANES; n++) begin
            granted_lane = granted_lane | ({LANE_BITS{granted[n]}} & LANE_BITS'(n));
            granted_addr = granted_addr | ({34{granted[n]}} & slot_addr[n]);
        end
    end

    // Queue three addresses: the head drives the port and two wait in a
    // ring behind it, so a handshake moves pointers and not addresses
    logic        ar_pop;
    logic        ar_head_load;
    logic        ar_ring_empty;
    logic        ar_ring_take;
    logic        ar_ring_put;
    logic        ar_ring_write;
    logic        ar_ring_read;
    logic [1:0]  ar_ring_count;
    logic [39:6] ar_ring [2];
    logic [39:6] ar_head;
    logic        ar_head_gclk;

    assign ar_pop        = axi_arvalid & axi_arready;
    assign ar_head_load  = ar_pop | ~axi_arvalid;
    assign ar_ring_empty = ar_ring_count == 2'd0;
    assign ar_ring_take  = ar_head_load & ~ar_ring_empty;
    assign ar_ring_put   = granted_valid & ~(ar_head_load & ar_ring_empty);

    // Grant only when the queue has room for the granted request as well
    assign address_room = ~(axi_arvalid & ar_ring_count == 2'd2)
                        & ~(granted_valid & (ar_ring_count == 2'd2 | (axi_arvalid & ar_ring_count == 2'd1)));

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            axi_arvalid   <= 1'b0;
            ar_ring_write <= 1'b0;
            ar_ring_read  <= 1'b0;
            ar_ring_count <= 2'd0;
        end else begin
            if (ar_head_load) begin
                axi_arvalid <= granted_valid | ~ar_ring_empty;
            end
            if (ar_ring_put) begin
                ar_ring_write <= ~ar_ring_write;
            end
            if (ar_ring_take) begin
                ar_ring_read <= ~ar_ring_read;
            end
            ar_ring_count <= ar_ring_count + 2'(ar_ring_put) - 2'(ar_ring_take);
        end
    end

    // The entry at the write pointer is free, so it takes every granted address
    for (genvar k = 0; k < 2; k++) begin : g_address
        logic        gclk;
        logic [39:6] address;

        mci_clock_gate u_gate (
            .clk         (clk),
            .enable      (granted_valid & (ar_ring_write == k[0])),
            .test_enable (scan_en),
            .gated_clk   (gclk)
        );

        always_ff @(posedge gclk) begin
            address <= granted_addr;
        end

        assign ar_ring[k] = address;
    end

    mci_clock_gate u_ar_head_gate (
        .clk         (clk),
        .enable      (ar_head_load & (granted_valid | ~ar_ring_empty)),
        .test_enable (scan_en),
        .gated_clk   (ar_head_gclk)
    );

    always_ff @(posedge ar_head_gclk) begin
        ar_head <= ar_ring_empty ? granted_addr : ar_ring[ar_ring_read];
    end

    assign axi_araddr = {ar_head, 6'd0};

    // Queue the lane of every outstanding read, in issue order
    logic [LANE_BITS-1:0]  lane_queue [QUEUE_DEPTH];
    logic [QUEUE_BITS-1:0] queue_write;
    logic [QUEUE_BITS-1:0] queue_read;
    logic [QUEUE_BITS:0]   queue_count;
    logic                  beat_take;

    assign beat_take = axi_rvalid & axi_rready;
    assign queue_room = queue_count < (QUEUE_BITS + 1)'(QUEUE_DEPTH - 1)
                        | (queue_count == (QUEUE_BITS + 1)'(QUEUE_DEPTH - 1) & ~granted_valid);

    // Write each lane a cycle after its grant, from registers; its beat
    // can return at the earliest in the cycle after that write
    logic                  lane_write_valid;
    logic [QUEUE_BITS-1:0] lane_write_index;
    logic [LANE_BITS-1:0]  lane_write_lane;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            lane_write_valid <= 1'b0;
        end else begin
            lane_write_valid <= granted_valid;
        end
    end

    always_ff @(posedge clk) begin
        lane_write_index <= queue_write;
        lane_write_lane  <= granted_lane;
    end

    always_ff @(posedge clk) begin
        if (lane_write_valid) begin
            lane_queue[lane_write_index] <= lane_write_lane;
        end
    end

    // Count outstanding reads
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            queue_write <= '0;
            queue_read <= '0;
            queue_count <= '0;
        end else begin
            if (granted_valid) begin
                queue_write <= queue_write + 1'b1;
            end
            if (beat_take) begin
                queue_read <= queue_read + 1'b1;
            end
            if (granted_valid && !beat_take) begin
                queue_count <= queue_count + 1'b1;
            end else if (!granted_valid && beat_take) begin
                queue_count <= queue_count - 1'b1;
            end
        end
    end

    // Write the return buffer straight from the port
    logic [BUFFER_DEPTH-1:0]                buffer_gclk;
    logic [BUFFER_DEPTH-1:0][511:0]         buffer_data;
    logic [BUFFER_DEPTH-1:0]                buffer_err;
    logic [BUFFER_DEPTH-1:0][LANE_BITS-1:0] buffer_lane;
    logic [BUFFER_BITS-1:0]                 buffer_write;
    logic [BUFFER_BITS-1:0]                 buffer_read;
    logic [BUFFER_BITS:0]                   buffer_count;
    logic                                   deliver;

    for (genvar k = 0; k < BUFFER_DEPTH; k++) begin : g_buffer
        mci_clock_gate u_gate (
            .clk         (clk),
            .enable      (beat_take && buffer_write == BUFFER_BITS'(k)),
            .test_enable (scan_en),
            .gated_clk   (buffer_gclk[k])
        );

        logic [511:0]         data;
        logic                 err;
        logic [LANE_BITS-1:0] lane;

        always_ff @(posedge buffer_gclk[k]) begin
            data <= axi_rdata;
            err <= axi_rresp != 2'b00;
            lane <= lane_queue[queue_read];
        end

        assign buffer_data[k] = data;
        assign buffer_err[k] = err;
        assign buffer_lane[k] = lane;
    end

    // Track the return buffer and axi_rready
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            buffer_write <= '0;
            buffer_read <= '0;
            buffer_count <= '0;
            axi_rready <= 1'b0;
        end else begin
            if (beat_take) begin
                buffer_write <= buffer_write + 1'b1;
            end
            if (deliver) begin
                buffer_read <= buffer_read + 1'b1;
            end
            if (beat_take && !deliver) begin
                buffer_count <= buffer_count + 1'b1;
            end else if (!beat_take && deliver) begin
                buffer_count <= buffer_count - 1'b1;
            end
            // Keep one entry spare for the beat that may arrive at this same edge
            axi_rready <= (buffer_count - (BUFFER_BITS + 1)'(deliver)) <= (BUFFER_BITS + 1)'(BUFFER_DEPTH - 2);
        end
    end

    // Hand the head beat to its lane from one register set
    logic ld_held;
    logic ld_gclk;

    assign ld_held = (ld_valid & ~ld_ready) != '0;
    assign deliver = (buffer_count != '0) & ~ld_held;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            ld_valid <= '0;
        end else if (deliver) begin
            for (int n = 0; n < LANES; n++) begin
                ld_valid[n] <= buffer_lane[buffer_read] == LANE_BITS'(n);
            end
        end else begin
            ld_valid <= ld_valid & ~ld_ready;
        end
    end

    mci_clock_gate u_ld_gate (
        .clk         (clk),
        .enable      (deliver),
        .test_enable (scan_en),
        .gated_clk   (ld_gclk)
    );

    always_ff @(posedge ld_gclk) begin
        ld_data <= buffer_data[buffer_read];
        ld_err <= buffer_err[buffer_read];
    end

endmodule

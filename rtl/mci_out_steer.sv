// Output steering

module mci_out_steer #(
    parameter int LANES = mci_pkg::LANES
) (
    input  logic                   clk,
    input  logic                   rst_n,
    input  logic                   scan_en,

    // steering map, and the tile headers that the lanes took with their frame's last tile marked
    input  logic [3*LANES-1:0]     steer_map,
    input  logic [LANES-1:0]       tile_taken,
    input  logic                   tile_last,

    // lane outputs
    input  logic [LANES-1:0][65:0] lo_data,
    input  logic [LANES-1:0]       lo_valid,
    output logic [LANES-1:0]       lo_ready,

    // output links
    output logic [66*LANES-1:0]    out_data,
    output logic [LANES-1:0]       out_valid,
    input  logic [LANES-1:0]       out_ready
);

    // Every tile is 256 words. A lane holds at most eight tiles between taking a header and handing the tile's
    // last word: four headers in its 32-word queue, two tiles in issue, and the words of two in its pipeline and
    // output buffer. The marks keep twice that; the bench checks that none is overwritten before it is read.
    localparam int TILE_WORDS = 256;
    localparam int MARKS      = 16;

    // Track the link of each lane
    logic [LANES-1:0][2:0] lane_link;
    logic [LANES-1:0][2:0] map_link;
    logic [LANES-1:0]      parked;
    logic [LANES-1:0]      moving;
    logic [LANES-1:0]      take;
    logic [LANES-1:0]      under_way;

    // Track link owners and buffers
    logic [LANES-1:0][LANES-1:0] owner;
    logic [LANES-1:0][LANES-1:0] pick;
    logic [LANES-1:0]            link_ready;
    logic [LANES-1:0]            link_valid;
    logic [LANES-1:0][65:0]      link_word;

    assign map_link = steer_map;

    // A lane whose map entry differs gives up its link as soon as it has no frame under way: from reset, or once
    // it has handed the last word of its frame to the link. A lane that has handed the SOF word of a frame
    // finishes that frame on the link. Having given up its link, the lane holds its next word and waits for the
    // link that its entry names.
    for (genvar n = 0; n < LANES; n++) begin : g_lane
        logic [LANES-1:0]                picked;
        logic                            word_fits;
        logic                            handed;
        logic                            tile_end;
        logic [$clog2(TILE_WORDS)-1:0]   word_count;
        logic [MARKS-1:0]                last_mark;
        logic [$clog2(MARKS)-1:0]        mark_write;
        logic [$clog2(MARKS)-1:0]        mark_read;

        assign moving[n] = ~under_way[n] & ~lo_ready[n] & ~parked[n] & (map_link[n] != lane_link[n]);

        for (genvar k = 0; k < LANES; k++) begin : g_link
            assign picked[k] = pick[k][n];
        end

        assign take[n] = picked != '0;

        // Raise lo_ready for one cycle on a word seen the cycle before, so no lane input reaches lo_ready
        assign word_fits = lo_valid[n] & ~lo_ready[n] & ~parked[n] & ~moving[n] & link_ready[lane_link[n]];

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                lo_ready[n] <= 1'b0;
            end else begin
                lo_ready[n] <= word_fits;
            end
        end

        // Mark each tile that the lane takes, in order, as its frame's last tile or not
        always_ff @(posedge clk) begin
            if (!rst_n) begin
                mark_write <= '0;
            end else if (tile_taken[n]) begin
                mark_write <= mark_write + 1'b1;
            end
        end

        always_ff @(posedge clk) begin
            if (tile_taken[n]) begin
                last_mark[mark_write] <= tile_last;
            end
        end

        // Count the words handed to the link; the last word of the frame's last tile ends the frame
        assign handed = lo_valid[n] & lo_ready[n];
        assign tile_end = handed & (word_count == '1);

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                word_count <= '0;
                mark_read <= '0;
                under_way[n] <= 1'b0;
            end else if (handed) begin
                word_count <= word_count + 1'b1;
                mark_read <= mark_read + $clog2(MARKS)'(tile_end);
                under_way[n] <= ~(tile_end & last_mark[mark_read]);
            end
        end

        // Give up the link, then take the new one
        always_ff @(posedge clk) begin
            if (!rst_n) begin
                lane_link[n] <= 3'(n);
                parked[n] <= 1'b0;
            end else if (take[n]) begin
                lane_link[n] <= map_link[n];
                parked[n] <= 1'b0;
            end else if (moving[n]) begin
                parked[n] <= 1'b1;
            end
        end

        // Owner flags are kept as registers, since they select 66 data bits on every link
        for (genvar k = 0; k < LANES; k++) begin : g_owner
            always_ff @(posedge clk) begin
                if (!rst_n) begin
                    owner[k][n] <= k == n;
                end else if (take[n]) begin
                    owner[k][n] <= map_link[n] == 3'(k);
                end else if (moving[n]) begin
                    owner[k][n] <= 1'b0;
                end
            end
        end
    end

    // A free link goes to the lowest parked lane that waits for it
    for (genvar k = 0; k < LANES; k++) begin : g_pick
        logic [LANES-1:0] waiting;
        logic             below;

        always_comb begin
            for (int n = 0; n < LANES; n++) begin
                waiting[n] = parked[n] & (map_link[n] == 3'(k)) & (owner[k] == '0);
            end
            below = 1'b0;
            for (int n = 0; n < LANES; n++) begin
                pick[k][n] = waiting[n] & ~below;
                below = below | waiting[n];
            end
        end
    end

    // Select each link's input from its owner
    always_comb begin
        for (int k = 0; k < LANES; k++) begin
            link_valid[k] = 1'b0;
            link_word[k] = '0;
            for (int n = 0; n < LANES; n++) begin
                link_valid[k] = link_valid[k] | (owner[k][n] & lo_valid[n] & lo_ready[n]);
                link_word[k] = link_word[k] | ({66{owner[k][n]}} & lo_data[n]);
            end
        end
    end

    // Buffer two words on each link
    for (genvar k = 0; k < LANES; k++) begin : g_skid
        logic        head_valid;
        logic        spare_valid;
        logic [65:0] head_word;
        logic [65:0] spare_word;
        logic        accept;
        logic        head_open;
        logic        head_gclk;
        logic        spare_gclk;

        // The spare entry is always free when a lane transfer arrives, because lo_ready was raised on it
        assign link_ready[k] = ~spare_valid;
        assign accept = link_valid[k];
        assign head_open = ~head_valid | out_ready[k];

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                head_valid <= 1'b0;
                spare_valid <= 1'b0;
            end else begin
                head_valid <= ~head_open | spare_valid | accept;
                spare_valid <= ~head_open & (spare_valid | accept);
            end
        end

        mci_clock_gate u_head_gate (
            .clk         (clk),
            .enable      (head_open & (spare_valid | accept)),
            .test_enable (scan_en),
            .gated_clk   (head_gclk)
        );

        mci_clock_gate u_spare_gate (
            .clk         (clk),
            .enable      (accept & ~head_open),
            .test_enable (scan_en),
            .gated_clk   (spare_gclk)
        );

        always_ff @(posedge head_gclk) begin
            head_word <= spare_valid ? spare_word : link_word[k];
        end

        always_ff @(posedge spare_gclk) begin
            spare_word <= link_word[k];
        end

        assign out_valid[k] = head_valid;
        assign out_data[66*k +: 66] = head_word;
    end

endmodule

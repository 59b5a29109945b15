// Vector and configuration distributor

module mci_vec_dist #(
    parameter int LANES = mci_pkg::LANES
) (
    input  logic                 clk,
    input  logic                 rst_n,
    input  logic                 scan_en,

    // vector stream
    input  logic [63:0]          vec_data,
    input  logic                 vec_valid,
    output logic                 vec_ready,

    // lane vector inputs
    output logic [63:0]          vin_data,
    output logic [LANES-1:0]     vin_valid,
    input  logic [LANES-1:0]     vin_ready,

    // tiles taken by the lanes, for the steering unit
    output logic [LANES-1:0]     tile_taken,
    output logic                 tile_last,

    // steering map
    output logic [3*LANES-1:0]   steer_map
);

    localparam int LANE_BITS = 3;
    localparam logic [3:0] GEOMETRY_INDEX = 4'd4;
    localparam logic [3:0] STEER_INDEX = 4'd5;

    // Take words into an input register and a skid register
    logic        head_valid;
    logic        spare_valid;
    logic [63:0] head_word;
    logic [63:0] spare_word;
    logic        accept;
    logic        head_open;
    logic        head_leave;
    logic        head_gclk;
    logic        spare_gclk;

    assign accept = vec_valid & vec_ready;
    assign head_open = ~head_valid | head_leave;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            head_valid <= 1'b0;
            spare_valid <= 1'b0;
            vec_ready <= 1'b0;
        end else begin
            head_valid <= ~head_open | spare_valid | accept;
            spare_valid <= ~head_open & (spare_valid | accept);
            vec_ready <= head_open | ~(spare_valid | accept);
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
        head_word <= spare_valid ? spare_word : vec_data;
    end

    always_ff @(posedge spare_gclk) begin
        spare_word <= vec_data;
    end

    // Decode the head word
    logic [2:0]           kind;
    logic [LANE_BITS-1:0] channel;
    logic                 is_steer;
    logic                 forward;
    logic                 out_held;
    logic                 out_load;
    logic                 out_gclk;

    assign kind = head_word[63:61];
    assign channel = head_word[60:58];
    assign is_steer = kind == 3'd0 && head_word[57:54] == STEER_INDEX;
    assign forward = kind <= 3'd2 && !is_steer && {1'b0, channel} < 4'(LANES);

    // Dropped and steering words leave without waiting for a lane
    assign out_held = (vin_valid & ~vin_ready) != '0;
    assign head_leave = head_valid & (~forward | ~out_held);
    assign out_load = head_valid & forward & ~out_held;

    // Offer the word to its lane from one register set
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            vin_valid <= '0;
        end else if (out_load) begin
            for (int n = 0; n < LANES; n++) begin
                vin_valid[n] <= channel == LANE_BITS'(n);
            end
        end else begin
            vin_valid <= vin_valid & ~vin_ready;
        end
    end

    mci_clock_gate u_out_gate (
        .clk         (clk),
        .enable      (out_load),
        .test_enable (scan_en),
        .gated_clk   (out_gclk)
    );

    always_ff @(posedge out_gclk) begin
        vin_data <= head_word;
    end

    // Keep each channel's frame size, as its lane does: a GEOMETRY word applies from the next tile header of
    // its channel. A header is marked as its frame's last tile when it names the frame's last column and strip.
    logic [LANES-1:0][7:0] frame_width;
    logic [LANES-1:0][7:0] frame_height;
    logic                  is_geometry;
    logic                  is_header;
    logic                  head_last;
    logic                  vin_header;
    logic                  vin_last;

    assign is_geometry = kind == 3'd0 && head_word[57:54] == GEOMETRY_INDEX;
    assign is_header = kind == 3'd1;

    always_comb begin
        head_last = 1'b0;
        for (int n = 0; n < LANES; n++) begin
            if (channel == LANE_BITS'(n)) begin
                head_last = head_word[57:50] == frame_width[n] - 8'd1 && head_word[49:42] == frame_height[n] - 8'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            for (int n = 0; n < LANES; n++) begin
                frame_width[n] <= 8'd1;
                frame_height[n] <= 8'd1;
            end
        end else if (out_load && is_geometry) begin
            for (int n = 0; n < LANES; n++) begin
                if (channel == LANE_BITS'(n)) begin
                    frame_width[n] <= head_word[27:20];
                    frame_height[n] <= head_word[35:28];
                end
            end
        end
    end

    // Keep these two off the offered word's gated clock, which must clock the lanes' registers alone, so that
    // layout can clock them early for the paths into the lanes
    always_ff @(posedge clk) begin
        if (out_load) begin
            vin_header <= is_header;
            vin_last <= head_last;
        end
    end

    // Tell the steering unit of each tile header that a lane takes, one cycle later
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            tile_taken <= '0;
        end else begin
            tile_taken <= vin_valid & vin_ready & {LANES{vin_header}};
        end
    end

    always_ff @(posedge clk) begin
        tile_last <= vin_last;
    end

    // Keep the steering map, lane n on link n after reset
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            for (int n = 0; n < LANES; n++) begin
                steer_map[3*n +: 3] <= 3'(n);
            end
        end else if (head_valid && is_steer) begin
            steer_map <= head_word[3*LANES-1:0];
        end
    end

endmodule

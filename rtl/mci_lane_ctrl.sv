// Lane control

module mci_lane_ctrl (
    input  logic                   clk,
    input  logic                   rst_n,
    input  logic                   scan_en,

    // vector words
    input  logic [63:0]            vin_data,
    input  logic                   vin_valid,
    output logic                   vin_ready,

    // queued tiles
    output logic [1:0]             tile_valid,
    output logic [1:0][2:0]        tile_seq,
    output logic [1:0]             tile_new_epoch,
    output logic [1:0][7:0]        tile_x,
    output logic [1:0][7:0]        tile_y,
    output logic [1:0][12:0]       tile_base_x,
    output logic [1:0][11:0]       tile_base_y,
    output logic [1:0][5:0]        tile_phase,
    output logic [1:0][33:0]       tile_frame_a,
    output logic [1:0][33:0]       tile_frame_b,
    output logic [1:0][13:0]       tile_stride,
    output logic [1:0][7:0]        tile_width,
    output logic [1:0][7:0]        tile_height,

    // window gate
    output logic [6:0]             fetch_seq,
    input  logic                   fetch_ready,

    // output buffer credits
    input  logic [3:0]             free_count,
    input  logic                   pair_done,

    // slot schedule and candidate issue
    output logic [1:0]             slot,
    output logic                   scale_valid,
    output logic [12:0]            base_x,
    output logic [11:0]            base_y,
    output logic [6:0]             prim_dx,
    output logic [5:0]             prim_dy,
    output logic [6:0]             back_dx,
    output logic [5:0]             back_dy,
    output logic                   cand,
    output logic [5:0]             phase,
    output logic [11:0]            pos_x,
    output logic [11:0]            pos_y,
    output logic [7:0]             last_tile_x,
    output logic [7:0]             last_tile_y,
    output logic                   column_last,
    output logic                   sof,
    output logic                   sos,
    output logic                   tile,

    // occlusion settings of the two tiles in issue, by tile
    output logic [1:0][5:0]        tile_occlusion_phase,
    output logic [1:0][7:0]        tile_occlusion_t_dis,
    output logic [1:0][10:0]       tile_occlusion_t_key
);

    localparam int QUEUE_DEPTH = 32;

    localparam logic [1:0] KIND_CONFIG = 2'd0;
    localparam logic [1:0] KIND_HEADER = 2'd1;
    localparam logic [1:0] KIND_BLOCK  = 2'd2;

    // ------------------------------------------------------------------
    // Vector queue, packed: kind and 43 payload bits

    logic        staged_valid;
    logic [44:0] staged_word;
    logic [2:0]  in_kind;
    logic [3:0]  in_index;
    logic        in_keep;
    logic        in_origin;
    logic [44:0] in_word;
    logic        push;
    logic        pop;
    logic [5:0]  queue_count;
    logic [5:0]  queue_next;

    assign in_kind   = vin_data[63:61];
    assign in_index  = vin_data[57:54];
    assign in_origin = (vin_data[57:42] == 16'd0);

    // The channel field only steers words in the distributor
    logic unused_channel;

    assign unused_channel = ^vin_data[60:58];

    // Keep configuration words 0 to 4, tile headers and block words; a
    // header also notes whether it is tile (0, 0)
    always_comb begin
        in_keep = 1'b0;
        in_word = '0;
        case (in_kind)
            3'd0: begin
                in_keep = (in_index <= 4'd4);
                in_word = {KIND_CONFIG, in_index[2:0], vin_data[39:0]};
            end
            3'd1: begin
                in_keep = 1'b1;
                in_word = {KIND_HEADER, 1'b0, in_origin, vin_data[57:17]};
            end
            3'd2: begin
                in_keep = 1'b1;
                in_word = {KIND_BLOCK, 17'd0, vin_data[57:32]};
            end
            default: begin
                in_keep = 1'b0;
            end
        endcase
    end

    // Stage each word in a register, because the port leaves too little
    // of the cycle to count it
    logic staged_clk;

    mci_clock_gate u_gate_staged (
        .clk         (clk),
        .enable      (vin_valid && vin_ready),
        .test_enable (scan_en),
        .gated_clk   (staged_clk)
    );

    always_ff @(posedge staged_clk) begin
        staged_word <= in_word;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            staged_valid <= 1'b0;
        end else begin
            staged_valid <= vin_valid && vin_ready && in_keep;
        end
    end

    // The queue counts every word it holds, the head register included
    assign push       = staged_valid;
    assign queue_next = queue_count + 6'(push) - 6'(pop);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            queue_count <= 6'd0;
            vin_ready   <= 1'b0;
        end else begin
            queue_count <= queue_next;
            // Leave room for a word that may be taken in this cycle; the
            // pop is left out to keep the head decode off this path
            vin_ready   <= (7'(queue_count) + 7'(push) + 7'(vin_ready)) < 7'(QUEUE_DEPTH);
        end
    end

    // The oldest word waits in a head register and the rest in a ring, so
    // the parser decides from flops
    localparam int RING_DEPTH = QUEUE_DEPTH - 1;

    logic        head_valid;
    logic        head_load;
    logic        ring_empty;
    logic        ring_take;
    logic        ring_put;
    logic [4:0]  ring_write;
    logic [4:0]  ring_read;
    logic [4:0]  ring_count;
    logic [44:0] ring_word [RING_DEPTH];

    assign head_load  = pop || !head_valid;
    assign ring_empty = (ring_count == 5'd0);
    assign ring_take  = head_load && !ring_empty;
    assign ring_put   = push && !(head_load && ring_empty);

    function automatic logic [4:0] next_pointer(input logic [4:0] pointer);
        return (pointer == 5'(RING_DEPTH - 1)) ? 5'd0 : pointer + 5'd1;
    endfunction

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            ring_write <= 5'd0;
            ring_read  <= 5'd0;
            ring_count <= 5'd0;
            head_valid <= 1'b0;
        end else begin
            if (ring_put) begin
                ring_write <= next_pointer(ring_write);
            end
            if (ring_take) begin
                ring_read <= next_pointer(ring_read);
            end
            ring_count <= ring_count + 5'(ring_put) - 5'(ring_take);
            if (head_load) begin
                head_valid <= push || !ring_empty;
            end
        end
    end

    // The entry at the write pointer is free, so it takes every staged word
    for (genvar index = 0; index < RING_DEPTH; index++) begin : g_queue
        logic entry_clk;

        mci_clock_gate u_gate (
            .clk         (clk),
            .enable      (push && (ring_write == 5'(index))),
            .test_enable (scan_en),
            .gated_clk   (entry_clk)
        );

        logic [44:0] word;

        always_ff @(posedge entry_clk) begin
            word <= staged_word;
        end

        assign ring_word[index] = word;
    end

    logic [44:0] head;
    logic        head_clk;

    mci_clock_gate u_gate_head (
        .clk         (clk),
        .enable      (head_load && (push || !ring_empty)),
        .test_enable (scan_en),
        .gated_clk   (head_clk)
    );

    always_ff @(posedge head_clk) begin
        head <= ring_empty ? staged_word : ring_word[ring_read];
    end

    // ------------------------------------------------------------------
    // Parser: configuration, then tiles of a header and eight blocks

    logic [1:0]  head_kind;
    logic        build_entry;
    logic        building;
    logic [2:0]  block_count;
    logic [2:0]  next_seq;
    logic        take_header;
    logic        take_block;
    logic        tile_done;
    logic        issue_entry;

    assign head_kind = head[44:43];

    // A header waits for its tile entry; other words are taken at once
    assign pop         = head_valid && ((head_kind != KIND_HEADER) || !tile_valid[build_entry]);
    assign take_header = pop && (head_kind == KIND_HEADER);
    assign take_block  = pop && (head_kind == KIND_BLOCK) && building;

    // Pending configuration
    logic [5:0]  config_phase;
    logic [7:0]  config_t_dis;
    logic [10:0] config_t_key;
    logic [33:0] config_frame_a;
    logic [33:0] config_frame_b;
    logic [13:0] config_stride;
    logic [7:0]  config_width;
    logic [7:0]  config_height;
    logic        config_moved;
    logic [2:0]  config_index;
    logic [39:0] config_value;
    logic        take_config;

    assign take_config  = pop && (head_kind == KIND_CONFIG);
    assign config_index = head[42:40];
    assign config_value = head[39:0];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            config_phase   <= 6'd0;
            config_t_dis   <= 8'd255;
            config_t_key   <= 11'd2047;
            config_frame_a <= 34'd0;
            config_frame_b <= 34'd0;
            config_stride  <= 14'd0;
            config_width   <= 8'd1;
            config_height  <= 8'd1;
            config_moved   <= 1'b0;
        end else begin
            if (take_config) begin
                case (config_index)
                    3'd0: begin
                        config_phase <= config_value[5:0];
                    end
                    3'd1: begin
                        config_t_dis <= config_value[7:0];
                        config_t_key <= config_value[18:8];
                    end
                    3'd2: begin
                        config_frame_a <= config_value[39:6];
                        config_moved   <= 1'b1;
                    end
                    3'd3: begin
                        config_frame_b <= config_value[39:6];
                        config_moved   <= 1'b1;
                    end
                    default: begin
                        config_stride <= config_value[19:6];
                        config_width  <= config_value[27:20];
                        config_height <= config_value[35:28];
                        config_moved  <= 1'b1;
                    end
                endcase
            end else if (take_header) begin
                config_moved <= 1'b0;
            end
        end
    end

    // Header fields
    logic [7:0]  header_x;
    logic [7:0]  header_y;

    assign header_x = head[40:33];
    assign header_y = head[32:25];

    // Block offsets are clamped once, as they enter the tile entry
    function automatic logic [6:0] clamp_dx(input logic signed [6:0] offset);
        if (offset > 7'sd60) begin
            return 7'sd60;
        end
        if (offset < -7'sd60) begin
            return -7'sd60;
        end
        return offset;
    endfunction

    function automatic logic [5:0] clamp_dy(input logic signed [5:0] offset);
        if (offset > 6'sd28) begin
            return 6'sd28;
        end
        if (offset < -6'sd28) begin
            return -6'sd28;
        end
        return offset;
    endfunction

    logic [25:0] block_clamped;

    assign block_clamped = {clamp_dx(head[25:19]), clamp_dy(head[18:13]), clamp_dx(head[12:6]), clamp_dy(head[5:0])};

    // Tile entries
    logic [7:0]       entry_t_dis [2];
    logic [10:0]      entry_t_key [2];
    logic [25:0]      entry_block [2][8];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            build_entry <= 1'b0;
            building    <= 1'b0;
            block_count <= 3'd0;
            next_seq    <= 3'd0;
        end else begin
            if (take_header) begin
                building    <= 1'b1;
                block_count <= 3'd0;
            end else if (take_block) begin
                block_count <= block_count + 3'd1;
                if (block_count == 3'd7) begin
                    building    <= 1'b0;
                    build_entry <= !build_entry;
                    next_seq    <= next_seq + 3'd1;
                end
            end
        end
    end

    for (genvar entry = 0; entry < 2; entry++) begin : g_entry
        logic        header_clk;
        logic [2:0]  seq;
        logic        new_epoch;
        logic [7:0]  x;
        logic [7:0]  y;
        logic [12:0] vector_x;
        logic [11:0] vector_y;
        logic [5:0]  tile_config_phase;
        logic [33:0] frame_a;
        logic [33:0] frame_b;
        logic [13:0] stride;
        logic [7:0]  width;
        logic [7:0]  height;
        logic [7:0]  threshold_dis;
        logic [10:0] threshold_key;
        logic        valid;

        mci_clock_gate u_gate_header (
            .clk         (clk),
            .enable      (take_header && (build_entry == entry[0])),
            .test_enable (scan_en),
            .gated_clk   (header_clk)
        );

        always_ff @(posedge header_clk) begin
            seq               <= next_seq;
            new_epoch         <= config_moved || head[41];
            x                 <= header_x;
            y                 <= header_y;
            vector_x          <= head[24:12];
            vector_y          <= head[11:0];
            tile_config_phase <= config_phase;
            frame_a           <= config_frame_a;
            frame_b           <= config_frame_b;
            stride            <= config_stride;
            width             <= config_width;
            height            <= config_height;
            threshold_dis     <= config_t_dis;
            threshold_key     <= config_t_key;
        end

        assign tile_seq[entry]       = seq;
        assign tile_new_epoch[entry] = new_epoch;
        assign tile_x[entry]         = x;
        assign tile_y[entry]         = y;
        assign tile_base_x[entry]    = vector_x;
        assign tile_base_y[entry]    = vector_y;
        assign tile_phase[entry]     = tile_config_phase;
        assign tile_frame_a[entry]   = frame_a;
        assign tile_frame_b[entry]   = frame_b;
        assign tile_stride[entry]    = stride;
        assign tile_width[entry]     = width;
        assign tile_height[entry]    = height;
        assign entry_t_dis[entry]    = threshold_dis;
        assign entry_t_key[entry]    = threshold_key;

        for (genvar block = 0; block < 8; block++) begin : g_block
            logic        block_clk;
            logic [25:0] word;

            mci_clock_gate u_gate_block (
                .clk         (clk),
                .enable      (take_block && (build_entry == entry[0]) && (block_count == 3'(block))),
                .test_enable (scan_en),
                .gated_clk   (block_clk)
            );

            always_ff @(posedge block_clk) begin
                word <= block_clamped;
            end

            assign entry_block[entry][block] = word;
        end

        // Valid from the eighth block until the last pair is issued
        always_ff @(posedge clk) begin
            if (!rst_n) begin
                valid <= 1'b0;
            end else if (take_block && block_count == 3'd7 && build_entry == entry[0]) begin
                valid <= 1'b1;
            end else if (tile_done && issue_entry == entry[0]) begin
                valid <= 1'b0;
            end
        end

        assign tile_valid[entry] = valid;
    end

    // ------------------------------------------------------------------
    // Slot schedule and output position

    logic [3:0] column;
    logic [3:0] line;
    logic [3:0] in_flight;
    logic       decide;
    logic [2:0] block_index;
    logic [25:0] block_word;
    logic        credit;

    assign fetch_seq   = {tile_seq[issue_entry], column};
    assign decide      = (slot == 2'd3) && tile_valid[issue_entry] && fetch_ready && credit;
    assign tile_done   = (slot == 2'd0) && scale_valid && (column == 4'd15) && (line == 4'd15);
    assign block_index = {line[3], column[3:2]};
    assign block_word  = entry_block[issue_entry][block_index];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            slot        <= 2'd0;
            scale_valid <= 1'b0;
            cand        <= 1'b0;
            issue_entry <= 1'b0;
            column      <= 4'd0;
            line        <= 4'd0;
            in_flight   <= 4'd0;
            credit      <= 1'b0;
        end else begin
            slot <= slot + 2'd1;

            // Primary in slot 0, background in slot 1
            if (decide) begin
                scale_valid <= 1'b1;
                cand        <= 1'b0;
            end else if (slot == 2'd0 && scale_valid) begin
                cand <= 1'b1;
                line <= line + 4'd1;
                if (line == 4'd15) begin
                    column <= column + 4'd1;
                end
                if (tile_done) begin
                    issue_entry <= !issue_entry;
                end
            end else begin
                scale_valid <= 1'b0;
            end

            in_flight <= in_flight + 4'(decide) - 4'(pair_done);

            // Judge the buffer room a cycle ahead; pairs are issued only in
            // slot 3, so the room seen in slot 2 can only have grown since
            credit <= (in_flight < free_count);
        end
    end

    // Candidate fields for the pair
    logic issue_clk;

    mci_clock_gate u_gate_issue (
        .clk         (clk),
        .enable      (decide),
        .test_enable (scan_en),
        .gated_clk   (issue_clk)
    );

    always_ff @(posedge issue_clk) begin
        base_x      <= tile_base_x[issue_entry];
        base_y      <= tile_base_y[issue_entry];
        prim_dx     <= block_word[25:19];
        prim_dy     <= block_word[18:13];
        back_dx     <= block_word[12:6];
        back_dy     <= block_word[5:0];
        phase       <= tile_phase[issue_entry];
        pos_x       <= {tile_x[issue_entry], column};
        pos_y       <= {tile_y[issue_entry], line};
        last_tile_x <= tile_width[issue_entry] - 8'd1;
        last_tile_y <= tile_height[issue_entry] - 8'd1;
        column_last <= (line == 4'd15);
        sof         <= (tile_x[issue_entry] == 8'd0) && (tile_y[issue_entry] == 8'd0) && (column == 4'd0) && (line == 4'd0);
        sos         <= (tile_x[issue_entry] == 8'd0) && (column == 4'd0) && (line == 4'd0);
        tile        <= issue_entry;
    end

    // Copy a tile's occlusion settings as it issues its first pair, because
    // its entry may take the next header while its last pairs are still in
    // the pipeline; the copy of the other tile lasts until the tile after
    // next starts, 256 pairs later
    for (genvar entry = 0; entry < 2; entry++) begin : g_occlusion
        logic copy_clk;

        mci_clock_gate u_gate_copy (
            .clk         (clk),
            .enable      (decide && (issue_entry == entry[0]) && (column == 4'd0) && (line == 4'd0)),
            .test_enable (scan_en),
            .gated_clk   (copy_clk)
        );

        logic [5:0]  copy_phase;
        logic [7:0]  copy_t_dis;
        logic [10:0] copy_t_key;

        always_ff @(posedge copy_clk) begin
            copy_phase <= tile_phase[entry];
            copy_t_dis <= entry_t_dis[entry];
            copy_t_key <= entry_t_key[entry];
        end

        assign tile_occlusion_phase[entry] = copy_phase;
        assign tile_occlusion_t_dis[entry] = copy_t_dis;
        assign tile_occlusion_t_key[entry] = copy_t_key;
    end

endmodule

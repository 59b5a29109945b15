// Source window manager

module mci_window_mgr #(
    parameter int OUTSTANDING = 32
) (
    input  logic                    clk,
    input  logic                    rst_n,

    // queued tiles
    input  logic [1:0]              tile_valid,
    input  logic [1:0][2:0]         tile_seq,
    input  logic [1:0]              tile_new_epoch,
    input  logic [1:0][7:0]         tile_x,
    input  logic [1:0][7:0]         tile_y,
    input  logic [1:0][12:0]        tile_base_x,
    input  logic [1:0][11:0]        tile_base_y,
    input  logic [1:0][5:0]         tile_phase,
    input  logic [1:0][33:0]        tile_frame_a,
    input  logic [1:0][33:0]        tile_frame_b,
    input  logic [1:0][13:0]        tile_stride,
    input  logic [1:0][7:0]         tile_width,
    input  logic [1:0][7:0]         tile_height,

    // fetch gate and read retirement
    input  logic [6:0]              fetch_seq,
    output logic                    fetch_ready,
    input  logic                    column_retired,

    // load requests
    output logic                    lreq_valid,
    input  logic                    lreq_ready,
    output logic [39:0]             lreq_addr,

    // beat landing
    input  logic                    ld_valid,
    output logic                    ld_ready,
    input  logic [1:0]              busy_a,
    input  logic [1:0]              busy_b,
    input  logic [1:0]              done_a,
    input  logic [1:0]              done_b,
    output logic                    load_a,
    output logic                    load_b,
    output logic [4:0]              load_row,
    output logic [1:0]              load_group
);

    localparam int POINTER_W = $clog2(OUTSTANDING);

    // ------------------------------------------------------------------
    // Tile setup: line ranges and column reach of both frames

    logic [1:0]             setup_done;
    logic                   setup_busy;
    logic                   setup_entry;
    logic [3:0]             setup_step;

    // Widths hold the extremes: a base of -4096 times 64, and the spread
    // of 60 x 63 + 8 and the frame B bias of 3840 on top of it
    logic signed [18:0]     multiplicand_x;
    logic signed [17:0]     multiplicand_y;
    logic [5:0]             multiplier;
    logic signed [18:0]     product_x;
    logic signed [17:0]     product_y;
    logic signed [18:0]     scaled_x   [2];
    logic signed [17:0]     scaled_y   [2];
    logic signed [12:0]     spread     [4];
    logic signed [19:0]     numerator  [2][4];
    logic signed [13:0]     raw_first  [2][2];
    logic signed [13:0]     raw_last   [2][2];
    logic signed [10:0]     reach_low  [2];
    logic signed [10:0]     reach_high [2];

    // per entry and frame
    logic [11:0]            line_low    [2][2];
    logic [11:0]            line_high   [2][2];
    logic [8:0]             group_first [2][2];
    logic [8:0]             group_last  [2][2];
    logic signed [10:0]     col_low     [2][2];
    logic signed [10:0]     col_high    [2][2];

    logic                   setup_start;
    logic                   setup_pick;
    logic [11:0]            setup_last_col;
    logic [11:0]            setup_last_line;
    logic [5:0]             setup_phase;
    logic signed [12:0]     setup_base_x;
    logic signed [11:0]     setup_base_y;
    logic [7:0]             setup_tile_x;
    logic [7:0]             setup_tile_y;
    logic [7:0]             setup_width;
    logic [7:0]             setup_height;
    logic signed [13:0]     setup_col0;
    logic signed [13:0]     setup_line0;
    logic signed [12:0]     phase_28;
    logic signed [12:0]     phase_60;

    assign setup_pick  = (tile_valid[0] && !setup_done[0]) ? 1'b0 : 1'b1;
    assign setup_start = !setup_busy && (|(tile_valid & ~setup_done));

    // Take the tile's fields into registers as the setup starts
    always_ff @(posedge clk) begin
        if (setup_start) begin
            setup_phase  <= tile_phase[setup_pick];
            setup_base_x <= $signed(tile_base_x[setup_pick]);
            setup_base_y <= $signed(tile_base_y[setup_pick]);
            setup_tile_x <= tile_x[setup_pick];
            setup_tile_y <= tile_y[setup_pick];
            setup_width  <= tile_width[setup_pick] - 8'd1;
            setup_height <= tile_height[setup_pick] - 8'd1;
        end
    end

    assign setup_last_col  = {setup_width, 4'hf};
    assign setup_last_line = {setup_height, 4'hf};
    assign setup_col0      = $signed({2'b00, setup_tile_x, 4'h0});
    assign setup_line0     = $signed({2'b00, setup_tile_y, 4'h0});
    assign phase_28        = $signed({7'd0, setup_phase} * 13'd28);
    assign phase_60        = $signed({7'd0, setup_phase} * 13'd60);

    function automatic logic [11:0] clamp_to(input logic signed [13:0] value, input logic [11:0] limit, input logic floor);
        if (value < $signed({13'd0, floor})) begin
            return {11'd0, floor};
        end
        if (value > $signed({2'b00, limit})) begin
            return limit;
        end
        return value[11:0];
    endfunction

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            setup_busy  <= 1'b0;
            setup_entry <= 1'b0;
            setup_step  <= 4'd0;
            setup_done  <= 2'b00;
        end else begin
            // Forget an entry's ranges once the tile leaves the queue
            for (int entry = 0; entry < 2; entry++) begin
                if (!tile_valid[entry]) begin
                    setup_done[entry] <= 1'b0;
                end
            end

            if (setup_start) begin
                setup_busy  <= 1'b1;
                setup_entry <= setup_pick;
                setup_step  <= 4'd0;
            end else if (setup_busy) begin
                setup_step <= setup_step + 4'd1;
                if (setup_step == 4'd10) begin
                    setup_busy              <= 1'b0;
                    setup_done[setup_entry] <= tile_valid[setup_entry];
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        case (setup_step)
            // Load base times phase by shift and add
            4'd0: begin
                multiplicand_x <= 19'(setup_base_x);
                multiplicand_y <= 18'(setup_base_y);
                multiplier     <= setup_phase;
                product_x      <= '0;
                product_y      <= '0;
            end
            4'd1, 4'd2, 4'd3, 4'd4, 4'd5, 4'd6: begin
                if (multiplier[0]) begin
                    product_x <= product_x + multiplicand_x;
                    product_y <= product_y + multiplicand_y;
                end
                multiplicand_x <= multiplicand_x <<< 1;
                multiplicand_y <= multiplicand_y <<< 1;
                multiplier     <= multiplier >> 1;
            end
            // Base vector scaled for each frame, times 16, and the
            // rounded candidate spread
            4'd7: begin
                scaled_y[0] <= -product_y;
                scaled_x[0] <= -product_x;
                scaled_y[1] <= (18'(setup_base_y) <<< 6) - product_y;
                scaled_x[1] <= (19'(setup_base_x) <<< 6) - product_x;
                spread[0]   <= 13'sd8 - phase_28;
                spread[1]   <= 13'sd8 + phase_28;
                spread[2]   <= 13'sd8 - phase_60;
                spread[3]   <= 13'sd8 + phase_60;
            end
            // Offsets of the extreme candidates; frame B scales by 64 - phase
            4'd8: begin
                numerator[0][0] <= 20'(scaled_y[0]) + 20'(spread[0]);
                numerator[0][1] <= 20'(scaled_y[0]) + 20'(spread[1]);
                numerator[0][2] <= 20'(scaled_x[0]) + 20'(spread[2]);
                numerator[0][3] <= 20'(scaled_x[0]) + 20'(spread[3]);
                numerator[1][0] <= 20'(scaled_y[1]) + 20'(spread[1]) - 20'sd1792;
                numerator[1][1] <= 20'(scaled_y[1]) + 20'(spread[0]) + 20'sd1792;
                numerator[1][2] <= 20'(scaled_x[1]) + 20'(spread[3]) - 20'sd3840;
                numerator[1][3] <= 20'(scaled_x[1]) + 20'(spread[2]) + 20'sd3840;
            end
            // Unclipped first and last line and column
            4'd9: begin
                for (int frame = 0; frame < 2; frame++) begin
                    raw_first[frame][0] <= setup_line0 + 14'(numerator[frame][0] >>> 8);
                    raw_last[frame][0]  <= setup_line0 + 14'sd16 + 14'(numerator[frame][1] >>> 8);
                    raw_first[frame][1] <= setup_col0 + 14'(numerator[frame][2] >>> 9);
                    raw_last[frame][1]  <= setup_col0 + 14'sd16 + 14'(numerator[frame][3] >>> 9);
                    reach_low[frame]    <= 11'(numerator[frame][2] >>> 9);
                    reach_high[frame]   <= 11'(numerator[frame][3] >>> 9) + 11'sd1;
                end
            end
            // Clip to the frame; the lower neighbour of a position clamped
            // to line or column 0 is still read, so the last line and
            // column are at least 1
            4'd10: begin
                for (int frame = 0; frame < 2; frame++) begin
                    line_low[setup_entry][frame]    <= clamp_to(raw_first[frame][0], setup_last_line, 1'b0);
                    line_high[setup_entry][frame]   <= clamp_to(raw_last[frame][0], setup_last_line, 1'b1);
                    group_first[setup_entry][frame] <= 9'(clamp_to(raw_first[frame][1], setup_last_col, 1'b0) >> 3);
                    group_last[setup_entry][frame]  <= 9'(clamp_to(raw_last[frame][1], setup_last_col, 1'b1) >> 3);
                    col_low[setup_entry][frame]     <= reach_low[frame];
                    col_high[setup_entry][frame]    <= reach_high[frame];
                end
            end
            default: begin
            end
        endcase
    end

    // ------------------------------------------------------------------
    // Read retirement

    logic [6:0] retired_seq;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            retired_seq <= 7'd0;
        end else if (column_retired) begin
            retired_seq <= retired_seq + 7'd1;
        end
    end

    // ------------------------------------------------------------------
    // Request port, shared by the two frames

    logic [1:0]           want;
    logic [1:0]           grant;
    logic [33:0]          want_addr  [2];
    logic [4:0]           want_row   [2];
    logic [1:0]           want_group [2];
    logic                 last_grant;
    logic                 request_room;
    logic [POINTER_W:0]   info_count;

    assign request_room = (!lreq_valid || lreq_ready) && (info_count != (POINTER_W + 1)'(OUTSTANDING));

    always_comb begin
        grant = 2'b00;
        if (request_room) begin
            if (want[0] && (!want[1] || last_grant)) begin
                grant[0] = 1'b1;
            end else if (want[1]) begin
                grant[1] = 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            lreq_valid <= 1'b0;
            last_grant <= 1'b0;
        end else if (|grant) begin
            lreq_valid <= 1'b1;
            last_grant <= grant[1];
        end else if (lreq_ready) begin
            lreq_valid <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (|grant) begin
            lreq_addr <= {grant[1] ? want_addr[1] : want_addr[0], 6'd0};
        end
    end

    // Outstanding beats in request order: frame, group slot, row
    logic [7:0]           info [OUTSTANDING];
    logic [POINTER_W-1:0] info_write;
    logic [POINTER_W-1:0] info_read;
    logic [7:0]           info_head;
    logic                 accept;

    assign info_head = info[info_read];
    assign accept    = ld_valid && ld_ready;

    always_ff @(posedge clk) begin
        if (|grant) begin
            info[info_write] <= grant[1] ? {1'b1, want_group[1], want_row[1]} : {1'b0, want_group[0], want_row[0]};
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            info_write <= '0;
            info_read  <= '0;
            info_count <= '0;
        end else begin
            if (|grant) begin
                info_write <= info_write + 1'b1;
            end
            if (accept) begin
                info_read <= info_read + 1'b1;
            end
            info_count <= info_count + (POINTER_W + 1)'(|grant) - (POINTER_W + 1)'(accept);
        end
    end

    // Ready for the head beat; low for a cycle after each beat so that it
    // is always judged from registers
    logic head_busy;

    assign head_busy = info_head[7] ? busy_b[info_head[0]] : busy_a[info_head[0]];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            ld_ready <= 1'b0;
        end else begin
            ld_ready <= !accept && (info_count != '0) && !head_busy;
        end
    end

    assign load_a     = accept && !info_head[7];
    assign load_b     = accept && info_head[7];
    assign load_row   = info_head[4:0];
    assign load_group = info_head[6:5];

    // ------------------------------------------------------------------
    // Per-frame window: slots, load cursor and fetch gate

    logic [1:0] frame_ready;

    for (genvar frame = 0; frame < 2; frame++) begin : g_frame
        typedef enum logic [2:0] {
            WAIT_TILE,
            CHECK,
            MEASURE,
            DECIDE,
            START,
            MULTIPLY,
            ISSUE,
            CHECKPOINT
        } cursor_t;

        // Slots of eight pair-columns
        logic [3:0]  slot_valid;
        logic [3:0]  slot_stale;
        logic [3:0]  slot_free;
        logic [8:0]  slot_group   [4];
        logic [11:0] slot_low     [4];
        logic [11:0] slot_high    [4];
        logic [6:0]  slot_release [4];

        // Landing counts
        logic [7:0]  issued;
        logic [7:0]  landed;

        // Cursor
        cursor_t     state;
        logic        entry;
        logic [2:0]  seq;
        logic [2:0]  next_seq;
        logic [8:0]  group;
        logic [1:0]  slot;
        logic        match;
        logic        fits;
        logic        below;
        logic        above;
        logic [11:0] union_low;
        logic [11:0] union_high;
        logic [11:0] below_end;
        logic [11:0] above_start;
        logic [11:0] union_gap_low;
        logic [11:0] union_gap_high;
        logic [3:0]  last_reader;
        logic [3:0]  covered;
        logic        covers;
        logic        first_valid;
        logic [11:0] first_low;
        logic [11:0] first_high;
        logic        second_valid;
        logic [11:0] second_low;
        logic [11:0] second_high;
        logic [11:0] line;
        logic [11:0] line_end;
        logic [11:0] multiplier_line;
        logic [25:0] multiplier_stride;
        logic [3:0]  multiply_step;
        logic [33:0] address;

        // Tile fields of the cursor's entry
        logic [11:0] tile_low;
        logic [11:0] tile_high;
        logic [8:0]  tile_last;
        logic [8:0]  frame_last_group;
        logic [33:0] frame_base;
        logic [13:0] stride;
        logic signed [13:0] group_end;
        logic signed [13:0] last_reader_raw;
        logic signed [13:0] covered_raw;

        assign tile_low         = line_low[entry][frame];
        assign tile_high        = line_high[entry][frame];
        assign tile_last        = group_last[entry][frame];
        assign frame_last_group = {tile_width[entry] - 8'd1, 1'b1};
        assign frame_base       = (frame == 0) ? tile_frame_a[entry] : tile_frame_b[entry];
        assign stride           = tile_stride[entry];
        assign slot             = group[1:0];

        // Last output column of the tile that reads this group, and the
        // last whose whole reach ends in it
        assign group_end       = $signed({2'b00, group, 3'b111}) - $signed({2'b00, tile_x[entry], 4'h0});
        assign last_reader_raw = group_end - 14'(col_low[entry][frame]);
        assign covered_raw     = group_end - 14'(col_high[entry][frame]);

        // Find the next tile in sequence
        logic       next_found;
        logic       next_entry;

        assign next_found = (tile_valid[0] && setup_done[0] && tile_seq[0] == next_seq)
                         || (tile_valid[1] && setup_done[1] && tile_seq[1] == next_seq);
        assign next_entry = !(tile_valid[0] && setup_done[0] && tile_seq[0] == next_seq);

        assign want[frame]       = (state == ISSUE);
        assign want_addr[frame]  = address;
        assign want_row[frame]   = line[4:0];
        assign want_group[frame] = slot;

        // Checkpoints: column after the covered one, and beats it needs
        logic [6:0] mark_seq  [4];
        logic [7:0] mark_need [4];
        logic [1:0] mark_write;
        logic [1:0] mark_read;
        logic [2:0] mark_count;
        logic       mark_push;
        logic       mark_pop;
        logic [6:0] ready_seq;

        assign mark_push = (state == CHECKPOINT) && covers && (mark_count != 3'd4);
        assign mark_pop  = (mark_count != 3'd0) && ($signed(8'(landed - mark_need[mark_read])) >= 8'sd0);

        always_ff @(posedge clk) begin
            if (mark_push) begin
                mark_seq[mark_write]  <= {seq, covered} + 7'd1;
                mark_need[mark_write] <= issued;
            end
        end

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                mark_write <= 2'd0;
                mark_read  <= 2'd0;
                mark_count <= 3'd0;
                ready_seq  <= 7'd0;
            end else begin
                if (mark_push) begin
                    mark_write <= mark_write + 2'd1;
                end
                if (mark_pop) begin
                    mark_read <= mark_read + 2'd1;
                    ready_seq <= mark_seq[mark_read];
                end
                mark_count <= mark_count + 3'(mark_push) - 3'(mark_pop);
            end
        end

        logic [6:0] fetch_gap;

        assign fetch_gap          = ready_seq - fetch_seq;
        assign frame_ready[frame] = !fetch_gap[6] && (fetch_gap != 7'd0);

        // Beat counts against the checkpoints
        logic [1:0] done;

        assign done = (frame == 0) ? done_a : done_b;

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                issued <= 8'd0;
                landed <= 8'd0;
            end else begin
                if (grant[frame]) begin
                    issued <= issued + 8'd1;
                end
                landed <= landed + 8'(done[0]) + 8'(done[1]);
            end
        end

        // Slot release once the reads have passed the last reader
        logic take_slot;

        assign take_slot = (state == DECIDE) && (fits || slot_free[slot]);

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                slot_valid <= 4'b0000;
                slot_stale <= 4'b0000;
                slot_free  <= 4'b1111;
            end else begin
                for (int index = 0; index < 4; index++) begin
                    logic [6:0] gap;
                    gap = retired_seq - slot_release[index];
                    if (!slot_free[index] && !gap[6] && gap != 7'd0) begin
                        slot_free[index] <= 1'b1;
                    end
                end
                if (state == WAIT_TILE && next_found && tile_new_epoch[next_entry]) begin
                    slot_stale <= 4'b1111;
                end
                if (take_slot) begin
                    slot_free[slot]  <= 1'b0;
                    slot_valid[slot] <= 1'b1;
                    slot_stale[slot] <= 1'b0;
                end
            end
        end

        always_ff @(posedge clk) begin
            if (take_slot) begin
                slot_group[slot]   <= group;
                slot_release[slot] <= {seq, last_reader};
                if (fits) begin
                    slot_low[slot]  <= union_low;
                    slot_high[slot] <= union_high;
                end else begin
                    slot_low[slot]  <= tile_low;
                    slot_high[slot] <= tile_high;
                end
            end
        end

        // Cursor over the groups of each tile
        always_ff @(posedge clk) begin
            if (!rst_n) begin
                state    <= WAIT_TILE;
                entry    <= 1'b0;
                seq      <= 3'd0;
                next_seq <= 3'd0;
                group    <= 9'd0;
            end else begin
                case (state)
                    WAIT_TILE: begin
                        if (next_found) begin
                            entry    <= next_entry;
                            seq      <= next_seq;
                            next_seq <= next_seq + 3'd1;
                            group    <= group_first[next_entry][frame];
                            state    <= CHECK;
                        end
                    end
                    CHECK: begin
                        state <= MEASURE;
                    end
                    MEASURE: begin
                        state <= DECIDE;
                    end
                    DECIDE: begin
                        if (take_slot) begin
                            state <= START;
                        end
                    end
                    START: begin
                        if (first_valid) begin
                            state <= MULTIPLY;
                        end else if (!second_valid) begin
                            state <= CHECKPOINT;
                        end
                    end
                    MULTIPLY: begin
                        if (multiply_step == 4'd11) begin
                            state <= ISSUE;
                        end
                    end
                    ISSUE: begin
                        if (grant[frame] && line == line_end) begin
                            state <= START;
                        end
                    end
                    CHECKPOINT: begin
                        if (!covers || mark_count != 3'd4) begin
                            if (group == tile_last) begin
                                state <= WAIT_TILE;
                            end else begin
                                group <= group + 9'd1;
                                state <= CHECK;
                            end
                        end
                    end
                endcase
            end
        end

        // Slot comparison, registered for DECIDE
        always_ff @(posedge clk) begin
            if (state == CHECK) begin
                match      <= slot_valid[slot] && !slot_stale[slot] && (slot_group[slot] == group);
                union_low  <= (tile_low < slot_low[slot]) ? tile_low : slot_low[slot];
                union_high <= (tile_high > slot_high[slot]) ? tile_high : slot_high[slot];
                below      <= tile_low < slot_low[slot];
                above      <= tile_high > slot_high[slot];

                // Ends of the missing intervals when the tile range replaces the slot's
                below_end   <= (tile_high < slot_low[slot]) ? tile_high : slot_low[slot] - 12'd1;
                above_start <= (tile_low > slot_high[slot]) ? tile_low : slot_high[slot] + 12'd1;

                // Ends of the missing intervals when the two ranges are joined
                union_gap_low  <= slot_low[slot] - 12'd1;
                union_gap_high <= slot_high[slot] + 12'd1;

                if (group == frame_last_group || last_reader_raw > 14'sd15) begin
                    last_reader <= 4'd15;
                end else if (last_reader_raw < 14'sd0) begin
                    last_reader <= 4'd0;
                end else begin
                    last_reader <= last_reader_raw[3:0];
                end

                if (group == tile_last || covered_raw > 14'sd15) begin
                    covers  <= 1'b1;
                    covered <= 4'd15;
                end else begin
                    covers  <= !covered_raw[13];
                    covered <= covered_raw[3:0];
                end
            end
        end

        logic [11:0] union_span;

        assign union_span = union_high - union_low;

        always_ff @(posedge clk) begin
            if (state == MEASURE) begin
                fits <= match && (union_span < 12'd32);
            end
        end

        // Line intervals still to load
        always_ff @(posedge clk) begin
            if (take_slot) begin
                if (match) begin
                    // A fitting range also fills any gap next to the slot's lines
                    first_valid  <= below;
                    first_low    <= tile_low;
                    first_high   <= fits ? union_gap_low : below_end;
                    second_valid <= above;
                    second_low   <= fits ? union_gap_high : above_start;
                    second_high  <= tile_high;
                end else begin
                    first_valid  <= 1'b1;
                    first_low    <= tile_low;
                    first_high   <= tile_high;
                    second_valid <= 1'b0;
                end
            end else if (state == START && !first_valid && second_valid) begin
                first_valid  <= 1'b1;
                first_low    <= second_low;
                first_high   <= second_high;
                second_valid <= 1'b0;
            end else if (state == ISSUE && grant[frame] && line == line_end) begin
                first_valid <= 1'b0;
            end
        end

        // Line address: base + line x stride + group, by shift and add
        always_ff @(posedge clk) begin
            if (state == START) begin
                line              <= first_low;
                line_end          <= first_high;
                multiplier_line   <= first_low;
                multiplier_stride <= 26'(stride);
                multiply_step     <= 4'd0;
                address           <= frame_base + 34'(group);
            end else if (state == MULTIPLY) begin
                if (multiplier_line[0]) begin
                    address <= address + 34'(multiplier_stride);
                end
                multiplier_line   <= multiplier_line >> 1;
                multiplier_stride <= multiplier_stride << 1;
                multiply_step     <= multiply_step + 4'd1;
            end else if (state == ISSUE && grant[frame]) begin
                line    <= line + 12'd1;
                address <= address + 34'(stride);
            end
        end
    end

    // Register the gate; the fetch sequence is steady from slot 1 to slot 3,
    // and a resident range only grows, so the value of slot 2 holds in slot 3
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            fetch_ready <= 1'b0;
        end else begin
            fetch_ready <= &frame_ready;
        end
    end

endmodule

// Lane smoke bench

`timescale 1ns / 1ps

module mci_lane_tb;

    // Frame of 4 tiles by 2 strips, two frames
    parameter int WIDTH_TILES  = 4;
    parameter int HEIGHT_TILES = 2;
    localparam int FRAMES       = 2;
    localparam int WP           = 16 * WIDTH_TILES;
    localparam int LINES        = 16 * HEIGHT_TILES;
    localparam int TILES        = WIDTH_TILES * HEIGHT_TILES * FRAMES;
    localparam int STRIDE       = 1024;
    localparam longint BASE_A   = 64'h01_0000_0000;
    localparam longint BASE_B   = 64'h02_0000_0000;

    logic clk = 1'b0;
    logic rst_n = 1'b0;

    always #0.42 clk = !clk;

    logic         lreq_valid;
    logic         lreq_ready;
    logic [39:0]  lreq_addr;
    logic         ld_valid;
    logic         ld_ready;
    logic [511:0] ld_data;
    logic         ld_err;
    logic [63:0]  vin_data;
    logic         vin_valid;
    logic         vin_ready;
    logic [65:0]  lo_data;
    logic         lo_valid;
    logic         lo_ready;
    logic [295:0] ptw_in;
    logic [295:0] pte_out;
    logic [3:0]   scan_out;

    mci_lane dut (
        .clk        (clk),
        .rst_n      (rst_n),
        .lreq_valid (lreq_valid),
        .lreq_ready (lreq_ready),
        .lreq_addr  (lreq_addr),
        .ld_valid   (ld_valid),
        .ld_ready   (ld_ready),
        .ld_data    (ld_data),
        .ld_err     (ld_err),
        .vin_data   (vin_data),
        .vin_valid  (vin_valid),
        .vin_ready  (vin_ready),
        .lo_data    (lo_data),
        .lo_valid   (lo_valid),
        .lo_ready   (lo_ready),
        .ptw_in     (ptw_in),
        .pte_out    (pte_out),
        .scan_en    (1'b0),
        .scan_in    (4'd0),
        .scan_out   (scan_out)
    );

    // ------------------------------------------------------------------
    // Options

    string test = "steady";
    int    latency = 100;
    int    reset_cycles = 1;
    int    share = 1;
    int    errors = 0;
    int    cycle = 0;
    int    outputs = 0;

    // Outstanding loads of the memory model
    longint request_address [$];
    longint request_due     [$];
    int     requests = 0;

    // Source word of a byte address: bits 61:0 from a hash, 63:62 zero
    function automatic logic [63:0] source_word(input longint address);
        longint mixed;
        mixed = address * 64'h9E37_79B9_7F4A_7C15;
        mixed = mixed ^ (mixed >> 29);
        mixed = mixed * 64'hBF58_476D_1CE4_E5B9;
        return {2'b00, mixed[61:0]};
    endfunction

    function automatic logic beat_error(input longint address);
        return (test == "errors") && ((address / 64) % 13 == 5);
    endfunction

    // ------------------------------------------------------------------
    // Tiles: base vector, phase and frame addresses of each

    int     tile_base_x [TILES];
    int     tile_base_y [TILES];
    int     tile_phase  [TILES];
    longint tile_frame_a [TILES];
    longint tile_frame_b [TILES];

    function automatic logic [63:0] config_word(input int index, input longint value);
        return {3'd0, 3'd0, 4'(index), 14'd0, 40'(value)};
    endfunction

    function automatic int clip(input int value, input int low, input int high);
        return (value < low) ? low : ((value > high) ? high : value);
    endfunction

    logic [63:0] words [$];

    task automatic build_stream();
        for (int tile = 0; tile < TILES; tile++) begin
            int frame;
            int strip;
            int column;
            frame  = tile / (WIDTH_TILES * HEIGHT_TILES);
            strip  = (tile / WIDTH_TILES) % HEIGHT_TILES;
            column = tile % WIDTH_TILES;

            // Configuration before each frame
            if (column == 0 && strip == 0) begin
                tile_frame_a[tile] = BASE_A + frame * 64'h100000;
                tile_frame_b[tile] = BASE_B + frame * 64'h100000;
                words.push_back(config_word(0, (test == "steady") ? 13 + 40 * frame : 32));
                words.push_back(config_word(2, tile_frame_a[tile]));
                words.push_back(config_word(3, tile_frame_b[tile]));
                words.push_back(config_word(4, {8'(HEIGHT_TILES), 8'(WIDTH_TILES), 14'(STRIDE / 64), 6'd0}));
            end else begin
                tile_frame_a[tile] = tile_frame_a[tile - 1];
                tile_frame_b[tile] = tile_frame_b[tile - 1];
            end
            tile_phase[tile] = (test == "steady") ? 13 + 40 * frame : 32;

            // Base vector: steady, new at every tile, or a jump beyond the window
            case (test)
                "steady": begin
                    tile_base_x[tile] = 37;
                    tile_base_y[tile] = -11;
                end
                "jump": begin
                    tile_base_x[tile] = (column % 2 == 0) ? -200 : 300;
                    tile_base_y[tile] = (column % 2 == 0) ? 90 : -100;
                end
                "edges": begin
                    tile_base_x[tile] = (column % 2 == 0) ? 4000 : -4000;
                    tile_base_y[tile] = (strip % 2 == 0) ? -2000 : 2000;
                end
                default: begin
                    tile_base_x[tile] = clip(tile_base_x[(tile == 0) ? 0 : tile - 1] + $signed($urandom % 9) - 4, -100, 100);
                    tile_base_y[tile] = clip(tile_base_y[(tile == 0) ? 0 : tile - 1] + $signed($urandom % 5) - 2, -20, 20);
                end
            endcase

            words.push_back({3'd1, 3'd0, 8'(column), 8'(strip), 13'(tile_base_x[tile]), 12'(tile_base_y[tile]), 17'd0});
            for (int block = 0; block < 8; block++) begin
                words.push_back({3'd2, 3'd0, 7'($urandom), 6'($urandom), 7'($urandom), 6'($urandom), 32'd0});
            end
        end
    endtask

    // ------------------------------------------------------------------
    // Vector stream

    int sent = 0;
    int resets = 0;

    initial begin
        vin_valid = 1'b0;
        vin_data  = '0;
        lo_ready  = 1'b1;
        ptw_in    = '0;
        if ($value$plusargs("test=%s", test)) begin
        end
        if ($value$plusargs("latency=%d", latency)) begin
        end
        if ($value$plusargs("reset_cycles=%d", reset_cycles)) begin
        end
        if ($value$plusargs("share=%d", share)) begin
        end
        build_stream();
        $display("lane bench: test %s, read latency %0d, one request in %0d cycles, %0d tiles", test, latency, share, TILES);
        repeat (5) @(posedge clk);
        rst_n <= 1'b1;

        // Reset in mid-traffic, with loads outstanding, then run again from
        // the start; the stream is offered in the first cycle after reset
        if (test == "reset") begin
            wait (outputs >= 700 && request_address.size() != 0);
            @(posedge clk);
            $display("lane bench: reset at cycle %0d with %0d loads outstanding", cycle, request_address.size());
            rst_n <= 1'b0;
            resets++;
            repeat (reset_cycles) @(posedge clk);
            rst_n <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            vin_valid <= 1'b0;
            sent = 0;
        end else begin
            if (vin_valid && vin_ready) begin
                sent++;
            end
            vin_valid <= (sent < words.size());
            if (sent < words.size()) begin
                vin_data <= words[sent];
            end
        end
    end

    // The lane refuses words while in reset
    always @(posedge clk) begin
        if (!rst_n && vin_ready) begin
            $display("FAIL: vector word taken in reset");
            errors++;
        end
    end

    // ------------------------------------------------------------------
    // Memory: in order, fixed latency plus jitter, random request stalls


    always @(posedge clk) begin
        if (!rst_n) begin
            lreq_ready <= 1'b0;
            request_address.delete();
            request_due.delete();
        end else begin
            lreq_ready <= (share > 1) ? ((cycle % share) == 0) : (($urandom % 4) != 0);
            if (lreq_valid && lreq_ready) begin
                longint address;
                longint line;
                longint offset;
                logic   in_a;
                address = longint'(lreq_addr);
                in_a    = address < BASE_B;
                offset  = address - (in_a ? BASE_A : BASE_B);
                offset  = offset % 64'h100000;
                line    = offset / STRIDE;
                if (address[5:0] != 6'd0 || line >= LINES || (offset % STRIDE) >= WP * 8) begin
                    $display("FAIL: load request %h outside the frame", address);
                    errors++;
                end
                request_address.push_back(address);
                request_due.push_back(cycle + latency + ($urandom % 8));
                requests++;
            end
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            ld_valid <= 1'b0;
        end else begin
            if (ld_valid && ld_ready) begin
                void'(request_address.pop_front());
                void'(request_due.pop_front());
                ld_valid <= 1'b0;
            end
            if ((!ld_valid || ld_ready) && request_address.size() != 0 && request_due[0] <= cycle) begin
                ld_valid <= 1'b1;
                for (int word = 0; word < 8; word++) begin
                    ld_data[64*word +: 64] <= source_word(request_address[0] + 8 * word);
                end
                ld_err <= beat_error(request_address[0]);
            end
        end
    end

    // ------------------------------------------------------------------
    // Window check: every neighbourhood read matches the source

    typedef struct {
        int  col  [2];
        int  line [2];
        logic col_edge  [2];
        logic line_edge [2];
    } fetch_t;

    fetch_t fetches [$];
    int     reads = 0;

    // The scaler gives only the window's five bits of a position; the full
    // one is the nearest to where the tile's base vector points, since the
    // candidate offsets move it by less than 16
    function automatic int unwrap(input int low_bits, input int near);
        int step;
        step = (low_bits - near) & 31;
        return near + ((step > 15) ? step - 32 : step);
    endfunction

    function automatic int base_position(input int tile, input int pair, input int frame, input bit vertical);
        int weight;
        int offset;
        int output_position;
        weight = (frame == 0) ? -tile_phase[tile] : 64 - tile_phase[tile];
        if (vertical) begin
            offset = (tile_base_y[tile] * weight + 8) >>> 4;
            output_position = 16 * (16 * ((tile / WIDTH_TILES) % HEIGHT_TILES) + pair % 16);
            return clip((output_position + offset) >>> 4, 0, LINES - 1);
        end
        offset = (tile_base_x[tile] * weight + 8) >>> 4;
        output_position = 32 * (16 * (tile % WIDTH_TILES) + pair / 16);
        return clip((output_position + offset) >>> 5, 0, WP - 1);
    endfunction

    always @(posedge clk) begin
        if (!rst_n) begin
            fetches.delete();
            reads = 0;
        end
        if (rst_n && dut.u_vec_scale.out_valid) begin
            fetch_t item;
            item.col[0]       = int'(dut.u_vec_scale.a_col);
            item.line[0]      = int'(dut.u_vec_scale.a_line);
            item.col_edge[0]  = dut.u_vec_scale.a_col_edge;
            item.line_edge[0] = dut.u_vec_scale.a_line_edge;
            item.col[1]       = int'(dut.u_vec_scale.b_col);
            item.line[1]      = int'(dut.u_vec_scale.b_line);
            item.col_edge[1]  = dut.u_vec_scale.b_col_edge;
            item.line_edge[1] = dut.u_vec_scale.b_line_edge;
            fetches.push_back(item);
        end

        if (rst_n && dut.u_store_a.out_valid) begin
            fetch_t item;
            int     tile;
            item = fetches.pop_front();
            tile = reads / 512;
            for (int frame = 0; frame < 2; frame++) begin
                logic [63:0] got [4];
                longint      base;
                if (frame == 0) begin
                    got = '{dut.u_store_a.w00, dut.u_store_a.w01, dut.u_store_a.w10, dut.u_store_a.w11};
                    base = tile_frame_a[tile];
                end else begin
                    got = '{dut.u_store_b.w00, dut.u_store_b.w01, dut.u_store_b.w10, dut.u_store_b.w11};
                    base = tile_frame_b[tile];
                end
                for (int index = 0; index < 4; index++) begin
                    int          c;
                    int          r;
                    longint      address;
                    logic [63:0] want;
                    c = unwrap(item.col[frame], base_position(tile, (reads % 512) / 2, frame, 1'b0))
                      + ((index[0] && !item.col_edge[frame]) ? 1 : 0);
                    r = unwrap(item.line[frame], base_position(tile, (reads % 512) / 2, frame, 1'b1))
                      + ((index[1] && !item.line_edge[frame]) ? 1 : 0);
                    address = base + r * STRIDE + 8 * c;
                    want = source_word(address);
                    want[62] = beat_error(address & ~64'd63);
                    if (c >= WP || r >= LINES) begin
                        $display("FAIL: read %0d of frame %0d outside the frame at column %0d line %0d", reads, frame, c, r);
                        errors++;
                    end else if (got[index] !== want) begin
                        if (errors < 10) begin
                            $display("FAIL: read %0d tile %0d frame %0d word %0d column %0d line %0d: %h, not %h",
                                     reads, tile, frame, index, c, r, got[index], want);
                        end
                        errors++;
                    end
                end
            end
            reads++;
        end
    end

    // ------------------------------------------------------------------
    // Output: count, start-of-frame and start-of-strip flags, errors

    int first_output = 0;
    int error_words = 0;
    int longest_gap = 0;
    int last_output = 0;
    int second_tile = 0;

    always @(posedge clk) begin
        if (test == "backpressure") begin
            lo_ready <= ($urandom % 6) == 0;
        end
        if (!rst_n) begin
            outputs = 0;
        end
        if (rst_n && lo_valid && lo_ready) begin
            int  tile;
            int  position;
            int  column;
            logic want_sof;
            logic want_sos;
            tile     = outputs / 256;
            position   = outputs % 256;
            column   = tile % WIDTH_TILES;
            want_sos = (position == 0) && (column == 0);
            want_sof = want_sos && ((tile / WIDTH_TILES) % HEIGHT_TILES == 0);
            if (lo_data[63] !== want_sof || lo_data[64] !== want_sos) begin
                $display("FAIL: word %0d flags SOF %b SOS %b, not %b %b", outputs, lo_data[63], lo_data[64], want_sof, want_sos);
                errors++;
            end
            if (lo_data[65]) begin
                error_words++;
            end
            if (outputs == 256) begin
                second_tile = cycle;
            end
            if (outputs == 0) begin
                first_output = cycle;
            end else if (cycle - last_output > longest_gap) begin
                longest_gap = cycle - last_output;
            end
            last_output = cycle;
            outputs++;
        end
    end

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    // Landing buffer never overflows
    always @(posedge clk) begin
        if (rst_n && ((dut.load_a && dut.busy_a[dut.load_row[0]]) || (dut.load_b && dut.busy_b[dut.load_row[0]]))) begin
            $display("FAIL: beat landed on a busy entry");
            errors++;
        end
    end

    // ------------------------------------------------------------------
    // Finish

    initial begin
        wait (rst_n);
        if (test == "reset") begin
            wait (resets == 1);
            wait (rst_n);
        end
        wait (outputs == TILES * 256);
        repeat (20) @(posedge clk);
        $display("lane bench: %0d words, %0d loads, first word at cycle %0d, last at %0d",
                 outputs, requests, first_output, last_output);
        $display("lane bench: %0.2f cycles per word after the first, longest gap %0d cycles, %0d words flagged in error",
                 real'(last_output - first_output) / real'(outputs - 1), longest_gap, error_words);
        // Full rate after the first tile with a steady or slowly moving
        // window, and the stall bound
        if ((test == "steady" || test == "zoom" || test == "edges" || test == "errors")
            && (last_output - second_tile) > 4 * (outputs - 257) + 40) begin
            $display("FAIL: below one word per four cycles");
            errors++;
        end
        if (test != "backpressure" && longest_gap > 1024 + latency + 8) begin
            $display("FAIL: output gap of %0d cycles", longest_gap);
            errors++;
        end
        if (test == "errors" && error_words == 0) begin
            $display("FAIL: no word carries the error flag");
            errors++;
        end
        if (test != "errors" && error_words != 0) begin
            $display("FAIL: error flag without an error beat");
            errors++;
        end
        if (errors == 0) begin
            $display("PASS");
        end else begin
            $display("FAIL: %0d errors", errors);
        end
        $finish;
    end

    initial begin
        #200000;
        $display("FAIL: watchdog at %0d words, %0d reads, %0d loads", outputs, reads, requests);
        $finish;
    end

endmodule

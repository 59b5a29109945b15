// Vector distributor unit bench

`timescale 1ns/1ps

module mci_vec_dist_tb;

    localparam int LANES = mci_pkg::LANES;

    logic               clk = 1'b0;
    logic               rst_n = 1'b0;
    logic [63:0]        vec_data = '0;
    logic               vec_valid = 1'b0;
    logic               vec_ready;
    logic [63:0]        vin_data;
    logic [LANES-1:0]   vin_valid;
    logic [LANES-1:0]   vin_ready = '0;
    logic [LANES-1:0]   tile_taken;
    logic               tile_last;
    logic [3*LANES-1:0] steer_map;

    mci_vec_dist dut (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (1'b0),
        .vec_data   (vec_data),
        .vec_valid  (vec_valid),
        .vec_ready  (vec_ready),
        .vin_data   (vin_data),
        .vin_valid  (vin_valid),
        .vin_ready  (vin_ready),
        .tile_taken (tile_taken),
        .tile_last  (tile_last),
        .steer_map  (steer_map)
    );

    always #0.42 clk = ~clk;

    int errors = 0;
    longint cycle = 0;

    task automatic fail(string text);
        errors++;
        if (errors < 20) begin
            $display("FAIL cycle %0d: %s", cycle, text);
        end
    endtask

    int valid_pct = 70;
    int ready_pct = 70;
    int geometry_pct = 30;
    int held_lane = -1;
    bit sending = 1'b1;

    // Size queue arrays for eight lanes, because Verilator 5.046 merges the queues of an array of six
    logic [63:0]        expected [8][$];
    logic [3*LANES-1:0] steer_values [$];
    logic [3*LANES-1:0] last_map;
    int taken = 0;
    int forwarded = 0;
    int dropped = 0;
    int steers = 0;
    longint sequence_number = 0;

    // Estimator: every kind and channel, with a sequence number in the low bits. Frame sizes and tile positions
    // are mostly small, and a third of the headers name the last tile of the frame size last sent.
    logic [7:0] sent_width [8];
    logic [7:0] sent_height [8];

    always @(posedge clk) begin
        if (rst_n && vec_valid && vec_ready) begin
            logic [2:0] kind;
            kind = vec_data[63:61];
            if (kind == 3'd0 && vec_data[57:54] == 4'd5) begin
                steer_values.push_back(vec_data[3*LANES-1:0]);
                steers++;
            end else if (kind <= 3'd2 && int'(vec_data[60:58]) < LANES) begin
                expected[vec_data[60:58]].push_back(vec_data);
                forwarded++;
            end else begin
                dropped++;
            end
            taken++;
            vec_valid <= 1'b0;
        end
        if ((!vec_valid || vec_ready) && rst_n && sending && $urandom_range(99) < valid_pct) begin
            logic [63:0] word;
            word = {$urandom, $urandom};
            word[63:61] = $urandom_range(99) < 80 ? 3'($urandom_range(2)) : 3'($urandom_range(7));
            word[19:0] = 20'(sequence_number);
            if (word[63:61] == 3'd0 && $urandom_range(99) < 20) begin
                word[57:54] = 4'd5;
            end else if (word[63:61] == 3'd0 && $urandom_range(99) < geometry_pct) begin
                word[57:54] = 4'd4;
                if ($urandom_range(99) < 90) begin
                    word[27:20] = 8'($urandom_range(3, 1));
                    word[35:28] = 8'($urandom_range(3, 1));
                end else begin
                    word[27:20] = 8'($urandom_range(255, 1));
                    word[35:28] = 8'($urandom_range(255, 1));
                end
            end
            if (word[63:61] == 3'd0 && word[57:54] == 4'd4) begin
                sent_width[word[60:58]] = word[27:20];
                sent_height[word[60:58]] = word[35:28];
            end
            if (word[63:61] == 3'd1 && $urandom_range(99) < 35) begin
                word[57:50] = sent_width[word[60:58]] - 8'd1;
                word[49:42] = sent_height[word[60:58]] - 8'd1;
            end else if (word[63:61] == 3'd1 && $urandom_range(99) < 90) begin
                word[57:50] = 8'($urandom_range(2));
                word[49:42] = 8'($urandom_range(2));
            end
            sequence_number++;
            vec_valid <= 1'b1;
            vec_data <= word;
        end
    end

    // Lanes
    logic [63:0] held_word;
    bit          held = 1'b0;

    always @(posedge clk) begin
        if (rst_n) begin
            if ($countones(vin_valid) > 1) begin
                fail("vin_valid to more than one lane");
            end
            if (held && vin_data !== held_word) begin
                fail("vin_data changed before the lane took it");
            end
            held = (vin_valid & ~vin_ready) != '0;
            held_word = vin_data;
            for (int n = 0; n < LANES; n++) begin
                if (vin_valid[n] && vin_ready[n]) begin
                    if (expected[n].size() == 0) begin
                        fail($sformatf("lane %0d got a word it should not", n));
                    end else begin
                        logic [63:0] word;
                        word = expected[n].pop_front();
                        if (vin_data !== word) begin
                            fail($sformatf("lane %0d got %h, expected %h", n, vin_data, word));
                        end
                    end
                end
            end
            if (steer_map != last_map) begin
                if (steer_values.size() == 0) begin
                    fail("steering map changed without a STEER word");
                end else begin
                    logic [3*LANES-1:0] value;
                    value = steer_values.pop_front();
                    while (value == last_map && steer_values.size() > 0 && value != steer_map) begin
                        value = steer_values.pop_front();
                    end
                    if (steer_map != value) begin
                        fail($sformatf("steering map %h, expected %h", steer_map, value));
                    end
                end
            end
            last_map = steer_map;
        end else begin
            held = 1'b0;
        end
        for (int n = 0; n < LANES; n++) begin
            vin_ready[n] <= n != held_lane && $urandom_range(99) < ready_pct;
        end
        cycle++;
    end

    // Tile headers: each lane's frame size follows the GEOMETRY words that it takes and applies to the headers
    // after them. A pulse on tile_taken follows a header handshake by one cycle, with tile_last set when the
    // header names the frame's last column and strip.
    logic [7:0]       frame_width [LANES];
    logic [7:0]       frame_height [LANES];
    logic [LANES-1:0] expected_taken = '0;
    bit               expected_last;
    int               headers = 0;
    int               last_headers = 0;
    int               geometry_words = 0;

    always @(posedge clk) begin
        if (rst_n) begin
            if (tile_taken !== expected_taken) begin
                fail($sformatf("tile_taken is %b, expected %b", tile_taken, expected_taken));
            end else if (tile_taken != '0 && tile_last !== expected_last) begin
                fail($sformatf("tile_last is %b for lane %0d, expected %b", tile_last, $clog2(tile_taken),
                               expected_last));
            end
            expected_taken = '0;
            for (int n = 0; n < LANES; n++) begin
                if (vin_valid[n] && vin_ready[n]) begin
                    if (vin_data[63:61] == 3'd0 && vin_data[57:54] == 4'd4) begin
                        frame_width[n] = vin_data[27:20];
                        frame_height[n] = vin_data[35:28];
                        geometry_words++;
                    end else if (vin_data[63:61] == 3'd1) begin
                        expected_taken[n] = 1'b1;
                        expected_last = vin_data[57:50] == frame_width[n] - 8'd1
                                        && vin_data[49:42] == frame_height[n] - 8'd1;
                        headers++;
                        last_headers += int'(expected_last);
                    end
                end
            end
        end else begin
            expected_taken = '0;
            for (int n = 0; n < LANES; n++) begin
                frame_width[n] = 8'd1;
                frame_height[n] = 8'd1;
            end
        end
    end

    task automatic drain(string phase);
        int left;
        sending = 1'b0;
        repeat (200) @(posedge clk);
        left = 0;
        for (int n = 0; n < LANES; n++) begin
            left += expected[n].size();
        end
        if (left != 0 || vin_valid != '0) begin
            fail($sformatf("%s: %0d words not delivered", phase, left));
        end
        $display("%s: %0d words taken, %0d passed on, %0d dropped, %0d steering words", phase, taken, forwarded, dropped, steers);
        sending = 1'b1;
    endtask

    initial begin
        for (int n = 0; n < LANES; n++) begin
            last_map[3*n +: 3] = 3'(n);
        end
        for (int n = 0; n < 8; n++) begin
            sent_width[n] = 8'd1;
            sent_height[n] = 8'd1;
        end

        $display("reset");
        repeat (4) @(posedge clk);
        if (vec_ready !== 1'b0 || vin_valid !== '0 || tile_taken !== '0) begin
            fail("vec_ready, vin_valid or tile_taken high in reset");
        end
        if (steer_map !== last_map) begin
            fail("steering map is not lane n on link n after reset");
        end
        @(negedge clk);
        rst_n = 1'b1;
        if (vec_ready !== 1'b0) begin
            fail("vec_ready high before the first edge that sees rst_n high");
        end
        @(negedge clk);
        if (vec_ready !== 1'b1) begin
            fail("vec_ready not high after the first edge that sees rst_n high");
        end

        // Frames of one tile until the first GEOMETRY word
        $display("headers before any GEOMETRY word");
        geometry_pct = 0;
        repeat (1000) @(posedge clk);
        drain("headers before any GEOMETRY word");
        geometry_pct = 30;

        $display("random stream");
        repeat (3000) @(posedge clk);
        drain("random stream");

        $display("full rate");
        valid_pct = 100;
        ready_pct = 100;
        repeat (1000) @(posedge clk);
        drain("full rate");
        if (taken < 1000) begin
            fail("the distributor does not take one word per cycle");
        end

        $display("lane 2 held off");
        valid_pct = 100;
        held_lane = 2;
        repeat (300) @(posedge clk);
        if (vec_ready) begin
            fail("vec_ready high while a word for a held lane waits");
        end
        held_lane = -1;
        drain("lane 2 held off");

        // Reset in mid-stream: every frame size returns to one tile
        $display("reset in mid-stream");
        valid_pct = 70;
        ready_pct = 70;
        repeat (500) @(posedge clk);
        rst_n <= 1'b0;
        sending = 1'b0;
        @(posedge clk);
        vec_valid <= 1'b0;
        repeat (3) @(posedge clk);
        for (int n = 0; n < LANES; n++) begin
            expected[n].delete();
            last_map[3*n +: 3] = 3'(n);
        end
        steer_values.delete();
        for (int n = 0; n < 8; n++) begin
            sent_width[n] = 8'd1;
            sent_height[n] = 8'd1;
        end
        rst_n <= 1'b1;
        sending = 1'b1;
        geometry_pct = 0;
        repeat (1000) @(posedge clk);
        drain("after reset, before any GEOMETRY word");
        geometry_pct = 30;
        repeat (1000) @(posedge clk);
        drain("after reset");

        $display("%0d tile headers, %0d of them a frame's last tile, after %0d GEOMETRY words", headers, last_headers,
                 geometry_words);
        if (last_headers < 100 || headers - last_headers < 100 || geometry_words < 100) begin
            fail("too few headers, last tiles or GEOMETRY words to check tile_taken and tile_last");
        end

        if (errors == 0) begin
            $display("PASS");
        end else begin
            $display("FAIL: %0d errors", errors);
        end
        $finish;
    end

    initial begin
        #100000;
        $display("FAIL: watchdog");
        $finish;
    end

endmodule

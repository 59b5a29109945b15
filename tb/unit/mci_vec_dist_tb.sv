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
    logic [LANES-1:0]   tile_last;
    logic [LANES-1:0]   tile_ended = '0;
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
        .tile_last  (tile_last),
        .tile_ended (tile_ended),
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
        cycle++;
    end

    // Tile headers: each lane's frame size follows the GEOMETRY words that it takes and applies to the headers
    // after them, and a header marks its frame's last tile when it names the frame's last column and strip. The
    // marks of each lane's open tiles are kept in order, and tile_last shows the oldest one a cycle late.
    localparam int MARKS = 16;

    logic [7:0] frame_width [LANES];
    logic [7:0] frame_height [LANES];
    bit         open_marks [8][$];
    bit         mark_known [LANES];
    bit         mark_expected [LANES];
    int         most_open [LANES];
    int         headers = 0;
    int         last_headers = 0;
    int         geometry_words = 0;
    int         last_checks = 0;
    int         other_checks = 0;

    // Steering side: a lane hands the words of its tiles in order, each tile from some cycles after its header,
    // and tile_ended pulses one cycle after a tile's last word. A lane takes no word while it has sixteen tiles
    // open, as the distributor keeps sixteen marks.
    int     tile_words = 256;
    int     hand_pct = 100;
    int     gap_pct = 10;
    int     stopped_lane = -1;
    longint tile_start [8][$];
    int     word_count [LANES];
    int     pulses = 0;
    int     pulse_pairs = 0;
    bit     pulsed [LANES];

    always @(posedge clk) begin
        if (rst_n) begin
            // Check each lane's tile_last against the oldest tile open in the cycle before
            for (int n = 0; n < LANES; n++) begin
                if (mark_known[n]) begin
                    if (tile_last[n] !== mark_expected[n]) begin
                        fail($sformatf("lane %0d tile_last is %b, expected %b with %0d tiles open", n, tile_last[n],
                                       mark_expected[n], open_marks[n].size()));
                    end
                    if (mark_expected[n]) begin
                        last_checks++;
                    end else begin
                        other_checks++;
                    end
                end
                mark_known[n] = open_marks[n].size() != 0;
                if (mark_known[n]) begin
                    mark_expected[n] = open_marks[n][0];
                end
            end

            // End tiles, and take GEOMETRY words and tile headers
            for (int n = 0; n < LANES; n++) begin
                if (tile_ended[n]) begin
                    if (open_marks[n].size() == 0) begin
                        fail($sformatf("lane %0d ended a tile with none open", n));
                    end else begin
                        void'(open_marks[n].pop_front());
                    end
                    pulses++;
                    pulse_pairs += int'(pulsed[n]);
                end
                pulsed[n] = tile_ended[n];
                if (vin_valid[n] && vin_ready[n]) begin
                    if (vin_data[63:61] == 3'd0 && vin_data[57:54] == 4'd4) begin
                        frame_width[n] = vin_data[27:20];
                        frame_height[n] = vin_data[35:28];
                        geometry_words++;
                    end else if (vin_data[63:61] == 3'd1) begin
                        bit last;
                        last = vin_data[57:50] == frame_width[n] - 8'd1 && vin_data[49:42] == frame_height[n] - 8'd1;
                        open_marks[n].push_back(last);
                        if ($urandom_range(99) < gap_pct) begin
                            tile_start[n].push_back(cycle + longint'($urandom_range(3000, 300)));
                        end else begin
                            tile_start[n].push_back(cycle + longint'($urandom_range(40, 1)));
                        end
                        headers++;
                        last_headers += int'(last);
                    end
                end
                if (open_marks[n].size() > MARKS) begin
                    fail($sformatf("lane %0d has %0d tiles open", n, open_marks[n].size()));
                end
                if (open_marks[n].size() > most_open[n]) begin
                    most_open[n] = open_marks[n].size();
                end
            end

            // Hand a word of each lane's oldest tile once it has reached the link
            for (int n = 0; n < LANES; n++) begin
                bit ended;
                ended = 1'b0;
                if (tile_start[n].size() != 0 && tile_start[n][0] <= cycle && n != stopped_lane
                    && $urandom_range(99) < hand_pct) begin
                    word_count[n]++;
                    if (word_count[n] == tile_words) begin
                        word_count[n] = 0;
                        void'(tile_start[n].pop_front());
                        ended = 1'b1;
                    end
                end
                tile_ended[n] <= ended;
            end
        end else begin
            for (int n = 0; n < LANES; n++) begin
                frame_width[n] = 8'd1;
                frame_height[n] = 8'd1;
                open_marks[n].delete();
                tile_start[n].delete();
                word_count[n] = 0;
                mark_known[n] = 1'b0;
                pulsed[n] = 1'b0;
            end
            tile_ended <= '0;
        end

        // Lanes take words at random while they have room for a tile
        for (int n = 0; n < LANES; n++) begin
            vin_ready[n] <= n != held_lane && open_marks[n].size() < MARKS && $urandom_range(99) < ready_pct;
        end
    end

    // Stop sending, and wait for the lanes to take every word and the steering side to end every tile
    task automatic drain(string phase);
        int left;
        int open;
        sending = 1'b0;
        repeat (200) @(posedge clk);
        for (int wait_cycles = 0; wait_cycles < 40000; wait_cycles++) begin
            left = 0;
            open = 0;
            for (int n = 0; n < LANES; n++) begin
                left += expected[n].size();
                open += open_marks[n].size();
            end
            if (left == 0 && open == 0 && vin_valid == '0) begin
                break;
            end
            @(posedge clk);
        end
        if (left != 0 || vin_valid != '0) begin
            fail($sformatf("%s: %0d words not delivered", phase, left));
        end
        if (open != 0) begin
            fail($sformatf("%s: %0d tiles not ended", phase, open));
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
        if (vec_ready !== 1'b0 || vin_valid !== '0) begin
            fail("vec_ready or vin_valid high in reset");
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
        repeat (20000) @(posedge clk);
        drain("random stream");

        // Tiles on the steering side that end as soon as they have reached the link, one a cycle at most, so no
        // lane fills its sixteen marks and holds the stream
        $display("full rate");
        valid_pct = 100;
        ready_pct = 100;
        tile_words = 1;
        gap_pct = 0;
        begin
            int taken_before;
            taken_before = taken;
            repeat (1000) @(posedge clk);
            $display("full rate: %0d words taken in 1000 cycles", taken - taken_before);
            if (taken - taken_before < 990) begin
                fail("the distributor does not take one word per cycle");
            end
        end
        drain("full rate");
        tile_words = 256;
        gap_pct = 10;

        $display("lane 2 held off");
        valid_pct = 100;
        held_lane = 2;
        repeat (300) @(posedge clk);
        if (vec_ready) begin
            fail("vec_ready high while a word for a held lane waits");
        end
        held_lane = -1;
        drain("lane 2 held off");

        // Each lane in turn ends no tile until it has sixteen open and holds the stream, while the others end
        // theirs as soon as they reach the link
        $display("sixteen tiles open");
        tile_words = 1;
        gap_pct = 0;
        for (int n = 0; n < LANES; n++) begin
            stopped_lane = n;
            for (int wait_cycles = 0; wait_cycles < 5000 && open_marks[n].size() < MARKS; wait_cycles++) begin
                @(posedge clk);
            end
            repeat (100) @(posedge clk);
            stopped_lane = -1;
        end
        drain("sixteen tiles open");
        tile_words = 256;
        gap_pct = 10;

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
        repeat (5000) @(posedge clk);
        drain("after reset");

        $display("%0d tile headers, %0d of them a frame's last tile, after %0d GEOMETRY words", headers, last_headers,
                 geometry_words);
        $display("%0d tile ends, %0d of them in consecutive cycles; tile_last checked %0d times on a last tile, %0d on others",
                 pulses, pulse_pairs, last_checks, other_checks);
        if (last_headers < 100 || headers - last_headers < 100 || geometry_words < 100) begin
            fail("too few headers, last tiles or GEOMETRY words to check tile_last");
        end
        if (pulse_pairs < 10 || last_checks < 1000 || other_checks < 1000) begin
            fail("too few tile ends or tile_last checks");
        end

        // Report the most tiles each lane had open, which must reach the sixteen marks
        for (int n = 0; n < LANES; n++) begin
            $display("lane %0d: at most %0d tiles open", n, most_open[n]);
            if (most_open[n] != MARKS) begin
                fail($sformatf("lane %0d never had %0d tiles open", n, MARKS));
            end
        end

        if (errors == 0) begin
            $display("PASS");
        end else begin
            $display("FAIL: %0d errors", errors);
        end
        $finish;
    end

    initial begin
        #1000000;
        $display("FAIL: watchdog");
        $finish;
    end

endmodule

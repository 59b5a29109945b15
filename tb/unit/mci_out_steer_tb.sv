// Output steering unit bench

`timescale 1ns/1ps

module mci_out_steer_tb;

    localparam int LANES = mci_pkg::LANES;
    localparam int TILE_WORDS = 256;

    logic                   clk = 1'b0;
    logic                   rst_n = 1'b0;
    logic [3*LANES-1:0]     steer_map;
    logic [LANES-1:0]       tile_taken = '0;
    logic                   tile_last = 1'b0;
    logic [LANES-1:0][65:0] lo_data = '0;
    logic [LANES-1:0]       lo_valid = '0;
    logic [LANES-1:0]       lo_ready;
    logic [66*LANES-1:0]    out_data;
    logic [LANES-1:0]       out_valid;
    logic [LANES-1:0]       out_ready = '0;

    mci_out_steer dut (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (1'b0),
        .steer_map  (steer_map),
        .tile_taken (tile_taken),
        .tile_last  (tile_last),
        .lo_data    (lo_data),
        .lo_valid   (lo_valid),
        .lo_ready   (lo_ready),
        .out_data   (out_data),
        .out_valid  (out_valid),
        .out_ready  (out_ready)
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

    // Map in force, as link numbers per lane, and the map of the cycle before; it changes only at a falling edge
    int map [LANES];
    int map_before [LANES];

    always_comb begin
        for (int n = 0; n < LANES; n++) begin
            steer_map[3*n +: 3] = 3'(map[n]);
        end
    end

    // Traffic settings
    int             valid_pct = 60;
    int             ready_pct = 80;
    int             header_pct = 50;
    int             ahead_limit = 8;
    int             most_tiles = 3;
    int             held_link = -1;
    bit             producing = 1'b1;
    bit [LANES-1:0] lane_on = '1;

    // Lane models: frames of one to three tiles of 256 words. A lane takes a tile header, which the distributor
    // reports on tile_taken with the last-tile mark, before it offers the tile's words, and holds at most
    // ahead_limit tiles between a header and the tile's last word. A lane that is off finishes the frame whose
    // first header it has taken and takes no further header.
    int     frame_number [LANES];
    int     words_left [LANES];
    bit     tile_ends_frame [LANES];
    bit     frame_start [LANES];
    int     tiles_planned [LANES];
    int     tiles_open [LANES];
    int     handed_words [LANES];
    bit     in_frame [LANES];
    longint sent_sequence [LANES];
    int     sent_words = 0;

    // Size queue arrays for eight lanes, because Verilator 5.046 merges the queues of an array of six
    bit     header_marks [8][$];
    // Link that each frame must take: the lane's entry in the cycle before it hands the SOF word, when it
    // raised lo_ready for the word, so a STEER word that arrives in the cycle of the hand-over leaves the frame
    // on the old link
    int     frame_link [8][$];
    longint frame_first [8][$];

    function automatic logic [65:0] word_of(int lane, bit sof, bit last, int frame, longint sequence_number);
        return {1'b0, last, sof, 3'(lane), 20'(frame), 40'(sequence_number)};
    endfunction

    always @(posedge clk) begin
        int start;
        int chosen;

        // Hand words over and offer the next
        for (int n = 0; n < LANES; n++) begin
            if (rst_n && lo_valid[n] && lo_ready[n]) begin
                if (lo_data[n][63]) begin
                    frame_link[n].push_back(map_before[n]);
                    frame_first[n].push_back(longint'(lo_data[n][39:0]));
                    in_frame[n] = 1'b1;
                end
                if (lo_data[n][64]) begin
                    in_frame[n] = 1'b0;
                end
                lo_valid[n] <= 1'b0;
                sent_words++;
                handed_words[n]++;
                if (handed_words[n] == TILE_WORDS) begin
                    handed_words[n] = 0;
                    tiles_open[n]--;
                end
            end
            if ((!lo_valid[n] || lo_ready[n]) && rst_n && producing && (words_left[n] != 0 || header_marks[n].size() != 0)
                && $urandom_range(99) < valid_pct) begin
                bit sof;
                sof = 1'b0;
                if (words_left[n] == 0) begin
                    sof = frame_start[n];
                    tile_ends_frame[n] = header_marks[n].pop_front();
                    frame_start[n] = tile_ends_frame[n];
                    words_left[n] = TILE_WORDS;
                    if (sof) begin
                        frame_number[n]++;
                    end
                end
                words_left[n]--;
                lo_valid[n] <= 1'b1;
                lo_data[n] <= word_of(n, sof, tile_ends_frame[n] && words_left[n] == 0, frame_number[n], sent_sequence[n]);
                sent_sequence[n]++;
            end
        end

        // Take at most one tile header a cycle, as the distributor passes one word a cycle
        tile_taken <= '0;
        tile_last <= 1'($urandom);
        chosen = -1;
        if (rst_n && producing && $urandom_range(99) < header_pct) begin
            start = $urandom_range(LANES - 1);
            for (int i = 0; i < LANES && chosen < 0; i++) begin
                int n;
                n = (start + i) % LANES;
                if (tiles_open[n] < ahead_limit && (tiles_planned[n] != 0 || lane_on[n])) begin
                    chosen = n;
                end
            end
        end
        if (chosen >= 0) begin
            if (tiles_planned[chosen] == 0) begin
                tiles_planned[chosen] = $urandom_range(most_tiles, 1);
            end
            tiles_planned[chosen]--;
            header_marks[chosen].push_back(tiles_planned[chosen] == 0);
            tiles_open[chosen]++;
            tile_taken[chosen] <= 1'b1;
            tile_last <= tiles_planned[chosen] == 0;
        end
        map_before = map;
    end

    // Steering model. Each lane holds a link from reset (lane n link n), or waits for one. A lane whose entry
    // names another link gives up its link when it has no frame under way: from reset, or once it has handed
    // the last word of a tile marked last, and while no word is being handed. The lowest-numbered waiting lane
    // takes a link that no lane holds. A lane raises lo_ready for one cycle on a word that it offers while it
    // holds a link with room, and each link buffers two words.
    int          model_link [LANES];
    bit          model_waiting [LANES];
    bit          model_under_way [LANES];
    bit          model_ready [LANES];
    int          model_count [LANES];
    bit          model_marks [8][$];
    logic [65:0] model_buffer [8][$];
    int          releases = 0;
    int          takes = 0;

    always @(posedge clk) begin
        if (rst_n) begin
            bit moving [LANES];
            bit fits [LANES];
            int taker [LANES];

            // Compare the ports with the model
            for (int n = 0; n < LANES; n++) begin
                if (lo_ready[n] !== model_ready[n]) begin
                    fail($sformatf("lane %0d lo_ready is %b, expected %b (link %0d, entry %0d, waiting %b, frame under way %b)",
                                   n, lo_ready[n], model_ready[n], model_link[n], map[n], model_waiting[n],
                                   model_under_way[n]));
                end
            end
            for (int k = 0; k < LANES; k++) begin
                if (out_valid[k] !== (model_buffer[k].size() != 0)) begin
                    fail($sformatf("link %0d out_valid is %b with %0d words expected", k, out_valid[k],
                                   model_buffer[k].size()));
                end else if (out_valid[k] && out_data[66*k +: 66] !== model_buffer[k][0]) begin
                    fail($sformatf("link %0d sends %h, expected %h", k, out_data[66*k +: 66], model_buffer[k][0]));
                end
            end

            // Decide releases, takes and new words from the state before the edge
            for (int n = 0; n < LANES; n++) begin
                moving[n] = !model_under_way[n] && !model_ready[n] && !model_waiting[n] && map[n] != model_link[n];
                fits[n] = lo_valid[n] && !model_ready[n] && !model_waiting[n] && !moving[n]
                          && model_buffer[model_link[n]].size() < 2;
            end
            for (int k = 0; k < LANES; k++) begin
                bit held;
                held = 1'b0;
                taker[k] = -1;
                for (int n = 0; n < LANES; n++) begin
                    if (!model_waiting[n] && model_link[n] == k) begin
                        held = 1'b1;
                    end
                end
                for (int n = LANES - 1; n >= 0; n--) begin
                    if (!held && model_waiting[n] && map[n] == k) begin
                        taker[k] = n;
                    end
                end
            end

            // Send a word on each link with out_ready, then buffer the handed words
            for (int k = 0; k < LANES; k++) begin
                if (model_buffer[k].size() != 0 && out_ready[k]) begin
                    void'(model_buffer[k].pop_front());
                end
            end
            for (int n = 0; n < LANES; n++) begin
                if (lo_valid[n] && model_ready[n]) begin
                    model_buffer[model_link[n]].push_back(lo_data[n]);
                    model_count[n] = (model_count[n] + 1) % TILE_WORDS;
                    model_under_way[n] = 1'b1;
                    if (model_count[n] == 0) begin
                        if (model_marks[n].size() == 0) begin
                            fail($sformatf("lane %0d handed the last word of a tile whose header it never took", n));
                        end else if (model_marks[n].pop_front()) begin
                            model_under_way[n] = 1'b0;
                        end
                    end
                end
                if (tile_taken[n]) begin
                    model_marks[n].push_back(tile_last);
                end
                model_ready[n] = fits[n];
            end

            // Move lanes between links
            for (int k = 0; k < LANES; k++) begin
                if (taker[k] >= 0) begin
                    model_link[taker[k]] = k;
                    model_waiting[taker[k]] = 1'b0;
                    takes++;
                end
            end
            for (int n = 0; n < LANES; n++) begin
                if (moving[n]) begin
                    model_waiting[n] = 1'b1;
                    releases++;
                end
            end
        end else begin
            for (int n = 0; n < LANES; n++) begin
                model_link[n] = n;
                model_waiting[n] = 1'b0;
                model_under_way[n] = 1'b0;
                model_ready[n] = 1'b0;
                model_count[n] = 0;
                model_marks[n].delete();
                model_buffer[n].delete();
            end
        end
    end

    // Link checks: whole frames of one lane on a link, each on the link expected and each in order. A lane's
    // next frame may come out on its new link before the old link has sent the end of the frame before it.
    longint link_next [LANES];
    int     frame_lane [LANES];
    bit     link_open [LANES];
    int     received_words = 0;
    int     received_on [LANES][LANES];
    logic [65:0] held_word [LANES];
    bit     held [LANES];

    always @(posedge clk) begin
        if (rst_n) begin
            for (int k = 0; k < LANES; k++) begin
                logic [65:0] word;
                word = out_data[66*k +: 66];
                if (held[k] && (!out_valid[k] || word !== held_word[k])) begin
                    fail($sformatf("link %0d dropped or changed its word before out_ready", k));
                end
                held[k] = out_valid[k] && !out_ready[k];
                held_word[k] = word;
                if (out_valid[k] && out_ready[k]) begin
                    int     lane;
                    longint sequence_number;
                    lane = int'(word[62:60]);
                    sequence_number = longint'(word[39:0]);
                    if (word[63]) begin
                        if (link_open[k]) begin
                            fail($sformatf("link %0d starts a frame of lane %0d inside a frame of lane %0d", k, lane, frame_lane[k]));
                        end
                        if (frame_link[lane].size() == 0) begin
                            fail($sformatf("link %0d starts a frame of lane %0d that the lane never handed over", k, lane));
                        end else begin
                            int     expected_link;
                            longint first;
                            expected_link = frame_link[lane].pop_front();
                            first = frame_first[lane].pop_front();
                            if (k != expected_link) begin
                                fail($sformatf("lane %0d starts a frame on link %0d, expected %0d", lane, k, expected_link));
                            end
                            if (sequence_number != first) begin
                                fail($sformatf("lane %0d starts a frame at word %0d, expected %0d", lane, sequence_number, first));
                            end
                        end
                        frame_lane[k] = lane;
                        link_open[k] = 1'b1;
                    end else if (!link_open[k] || frame_lane[k] != lane) begin
                        fail($sformatf("link %0d carries a word of lane %0d outside a frame of that lane", k, lane));
                    end else if (sequence_number != link_next[k]) begin
                        fail($sformatf("link %0d: lane %0d word %0d, expected %0d", k, lane, sequence_number, link_next[k]));
                    end
                    link_next[k] = sequence_number + 1;
                    if (word[64]) begin
                        link_open[k] = 1'b0;
                    end
                    received_on[lane][k]++;
                    received_words++;
                end
            end
        end else begin
            for (int k = 0; k < LANES; k++) begin
                held[k] = 1'b0;
            end
        end
        for (int k = 0; k < LANES; k++) begin
            out_ready[k] <= k != held_link && $urandom_range(99) < ready_pct;
        end
        cycle++;
    end

    task automatic set_map(int next_map [LANES]);
        @(negedge clk);
        map = next_map;
    endtask

    task automatic set_entry(int lane, int link);
        int next_map [LANES];
        next_map = map;
        next_map[lane] = link;
        set_map(next_map);
    endtask

    task automatic identity_map();
        int next_map [LANES];
        for (int n = 0; n < LANES; n++) begin
            next_map[n] = n;
        end
        set_map(next_map);
    endtask

    task automatic exchange(int first, int second);
        int next_map [LANES];
        next_map = map;
        next_map[first] = map[second];
        next_map[second] = map[first];
        set_map(next_map);
    endtask

    task automatic new_map(bit any_entry);
        int next_map [LANES];
        next_map = map;
        if (any_entry) begin
            for (int n = 0; n < LANES; n++) begin
                next_map[n] = $urandom_range(7);
            end
        end else begin
            for (int n = 0; n < LANES; n++) begin
                next_map[n] = n;
            end
            for (int n = LANES - 1; n > 0; n--) begin
                int other;
                int swap;
                other = $urandom_range(n);
                swap = next_map[n];
                next_map[n] = next_map[other];
                next_map[other] = swap;
            end
        end
        set_map(next_map);
    endtask

    // Wait until a lane has handed the SOF word of a frame and not its last word
    task automatic wait_in_frame(int lane);
        for (int wait_cycles = 0; wait_cycles < 20000 && !in_frame[lane]; wait_cycles++) begin
            @(posedge clk);
        end
        if (!in_frame[lane]) begin
            fail($sformatf("lane %0d never started a frame", lane));
        end
    endtask

    // Turn a lane off in a frame, and wait until it has handed the SOF word of its last frame and not the frame's last word
    task automatic wait_last_frame(int lane);
        int frames_ahead;
        wait_in_frame(lane);
        lane_on[lane] = 1'b0;
        for (int wait_cycles = 0; wait_cycles < 30000; wait_cycles++) begin
            @(posedge clk);
            frames_ahead = int'(lo_valid[lane] && lo_data[lane][64]) + int'(words_left[lane] != 0 && tile_ends_frame[lane]);
            foreach (header_marks[lane][i]) begin
                frames_ahead += int'(header_marks[lane][i]);
            end
            if (in_frame[lane] && tiles_planned[lane] == 0 && frames_ahead == 1) begin
                return;
            end
        end
        fail($sformatf("lane %0d never reached its last frame", lane));
    endtask

    // Words of a lane on a link since a snapshot
    int snapshot [LANES][LANES];

    task automatic take_snapshot();
        snapshot = received_on;
    endtask

    function automatic int words_since(int lane, int link);
        return received_on[lane][link] - snapshot[lane][link];
    endfunction

    function automatic int lane_words_since(int lane);
        int total;
        total = 0;
        for (int k = 0; k < LANES; k++) begin
            total += words_since(lane, k);
        end
        return total;
    endfunction

    function automatic int link_words_since(int link);
        int total;
        total = 0;
        for (int n = 0; n < LANES; n++) begin
            total += words_since(n, link);
        end
        return total;
    endfunction

    // A lane waits for a link: it offers an SOF word that stays, and none of its words come out
    task automatic check_waits(int lane, string phase);
        if (lo_valid[lane] !== 1'b1 || lo_data[lane][63] !== 1'b1 || lo_ready[lane] !== 1'b0) begin
            fail($sformatf("%s: lane %0d is not waiting at its SOF word", phase, lane));
        end
        if (lane_words_since(lane) != 0) begin
            fail($sformatf("%s: lane %0d sent %0d words while it should wait", phase, lane, lane_words_since(lane)));
        end
    endtask

    task automatic check_carries(int lane, int link, string phase);
        $display("%s: %0d words of lane %0d on link %0d", phase, words_since(lane, link), lane, link);
        if (words_since(lane, link) == 0) begin
            fail($sformatf("%s: no word of lane %0d on link %0d", phase, lane, link));
        end
    endtask

    task automatic check_idle(int link, string phase);
        if (link_words_since(link) != 0) begin
            fail($sformatf("%s: link %0d sent %0d words while it should be idle", phase, link, link_words_since(link)));
        end
    endtask

    // Let every lane finish the frames that it has begun, then compare the words sent and received
    task automatic drain(string phase);
        bit [LANES-1:0] lanes_before;
        bit             busy;
        lanes_before = lane_on;
        lane_on = '0;
        busy = 1'b1;
        for (int wait_cycles = 0; wait_cycles < 30000 && busy; wait_cycles++) begin
            @(posedge clk);
            busy = lo_valid != '0 || out_valid != '0;
            for (int n = 0; n < LANES; n++) begin
                busy = busy || tiles_open[n] != 0 || tiles_planned[n] != 0;
            end
        end
        repeat (4) @(posedge clk);
        for (int n = 0; n < LANES; n++) begin
            busy = busy || link_open[n] || frame_link[n].size() != 0;
        end
        if (busy || lo_valid != '0 || out_valid != '0 || sent_words != received_words) begin
            fail($sformatf("%s: %0d words sent, %0d received, lanes waiting %b", phase, sent_words, received_words, lo_valid));
        end else begin
            $display("%s: %0d words sent and received", phase, sent_words);
        end
        lane_on = lanes_before;
    endtask

    task automatic reset_block();
        rst_n <= 1'b0;
        producing = 1'b0;
        @(posedge clk);
        lo_valid <= '0;
        tile_taken <= '0;
        repeat (3) @(posedge clk);
        for (int n = 0; n < LANES; n++) begin
            map[n] = n;
            words_left[n] = 0;
            frame_start[n] = 1'b1;
            tiles_planned[n] = 0;
            tiles_open[n] = 0;
            handed_words[n] = 0;
            in_frame[n] = 1'b0;
            header_marks[n].delete();
            frame_link[n].delete();
            frame_first[n].delete();
            link_open[n] = 1'b0;
        end
        received_words = sent_words;
        rst_n <= 1'b1;
        producing = 1'b1;
        @(posedge clk);
    endtask

    initial begin
        for (int n = 0; n < LANES; n++) begin
            map[n] = n;
            map_before[n] = n;
            frame_start[n] = 1'b1;
        end

        $display("reset");
        repeat (4) @(posedge clk);
        rst_n <= 1'b1;

        // Identity map
        $display("identity map");
        repeat (3000) @(posedge clk);
        drain("identity map");

        // Exchange links 0 and 1 in mid-frame, both lanes busy: each finishes its frame on its old link
        $display("exchange of links 0 and 1");
        valid_pct = 100;
        wait_in_frame(0);
        wait_in_frame(1);
        take_snapshot();
        exchange(0, 1);
        repeat (6000) @(posedge clk);
        check_carries(0, 1, "exchange of links 0 and 1");
        check_carries(1, 0, "exchange of links 0 and 1");
        drain("exchange of links 0 and 1");
        identity_map();
        valid_pct = 60;

        // Lanes 4 and 5 exchange while both have a frame under way and lane 5 sends no frame after it: lane 4
        // takes link 5 as soon as lane 5 has finished, and lane 5's next frame goes out on link 4
        $display("exchange with a holder that has no next frame");
        wait_last_frame(5);
        wait_in_frame(4);
        exchange(4, 5);
        repeat (4000) @(posedge clk);
        take_snapshot();
        repeat (3000) @(posedge clk);
        check_carries(4, 5, "holder with no next frame");
        check_idle(4, "holder with no next frame");
        lane_on[5] = 1'b1;
        repeat (4000) @(posedge clk);
        check_carries(5, 4, "holder with no next frame");
        drain("exchange with a holder that has no next frame");
        identity_map();

        // Lane 4 has no frame under way: it gives up link 4 at once, and lane 0 takes it after its frame
        $display("exchange with an idle holder");
        lane_on[4] = 1'b0;
        drain("lane 4 idle");
        wait_in_frame(0);
        exchange(0, 4);
        repeat (4000) @(posedge clk);
        take_snapshot();
        repeat (3000) @(posedge clk);
        check_carries(0, 4, "idle holder");
        check_idle(0, "idle holder");
        lane_on[4] = 1'b1;
        repeat (4000) @(posedge clk);
        check_carries(4, 0, "idle holder");
        drain("exchange with an idle holder");
        identity_map();

        // Two lanes on link 4: lane 5 finishes its frame on link 5, then waits at its next SOF word
        $display("two lanes on link 4");
        wait_in_frame(5);
        set_entry(5, 4);
        repeat (4000) @(posedge clk);
        take_snapshot();
        repeat (2000) @(posedge clk);
        check_waits(5, "two lanes on link 4");
        check_idle(5, "two lanes on link 4");
        check_carries(4, 4, "two lanes on link 4");

        // A STEER word that reaches the waiting lane applies at once: lane 5 takes link 5 again
        take_snapshot();
        set_entry(5, 5);
        repeat (3000) @(posedge clk);
        check_carries(5, 5, "lane 5 sent back to link 5");

        // Lane 5 waits again, then the holder moves to link 5: lane 5 takes link 4 once lane 4 has finished
        set_entry(5, 4);
        repeat (4000) @(posedge clk);
        take_snapshot();
        repeat (1000) @(posedge clk);
        check_waits(5, "lane 5 waits again");
        take_snapshot();
        set_entry(4, 5);
        repeat (5000) @(posedge clk);
        check_carries(5, 4, "holder moved away");
        check_carries(4, 5, "holder moved away");
        drain("two lanes on link 4");
        identity_map();

        // Three lanes on link 1: lane 1 keeps it, then moves to link 2, and the lower waiting lane takes link 1
        $display("three lanes on link 1");
        set_entry(2, 1);
        set_entry(3, 1);
        repeat (4000) @(posedge clk);
        take_snapshot();
        repeat (2000) @(posedge clk);
        check_waits(2, "three lanes on link 1");
        check_waits(3, "three lanes on link 1");
        check_idle(2, "three lanes on link 1");
        check_idle(3, "three lanes on link 1");
        set_entry(1, 2);
        repeat (5000) @(posedge clk);
        check_carries(2, 1, "lane 1 moved to link 2");
        check_carries(1, 2, "lane 1 moved to link 2");
        check_waits(3, "lane 1 moved to link 2");
        take_snapshot();
        set_entry(3, 3);
        repeat (3000) @(posedge clk);
        check_carries(3, 3, "lane 3 sent back to link 3");
        drain("three lanes on link 1");
        identity_map();

        // Lanes 2 and 3 exchange in the cycle in which lane 3 hands an SOF word: that frame goes out whole on
        // the old link, and lane 3 moves after it
        $display("STEER at an SOF hand-over");
        valid_pct = 100;
        for (int change = 0; change < 4; change++) begin
            int next_map [LANES];
            do begin
                @(negedge clk);
            end while (!(lo_valid[3] && lo_ready[3] && lo_data[3][63]));
            take_snapshot();
            next_map = map;
            next_map[2] = map[3];
            next_map[3] = map[2];
            map = next_map;
            repeat (4000) @(posedge clk);
            check_carries(3, change % 2 == 0 ? 3 : 2, "STEER at an SOF hand-over");
            check_carries(3, change % 2 == 0 ? 2 : 3, "STEER at an SOF hand-over");
        end
        drain("STEER at an SOF hand-over");
        valid_pct = 60;

        // Entries 6 and 7 name no link with six lanes, and links that lanes 6 and 7 keep with eight: lanes 2 and
        // 3 finish their frames and wait, and lane 4 takes the free link 2
        $display("entries 6 and 7");
        wait_in_frame(2);
        begin
            int next_map [LANES];
            next_map = map;
            next_map[2] = 6;
            next_map[3] = 7;
            set_map(next_map);
        end
        repeat (4000) @(posedge clk);
        take_snapshot();
        repeat (2000) @(posedge clk);
        check_waits(2, "entries 6 and 7");
        check_waits(3, "entries 6 and 7");
        check_idle(2, "entries 6 and 7");
        check_idle(3, "entries 6 and 7");
        set_entry(4, 2);
        repeat (5000) @(posedge clk);
        check_carries(4, 2, "lane 4 moved to link 2");
        identity_map();
        drain("entries 6 and 7");

        // Random maps in mid-traffic, any entry at times, then permutations, which free every waiting lane
        $display("random maps");
        for (int change = 0; change < 40; change++) begin
            ahead_limit = $urandom_range(8, 1);
            most_tiles = $urandom_range(3, 1);
            new_map(change < 30 && change % 3 == 0);
            repeat ($urandom_range(2500, 50)) @(posedge clk);
        end
        ahead_limit = 8;
        most_tiles = 3;
        drain("random maps");
        identity_map();

        // One link held off: the others keep running
        $display("link held off");
        held_link = 2;
        repeat (2000) @(posedge clk);
        if (lo_valid[2] && lo_ready[2]) begin
            fail("lane 2 is taken while its link is held off");
        end
        held_link = -1;
        drain("link held off");

        // Reset in mid-traffic, then an exchange before any word: both lanes give up their links at once
        $display("reset in mid-traffic");
        valid_pct = 100;
        new_map(1'b0);
        repeat (3000) @(posedge clk);
        lane_on[4] = 1'b0;
        reset_block();
        take_snapshot();
        exchange(0, 4);
        repeat (4000) @(posedge clk);
        check_carries(0, 4, "exchange after reset");
        check_idle(0, "exchange after reset");
        lane_on[4] = 1'b1;
        repeat (3000) @(posedge clk);
        check_carries(4, 0, "exchange after reset");
        drain("after reset");

        $display("%0d links given up, %0d taken", releases, takes);
        if (errors == 0) begin
            $display("PASS");
        end else begin
            $display("FAIL: %0d errors", errors);
        end
        $finish;
    end

    initial begin
        #2000000;
        $display("FAIL: watchdog");
        $finish;
    end

endmodule

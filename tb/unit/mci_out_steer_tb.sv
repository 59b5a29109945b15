// Output steering unit bench

`timescale 1ns/1ps

module mci_out_steer_tb;

    localparam int LANES = mci_pkg::LANES;

    logic                   clk = 1'b0;
    logic                   rst_n = 1'b0;
    logic [3*LANES-1:0]     steer_map;
    logic [LANES-1:0][65:0] lo_data = '0;
    logic [LANES-1:0]       lo_valid = '0;
    logic [LANES-1:0]       lo_ready;
    logic [66*LANES-1:0]    out_data;
    logic [LANES-1:0]       out_valid;
    logic [LANES-1:0]       out_ready = '0;

    mci_out_steer dut (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (1'b0),
        .steer_map (steer_map),
        .lo_data   (lo_data),
        .lo_valid  (lo_valid),
        .lo_ready  (lo_ready),
        .out_data  (out_data),
        .out_valid (out_valid),
        .out_ready (out_ready)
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

    // Map in force, as link numbers per lane
    int map [LANES];

    always_comb begin
        for (int n = 0; n < LANES; n++) begin
            steer_map[3*n +: 3] = 3'(map[n]);
        end
    end

    // Traffic settings
    int valid_pct = 60;
    int ready_pct = 80;
    int held_link = -1;
    bit producing = 1'b1;

    // Lane models: frames of 3 to 12 words, the first with SOF set
    int     frame_number [LANES];
    int     words_left [LANES];
    longint sent_sequence [LANES];
    int     sent_words = 0;

    // Link that each frame must take, from the map when its SOF word leaves the lane
    // Size queue arrays for eight lanes, because Verilator 5.046 merges the queues of an array of six
    int     frame_link [8][$];

    function automatic logic [65:0] word_of(int lane, bit sof, int frame, longint sequence_number);
        return {2'b00, sof, 3'(lane), 20'(frame), 40'(sequence_number)};
    endfunction

    always @(posedge clk) begin
        for (int n = 0; n < LANES; n++) begin
            if (rst_n && lo_valid[n] && lo_ready[n]) begin
                if (lo_data[n][63]) begin
                    frame_link[n].push_back(map[n]);
                end
                lo_valid[n] <= 1'b0;
                sent_words++;
            end
            if ((!lo_valid[n] || lo_ready[n]) && rst_n && producing && $urandom_range(99) < valid_pct) begin
                bit sof;
                sof = words_left[n] == 0;
                if (sof) begin
                    frame_number[n]++;
                    words_left[n] = $urandom_range(12, 3);
                end
                words_left[n]--;
                lo_valid[n] <= 1'b1;
                lo_data[n] <= word_of(n, sof, frame_number[n], sent_sequence[n]);
                sent_sequence[n]++;
            end
        end
    end

    // Link models and checks
    longint received_sequence [LANES];
    int     link_of_frame [LANES];
    int     frame_lane [LANES];
    int     received_words = 0;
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
                    int lane;
                    bit sof;
                    lane = int'(word[62:60]);
                    sof = word[63];
                    if (word[39:0] != 40'(received_sequence[lane])) begin
                        fail($sformatf("link %0d: lane %0d word %0d, expected %0d", k, lane, word[39:0], received_sequence[lane]));
                    end
                    received_sequence[lane] = longint'(word[39:0]) + 1;
                    if (sof) begin
                        int expected_link;
                        expected_link = frame_link[lane].pop_front();
                        if (k != expected_link) begin
                            fail($sformatf("lane %0d starts a frame on link %0d, map said %0d", lane, k, expected_link));
                        end
                        link_of_frame[lane] = k;
                        frame_lane[k] = lane;
                    end else begin
                        if (k != link_of_frame[lane]) begin
                            fail($sformatf("lane %0d moved to link %0d within a frame", lane, k));
                        end
                        if (frame_lane[k] != lane) begin
                            fail($sformatf("link %0d carries lane %0d inside a frame of lane %0d", k, lane, frame_lane[k]));
                        end
                    end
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

    // Apply a map where no lane that it moves shows its SOF word, as the vector stream guarantees
    task automatic set_map(int next_map [LANES]);
        bit clash;
        do begin
            @(posedge clk);
            clash = 1'b0;
            for (int n = 0; n < LANES; n++) begin
                if (next_map[n] != map[n] && lo_valid[n] && lo_data[n][63]) begin
                    clash = 1'b1;
                end
            end
        end while (clash);
        map = next_map;
    endtask

    task automatic new_permutation();
        int next_map [LANES];
        next_map = map;
        for (int n = LANES - 1; n > 0; n--) begin
            int other;
            int swap;
            other = $urandom_range(n);
            swap = next_map[n];
            next_map[n] = next_map[other];
            next_map[other] = swap;
        end
        set_map(next_map);
    endtask

    task automatic drain(string phase);
        producing = 1'b0;
        for (int wait_cycles = 0; wait_cycles < 2000 && (lo_valid != '0 || out_valid != '0); wait_cycles++) begin
            @(posedge clk);
        end
        repeat (4) @(posedge clk);
        if (lo_valid != '0 || out_valid != '0 || sent_words != received_words) begin
            fail($sformatf("%s: %0d words sent, %0d received, lanes waiting %b", phase, sent_words, received_words, lo_valid));
        end else begin
            $display("%s: %0d words sent and received", phase, sent_words);
        end
        producing = 1'b1;
    endtask

    initial begin
        for (int n = 0; n < LANES; n++) begin
            map[n] = n;
            link_of_frame[n] = n;
            frame_lane[n] = n;
        end

        $display("reset");
        repeat (4) @(posedge clk);
        rst_n <= 1'b1;

        // Identity map
        $display("identity map");
        repeat (500) @(posedge clk);
        drain("identity map");

        // Exchange links 0 and 1 in mid-frame, both lanes busy
        $display("exchange of links 0 and 1");
        valid_pct = 100;
        repeat (37) @(posedge clk);
        begin
            int next_map [LANES];
            next_map = map;
            next_map[0] = 1;
            next_map[1] = 0;
            set_map(next_map);
        end
        repeat (400) @(posedge clk);
        drain("exchange of links 0 and 1");

        // Random permutations in mid-traffic
        $display("random permutations");
        valid_pct = 60;
        for (int change = 0; change < 20; change++) begin
            new_permutation();
            repeat (300) @(posedge clk);
        end
        drain("random permutations");

        // One link held off: the others keep running
        $display("link held off");
        held_link = map[2];
        repeat (300) @(posedge clk);
        if (lo_valid[2] && lo_ready[2]) begin
            fail("lane 2 is taken while its link is held off");
        end
        held_link = -1;
        drain("link held off");

        // Two lanes on one link: the later waits until the map is mended
        $display("two lanes on link 4");
        begin
            int next_map [LANES];
            for (int n = 0; n < LANES; n++) begin
                next_map[n] = n;
            end
            set_map(next_map);
            repeat (200) @(posedge clk);
            next_map[5] = 4;
            set_map(next_map);
            repeat (400) @(posedge clk);
            if (out_valid[5]) begin
                fail("link 5 still busy with lane 5 mapped to link 4");
            end
            if (lo_valid[5] !== 1'b1 || lo_data[5][63] !== 1'b1) begin
                fail("lane 5 is not waiting at its SOF word");
            end
            // Lane 5 waits with lo_ready low, so its entry may change under its SOF word
            map[5] = 5;
        end
        repeat (200) @(posedge clk);
        drain("two lanes on link 4");

        // Reset in mid-traffic, then traffic on the reset map
        $display("reset in mid-traffic");
        valid_pct = 100;
        new_permutation();
        repeat (300) @(posedge clk);
        rst_n <= 1'b0;
        @(posedge clk);
        lo_valid <= '0;
        repeat (3) @(posedge clk);
        for (int n = 0; n < LANES; n++) begin
            map[n] = n;
            words_left[n] = 0;
            frame_link[n].delete();
            received_sequence[n] = sent_sequence[n];
            link_of_frame[n] = n;
            frame_lane[n] = n;
        end
        received_words = sent_words;
        rst_n <= 1'b1;
        repeat (300) @(posedge clk);
        drain("after reset");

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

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
    logic [3*LANES-1:0] steer_map;

    mci_vec_dist dut (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (1'b0),
        .vec_data  (vec_data),
        .vec_valid (vec_valid),
        .vec_ready (vec_ready),
        .vin_data  (vin_data),
        .vin_valid (vin_valid),
        .vin_ready (vin_ready),
        .steer_map (steer_map)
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

    // Estimator: every kind and channel, with a sequence number in the low bits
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
            if (word[63:61] == 3'd0 && $urandom_range(99) < 20) begin
                word[57:54] = 4'd5;
            end
            word[31:0] = 32'(sequence_number);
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

// Tile loader unit bench

`timescale 1ns/1ps

module mci_tile_loader_tb;

    localparam int LANES = mci_pkg::LANES;

    logic                   clk = 1'b0;
    logic                   rst_n = 1'b0;
    logic [LANES-1:0]       lreq_valid = '0;
    logic [LANES-1:0]       lreq_ready;
    logic [LANES-1:0][39:0] lreq_addr = '0;
    logic [LANES-1:0]       ld_valid;
    logic [LANES-1:0]       ld_ready = '0;
    logic [511:0]           ld_data;
    logic                   ld_err;
    logic [39:0]            axi_araddr;
    logic                   axi_arvalid;
    logic                   axi_arready = 1'b0;
    logic [511:0]           axi_rdata = '0;
    logic [1:0]             axi_rresp = '0;
    logic                   axi_rvalid = 1'b0;
    logic                   axi_rready;

    mci_tile_loader dut (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (1'b0),
        .lreq_valid  (lreq_valid),
        .lreq_ready  (lreq_ready),
        .lreq_addr   (lreq_addr),
        .ld_valid    (ld_valid),
        .ld_ready    (ld_ready),
        .ld_data     (ld_data),
        .ld_err      (ld_err),
        .axi_araddr  (axi_araddr),
        .axi_arvalid (axi_arvalid),
        .axi_arready (axi_arready),
        .axi_rdata   (axi_rdata),
        .axi_rresp   (axi_rresp),
        .axi_rvalid  (axi_rvalid),
        .axi_rready  (axi_rready)
    );

    always #0.42 clk = ~clk;

    // Traffic settings of the current phase
    int request_pct = 50;
    int arready_pct = 70;
    int rvalid_pct = 70;
    int ld_ready_pct = 80;
    int latency = 12;
    int blocked_lane = -1;
    bit rvalid_stop = 1'b0;
    bit requests_on = 1'b1;
    int active_lanes = LANES;

    int errors = 0;
    longint cycle = 0;

    // Expected beats per lane, in request order
    // Size queue arrays for eight lanes, because Verilator 5.046 merges the queues of an array of six
    logic [39:0] expected [8][$];
    int          sequence_number [LANES];

    // Reads accepted by the memory model, with their acceptance cycle
    logic [39:0] memory_addr [$];
    longint      memory_time [$];
    int          outstanding = 0;
    int          max_outstanding = 0;

    // Mirror of the return buffer
    int buffer_count = 0;
    int max_buffer = 0;

    // Address queue order, for the spacing check
    int issue_lane [$];

    // Statistics
    int delivered = 0;
    int issued = 0;
    int error_beats = 0;

    function automatic logic [511:0] beat_of(logic [39:0] addr);
        logic [511:0] beat;
        for (int k = 0; k < 8; k++) begin
            beat[64*k +: 64] = {addr[39:16] ^ 24'(k * 37), addr};
        end
        return beat;
    endfunction

    function automatic bit error_of(logic [39:0] addr);
        return addr[9:6] == 4'hb;
    endfunction

    function automatic int lane_of(logic [39:0] addr);
        return int'(addr[38:36]);
    endfunction

    task automatic fail(string text);
        errors++;
        if (errors < 20) begin
            $display("FAIL cycle %0d: %s", cycle, text);
        end
    endtask

    // Lane request models
    always @(posedge clk) begin
        for (int n = 0; n < LANES; n++) begin
            if (rst_n && lreq_valid[n] && lreq_ready[n]) begin
                expected[n].push_back(lreq_addr[n]);
                lreq_valid[n] <= 1'b0;
            end
            if ((!lreq_valid[n] || lreq_ready[n]) && requests_on && n < active_lanes && $urandom_range(99) < request_pct) begin
                lreq_valid[n] <= 1'b1;
                lreq_addr[n] <= {1'b0, 3'(n), 30'(sequence_number[n]), 6'd0};
                sequence_number[n]++;
            end
        end
    end

    // Lane load data models
    always @(posedge clk) begin
        for (int n = 0; n < LANES; n++) begin
            if (rst_n && ld_valid[n] && ld_ready[n]) begin
                if (expected[n].size() == 0) begin
                    fail($sformatf("lane %0d got a beat it never asked for", n));
                end else begin
                    logic [39:0] addr;
                    addr = expected[n].pop_front();
                    if (ld_data !== beat_of(addr) || ld_err !== error_of(addr)) begin
                        fail($sformatf("lane %0d got the wrong beat, expected address %h, got word %h err %b", n, addr, ld_data[63:0], ld_err));
                    end
                    if (ld_err) begin
                        error_beats++;
                    end
                end
                delivered++;
            end
            ld_ready[n] <= (n != blocked_lane) && $urandom_range(99) < ld_ready_pct;
        end
        if (rst_n && $countones(ld_valid) > 1) begin
            fail("ld_valid to more than one lane");
        end
    end

    // Memory model: in-order single-beat reads with a fixed latency
    logic [39:0] held_addr;
    bit          held = 1'b0;

    always @(posedge clk) begin
        if (rst_n) begin
            if (held && (!axi_arvalid || axi_araddr != held_addr)) begin
                fail("axi_arvalid or axi_araddr changed before the handshake");
            end
            if (outstanding == 128 && axi_arvalid) begin
                fail("axi_arvalid high with 128 reads outstanding");
            end
            held = axi_arvalid && !axi_arready;
            held_addr = axi_araddr;
            if (axi_arvalid && axi_arready) begin
                if (axi_araddr[5:0] != 6'd0) begin
                    fail("unaligned read address");
                end
                memory_addr.push_back(axi_araddr);
                memory_time.push_back(cycle);
                issue_lane.push_back(lane_of(axi_araddr));
                outstanding++;
                issued++;
            end
            if (axi_rvalid && axi_rready) begin
                void'(memory_addr.pop_front());
                void'(memory_time.pop_front());
                outstanding--;
            end
            if (outstanding > max_outstanding) begin
                max_outstanding = outstanding;
            end
            if (outstanding > 128) begin
                fail("more than 128 reads outstanding");
            end
        end else begin
            held = 1'b0;
        end
        axi_arready <= $urandom_range(99) < arready_pct;
        // The beat on offer was popped above if it was taken at this edge
        if (!axi_rvalid || axi_rready) begin
            if (memory_addr.size() > 0 && !rvalid_stop && cycle >= memory_time[0] + latency
                && $urandom_range(99) < rvalid_pct) begin
                axi_rvalid <= 1'b1;
                axi_rdata <= beat_of(memory_addr[0]);
                axi_rresp <= error_of(memory_addr[0]) ? 2'b10 : 2'b00;
            end else begin
                axi_rvalid <= 1'b0;
                axi_rdata <= 'x;
                axi_rresp <= 'x;
            end
        end
    end

    // Return buffer mirror and axi_rready rule
    bit  deliver;
    bit  expect_rready = 1'b0;

    always @(posedge clk) begin
        if (rst_n) begin
            if (axi_rready !== expect_rready) begin
                fail($sformatf("axi_rready is %b, expected %b with %0d beats held", axi_rready, expect_rready, buffer_count));
            end
            deliver = buffer_count != 0 && (ld_valid & ~ld_ready) == '0;
            expect_rready = buffer_count - int'(deliver) <= 6;
            buffer_count = buffer_count + int'(axi_rvalid && axi_rready) - int'(deliver);
            if (buffer_count > 8) begin
                fail("return buffer overflow");
            end
            if (buffer_count > max_buffer) begin
                max_buffer = buffer_count;
            end
        end
    end

    // Arbiter model: a lane granted within the last four cycles is passed over, whatever the other lanes do, and
    // the eligible lanes are served round robin from the lane after the last grant. A grant also needs room for
    // three addresses and 128 reads in flight.
    bit [LANES-1:0] model_pending = '0;
    int             model_age [LANES];
    int             model_last = -1;
    int             model_addresses = 0;
    int             model_reads = 0;
    longint         model_cycle = 0;
    longint         last_grant [LANES];
    int             passed_over = 0;
    int             held_alone = 0;

    always @(posedge clk) begin
        if (rst_n) begin
            bit [LANES-1:0] recent;
            bit [LANES-1:0] eligible;
            bit [LANES-1:0] expected_grant;
            bit             room;
            int             choice;

            // Predict this cycle's grant
            for (int n = 0; n < LANES; n++) begin
                recent[n] = model_age[n] != 0;
            end
            for (int n = 0; n < LANES; n++) begin
                bit others;
                others = ((model_pending | recent) & ~(LANES'(1) << n)) != '0;
                eligible[n] = model_pending[n] && !recent[n];
                if (model_pending[n] && recent[n]) begin
                    if (others) begin
                        passed_over++;
                    end else begin
                        held_alone++;
                    end
                end
            end
            room = model_addresses < 3 && model_reads < 128;
            choice = -1;
            for (int n = LANES - 1; n >= 0; n--) begin
                if (eligible[n]) begin
                    choice = n;
                end
            end
            for (int n = LANES - 1; n > model_last; n--) begin
                if (eligible[n]) begin
                    choice = n;
                end
            end
            expected_grant = '0;
            if (room && choice >= 0) begin
                expected_grant[choice] = 1'b1;
            end

            // Compare with the loader
            if (lreq_ready !== ~model_pending) begin
                fail($sformatf("lreq_ready is %b, expected %b", lreq_ready, ~model_pending));
            end
            if (dut.grant !== expected_grant) begin
                fail($sformatf("grant %b, expected %b (pending %b, recent %b, last lane %0d, %0d addresses, %0d reads)",
                               dut.grant, expected_grant, model_pending, recent, model_last, model_addresses,
                               model_reads));
            end

            // Check the spacing on the loader's own grants, apart from the model
            for (int n = 0; n < LANES; n++) begin
                if (dut.grant[n] === 1'b1) begin
                    if (model_cycle - last_grant[n] < 5) begin
                        fail($sformatf("lane %0d granted %0d cycles after its last grant", n,
                                       model_cycle - last_grant[n]));
                    end
                    last_grant[n] = model_cycle;
                end
            end
            model_cycle++;

            // Step the model
            for (int n = 0; n < LANES; n++) begin
                if (expected_grant[n]) begin
                    model_age[n] = 4;
                    model_last = n;
                end else if (model_age[n] != 0) begin
                    model_age[n]--;
                end
            end
            model_pending = (model_pending | lreq_valid) & ~expected_grant;
            model_addresses += int'(expected_grant != '0) - int'(axi_arvalid && axi_arready);
            model_reads += int'(expected_grant != '0) - int'(axi_rvalid && axi_rready);
        end else begin
            model_pending = '0;
            model_last = -1;
            model_addresses = 0;
            model_reads = 0;
            for (int n = 0; n < LANES; n++) begin
                model_age[n] = 0;
                last_grant[n] = model_cycle - 5;
            end
        end
    end

    always @(posedge clk) begin
        cycle++;
    end

    // Spacing of one lane's reads in the issue order, from an index on
    task automatic check_positions(int from, string phase);
        int closest;
        closest = 5;
        for (int i = from; i < issue_lane.size(); i++) begin
            for (int j = i + 1; j < issue_lane.size() && j < i + 5; j++) begin
                if (issue_lane[j] == issue_lane[i] && j - i < closest) begin
                    closest = j - i;
                end
            end
        end
        $display("%s: closest reads of one lane are %0d positions apart", phase, closest);
        if (closest < 5) begin
            fail($sformatf("%s: a lane's reads only %0d positions apart", phase, closest));
        end
    endtask

    task automatic drain();
        int total;
        requests_on = 1'b0;
        for (int wait_cycles = 0; wait_cycles < 5000; wait_cycles++) begin
            @(posedge clk);
            total = 0;
            for (int n = 0; n < LANES; n++) begin
                total += expected[n].size();
            end
            if (total == 0 && lreq_valid == '0 && outstanding == 0 && ld_valid == '0) begin
                break;
            end
        end
        for (int n = 0; n < LANES; n++) begin
            if (expected[n].size() != 0) begin
                fail($sformatf("lane %0d still waits for %0d beats", n, expected[n].size()));
            end
        end
        requests_on = 1'b1;
    endtask

    initial begin
        int start_issued;
        int start_index;
        longint start_cycle;

        $display("reset");
        repeat (4) @(posedge clk);
        rst_n <= 1'b1;

        // Random traffic
        $display("random traffic");
        repeat (3000) @(posedge clk);
        drain();

        // Three lanes at random: reads often fall due as a lane's spacing runs out
        $display("three lanes at random");
        active_lanes = 3;
        request_pct = 70;
        repeat (1500) @(posedge clk);
        drain();
        active_lanes = LANES;
        request_pct = 50;

        // Saturated port: throughput and spacing
        $display("saturated traffic");
        request_pct = 100;
        arready_pct = 100;
        rvalid_pct = 100;
        ld_ready_pct = 100;
        latency = 20;
        repeat (50) @(posedge clk);
        start_issued = issued;
        start_index = issue_lane.size();
        start_cycle = cycle;
        repeat (1000) @(posedge clk);
        $display("saturated traffic: %0d reads in %0d cycles", issued - start_issued, cycle - start_cycle);
        if (issued - start_issued < 900) begin
            fail("read rate below 0.9 per cycle with every lane requesting");
        end
        check_positions(start_index, "saturated traffic");
        drain();

        // Beats in the cycle after their address handshake, the earliest the port allows
        $display("shortest read latency");
        latency = 0;
        repeat (1000) @(posedge clk);
        drain();
        latency = 20;

        // Two lanes only: each waits out the spacing, so two reads go out in five cycles
        $display("two lanes");
        active_lanes = 2;
        repeat (50) @(posedge clk);
        start_issued = issued;
        start_cycle = cycle;
        repeat (400) @(posedge clk);
        $display("two lanes: %0d reads in %0d cycles", issued - start_issued, cycle - start_cycle);

        if (issued - start_issued > 161 || issued - start_issued < 157) begin
            fail("two requesting lanes should get two reads in every five cycles");
        end
        drain();

        // One lane alone still waits out its spacing: one read in every five cycles
        $display("one lane");
        active_lanes = 1;
        repeat (50) @(posedge clk);
        start_issued = issued;
        start_cycle = cycle;
        repeat (400) @(posedge clk);
        $display("one lane: %0d reads in %0d cycles", issued - start_issued, cycle - start_cycle);
        if (issued - start_issued > 81 || issued - start_issued < 79) begin
            fail("a lone requesting lane should get one read in every five cycles");
        end
        active_lanes = LANES;
        drain();

        // One lane held off: its beat waits at the head, the others wait behind it
        $display("lane 3 held off");
        request_pct = 60;
        blocked_lane = 3;
        repeat (400) @(posedge clk);
        if (ld_valid != 8'b0000_1000) begin
            fail("the head beat is not waiting on the held lane");
        end
        if (axi_rready) begin
            fail("axi_rready still high behind a held lane");
        end
        blocked_lane = -1;
        repeat (200) @(posedge clk);
        drain();

        // Memory holds its data: 128 reads outstanding
        $display("128 reads outstanding");
        rvalid_stop = 1'b1;
        repeat (400) @(posedge clk);
        if (outstanding != 128) begin
            fail($sformatf("%0d reads outstanding, expected 128", outstanding));
        end
        rvalid_stop = 1'b0;
        repeat (200) @(posedge clk);
        drain();

        // Reset in mid-traffic, then traffic again
        $display("reset in mid-traffic");
        arready_pct = 70;
        rvalid_pct = 70;
        ld_ready_pct = 80;
        repeat (300) @(posedge clk);
        rst_n <= 1'b0;
        requests_on = 1'b0;
        @(posedge clk);
        lreq_valid <= '0;
        axi_rvalid <= 1'b0;
        memory_addr.delete();
        memory_time.delete();
        outstanding = 0;
        buffer_count = 0;
        expect_rready = 1'b0;
        for (int n = 0; n < LANES; n++) begin
            expected[n].delete();
        end
        repeat (3) @(posedge clk);
        rst_n <= 1'b1;
        requests_on = 1'b1;
        repeat (1500) @(posedge clk);
        drain();

        $display("delivered %0d beats, %0d in error; largest return buffer %0d, most outstanding %0d",
                 delivered, error_beats, max_buffer, max_outstanding);
        if (max_buffer != 8) begin
            fail("the return buffer never filled");
        end
        $display("arbiter: %0d lane-cycles passed over for spacing while others waited, %0d held alone", passed_over,
                 held_alone);
        if (passed_over == 0 || held_alone == 0) begin
            fail("the spacing rule was not exercised both with and without other lanes waiting");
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
        $display("FAIL: watchdog");
        $finish;
    end

endmodule

// Whimbrel-MCI top-level testbench

module mci_tb;

    timeunit 1ns;
    timeprecision 1ps;

    import mci_model_pkg::*;
    import mci_tb_pkg::*;

    localparam int WARM_WORDS = 256;
    localparam int MAX_OUTSTANDING = 128;
    localparam int ERROR_LIMIT = 40;

    // Sustained cycles per output pair of the workload's slowest link
    localparam real RATE_LIMIT = 4.001;

    // A landing entry is busy for the eight cycles of its write slots, plus
    // the landing register and the ld_ready register
    localparam int LANDING_CYCLES = 10;
    localparam int RETURN_BEATS = 8;
    localparam int TAKE_SLACK = 4;

    // Design ports
    logic                 clk;
    logic                 rst_n;
    logic [39:0]          axi_araddr;
    logic                 axi_arvalid;
    logic                 axi_arready;
    logic [511:0]         axi_rdata;
    logic [1:0]           axi_rresp;
    logic                 axi_rvalid;
    logic                 axi_rready;
    logic [63:0]          vec_data;
    logic                 vec_valid;
    logic                 vec_ready;
    logic [66*LANES-1:0]  out_data;
    logic [LANES-1:0]     out_valid;
    logic [LANES-1:0]     out_ready;
    logic [591:0]         pt_in;
    logic [591:0]         pt_out;
    logic                 scan_en;
    logic [4*LANES+3:0]   scan_in;
    logic [4*LANES+3:0]   scan_out;

    mci_top dut (
        .clk         (clk),
        .rst_n       (rst_n),
        .axi_araddr  (axi_araddr),
        .axi_arvalid (axi_arvalid),
        .axi_arready (axi_arready),
        .axi_rdata   (axi_rdata),
        .axi_rresp   (axi_rresp),
        .axi_rvalid  (axi_rvalid),
        .axi_rready  (axi_rready),
        .vec_data    (vec_data),
        .vec_valid   (vec_valid),
        .vec_ready   (vec_ready),
        .out_data    (out_data),
        .out_valid   (out_valid),
        .out_ready   (out_ready),
        .pt_in       (pt_in),
        .pt_out      (pt_out),
        .scan_en     (scan_en),
        .scan_in     (scan_in),
        .scan_out    (scan_out)
    );

    // Run settings
    string  test_name;
    int     seed;
    real    period_ns;
    int     cycle_limit;
    int     latency_min;
    int     latency_jitter;
    int     bunch;
    int     arready_percent;
    int     vec_gap_percent;
    int     ready_percent[CHANNELS];
    bit     link_hold[CHANNELS];
    int     link_hold_after[CHANNELS];
    longint release_cycle;
    int     release_link;
    longint steer_cycle;
    int     steer_next[CHANNELS];
    bit     fast_first_read;
    bit     stall_watch;
    bit     reread_watch;

    // Bench state
    bench_random random;
    longint cycle;
    int     errors;
    bit     finished;
    bit     finish_requested;
    source_memory memory;
    stream_model model;
    stimulus stim;
    scoreboard board;
    frame_map frames;

    // Scoreboard state
    int     link_words[CHANNELS];
    longint link_warm_cycle[CHANNELS];
    longint link_last_cycle[CHANNELS];
    longint link_max_gap[CHANNELS];
    bit     link_pending[CHANNELS];
    logic [65:0] link_held_data[CHANNELS];
    longint last_word_cycle;

    // Memory state
    longint read_address[$];
    longint read_ready[$];
    int     read_entry[$];
    longint last_ready;
    longint reads_accepted;
    longint beats_returned;
    int     max_outstanding;
    int     beat_run;
    int     max_beat_run;
    int     same_parity_reads;
    int     last_parity[CHANNELS][2];
    int     rready_low_cycles;
    bit     beat_read[longint];

    // Beat take bound
    longint beat_offer;
    longint landing_free[CHANNELS][4];
    longint lane_takes[$];
    longint last_lane_take;
    int     last_beat_lane;
    longint beat_slack_worst;
    int     lane_bound_beats[CHANNELS];
    bit     ar_pending;
    int     read_waiting_cycles;
    bit     arvalid_at_fall;
    logic [39:0] ar_held_address;
    longint first_read_cycle;
    longint first_beat_cycle;

    // Reset state
    bit     in_reset;
    bit     flush_pending;
    bit     checks_armed;
    int     edges_since_fall;
    int     edges_since_rise;
    bit     block_held;
    bit     state_flushed;
    int     reset_vector_words;
    int     reset_output_words;
    int     reset_link_words[CHANNELS];
    longint vec_ready_rise_cycle;
    int     resets_applied;
    longint reset_cycles;
    longint first_vector_cycle;

    // Stream state
    int     vec_stall_cycles;
    longint vector_words_sent;

    // Words taken as the stream stopped, and the registers they set
    logic [63:0] taken_word;
    bit     taken_at_last_edge;
    int     stopping_words;
    bit     stopping_config[CHANNELS][REG_GEOMETRY + 1];
    int     stopping_config_used;

    // Pass-through history
    logic [591:0] pt_history[3];
    int     pt_samples;

    function automatic int pick(int low, int high);
        return random.pick(low, high);
    endfunction

    function automatic bit chance(int percent);
        return random.chance(percent);
    endfunction

    function automatic void fail(string message);
        errors++;
        if (errors <= ERROR_LIMIT)
            $display("ERROR at cycle %0d: %s", cycle, message);
    endfunction

    // Clock
    initial begin
        clk = 0;
        if (!$value$plusargs("period_ns=%f", period_ns))
            period_ns = 0.84175;
        forever #(period_ns / 2.0) clk = ~clk;
    end

    function automatic int expected_total();
        return board.expected_total();
    endfunction

    // ------------------------------------------------------------------
    // Memory checks

    task automatic accept_read(longint address);
        int line;
        int index;
        longint ready;
        if (address % 64 != 0)
            fail($sformatf("read address %h is not 64-byte aligned", address));
        index = frames.find(address & ~longint'(63), line);
        if (index < 0) begin
            fail($sformatf("read address %h is outside every configured frame", address));
            read_entry.push_back(-1);
        end else begin
            int lane = frames.regions[index].lane;
            int frame_b = frames.regions[index].frame_b;
            frames.reads[index]++;
            if (reread_watch) begin
                if (beat_read.exists(address))
                    fail($sformatf("lane %0d frame %s: line %0d of group %0d read again in its frame (address %h)",
                                   lane, frame_b ? "B" : "A", line,
                                   int'(((address - frames.regions[index].base) % frames.regions[index].stride) / 64),
                                   address));
                beat_read[address] = 1;
            end
            if (last_parity[lane][frame_b] == (line & 1))
                same_parity_reads++;
            last_parity[lane][frame_b] = line & 1;
            read_entry.push_back(4 * lane + 2 * frame_b + (line & 1));
        end
        ready = cycle + latency_min + pick(0, latency_jitter);
        if (bunch > 1)
            ready = ((ready + bunch - 1) / bunch) * bunch;
        if (ready < last_ready)
            ready = last_ready;
        if (fast_first_read) begin
            ready = cycle + 1;
            fast_first_read = 0;
            first_read_cycle = cycle;
        end
        last_ready = ready;
        read_address.push_back(address);
        read_ready.push_back(ready);
        reads_accepted++;
        if (read_address.size() > MAX_OUTSTANDING)
            fail($sformatf("%0d reads outstanding, more than %0d", read_address.size(), MAX_OUTSTANDING));
        if (read_address.size() > max_outstanding)
            max_outstanding = read_address.size();
    endtask

    // A lane takes its beats in port order into the landing entry of their
    // frame and line parity, one every two cycles at most and one an entry
    // every LANDING_CYCLES. The port must take a beat once it is offered and
    // the lane has taken the beat RETURN_BEATS ahead of it, so a lane that
    // writes its beats too slowly shows as a late take at the port.
    task automatic check_beat_take(longint ready, int entry);
        longint offer = (ready > beat_offer + 1) ? ready : beat_offer + 1;
        longint bound = offer;
        longint lane_take = cycle + 2;
        int lane = (entry < 0) ? -1 : entry / 4;
        beat_offer = offer;
        if (lane_takes.size() >= RETURN_BEATS && lane_takes[lane_takes.size() - RETURN_BEATS] > bound)
            bound = lane_takes[lane_takes.size() - RETURN_BEATS];
        if (cycle - bound > beat_slack_worst)
            beat_slack_worst = cycle - bound;
        if (bound > offer && lane >= 0)
            lane_bound_beats[lane]++;
        if (cycle > bound + TAKE_SLACK)
            fail($sformatf("beat for lane %0d taken %0d cycles after it was offered and the buffer had room at the lanes' rate",
                           lane, cycle - bound));

        // Predict the lane's take of this beat
        if (last_lane_take + ((lane == last_beat_lane) ? 2 : 1) > lane_take)
            lane_take = last_lane_take + ((lane == last_beat_lane) ? 2 : 1);
        if (lane >= 0 && landing_free[lane][entry % 4] > lane_take)
            lane_take = landing_free[lane][entry % 4];
        if (lane >= 0)
            landing_free[lane][entry % 4] = lane_take + LANDING_CYCLES;
        last_lane_take = lane_take;
        last_beat_lane = lane;
        lane_takes.push_back(lane_take);
        if (lane_takes.size() > 16)
            void'(lane_takes.pop_front());
    endtask

    function automatic void memory_reset();
        read_address.delete();
        read_ready.delete();
        read_entry.delete();
        last_ready = 0;
        beat_offer = 0;
        lane_takes.delete();
        last_lane_take = 0;
        last_beat_lane = -1;
        for (int n = 0; n < LANES; n++)
            for (int e = 0; e < 4; e++)
                landing_free[n][e] = 0;
        beat_run = 0;
        ar_pending = 0;
        read_waiting_cycles = 0;
        for (int n = 0; n < LANES; n++) begin
            last_parity[n][0] = -1;
            last_parity[n][1] = -1;
        end
    endfunction

    // ------------------------------------------------------------------
    // One clock edge: sample the ports as they were before the edge, then drive

    // Edges are counted from the first rising edge after rst_n changes. A
    // value sampled at an edge was set at the edge before, so the outputs show
    // the reset of edge 5 from edge 6 on, and the run of edge 5 after the rise
    // from edge 6 on.
    task automatic step_reset_checks();
        bit low = rst_n !== 1'b1;
        if (low || edges_since_rise < 6)
            edges_since_fall++;
        if (!low && edges_since_rise < 1000)
            edges_since_rise++;
        block_held = edges_since_fall >= 6 && (low || edges_since_rise <= 5);

        // Read port closed from the fall to edge 5 after the rise, so a reset shorter than the tree leaves no read
        if ((low || edges_since_rise <= 5) && (axi_arvalid !== 1'b0 || axi_rready !== 1'b0))
            fail($sformatf("%s: axi_arvalid %b, axi_rready %b, both must stay low until edge 6 after the rise",
                           reset_edge_name(), axi_arvalid, axi_rready));

        // Port registers cleared from the fifth edge after the fall to the fourth after the rise
        if (block_held) begin
            if (out_valid !== '0 || vec_ready !== 1'b0 || axi_arvalid !== 1'b0 || axi_rready !== 1'b0)
                fail($sformatf("%s: out_valid %b vec_ready %b axi_arvalid %b axi_rready %b, all must be low",
                               reset_edge_name(), out_valid, vec_ready, axi_arvalid, axi_rready));
        end

        // Ready ports rise at the fifth edge after the rise
        if (!low && edges_since_rise == 6) begin
            if (axi_rready !== 1'b1 || vec_ready !== 1'b1)
                fail($sformatf("%s: axi_rready %b vec_ready %b, both must have risen at the fifth edge",
                               reset_edge_name(), axi_rready, vec_ready));
            vec_ready_rise_cycle = cycle;
        end

        // Words transferred up to the fifth edge after the fall are lost
        if (edges_since_fall == 5 && (low || edges_since_rise <= 4))
            flush_pending = 1;

        if (checks_armed) begin
            if ($isunknown(out_valid) || $isunknown(vec_ready) || $isunknown(axi_arvalid) || $isunknown(axi_rready))
                fail($sformatf("unknown control output: out_valid %b vec_ready %b axi_arvalid %b axi_rready %b",
                               out_valid, vec_ready, axi_arvalid, axi_rready));
        end
    endtask

    function automatic string reset_edge_name();
        if (rst_n !== 1'b1 || edges_since_rise >= 1000)
            return $sformatf("edge %0d after rst_n fell", edges_since_fall);
        return $sformatf("edge %0d after rst_n rose (%0d after it fell)", edges_since_rise, edges_since_fall);
    endfunction

    task automatic step_pass_through();
        if (pt_samples >= 3 && pt_out !== pt_history[2]) begin
            for (int i = 0; i < 592; i++)
                if (pt_out[i] !== pt_history[2][i]) begin
                    fail($sformatf("pt_out[%0d] is %b, pt_in three cycles earlier was %b", i, pt_out[i],
                                   pt_history[2][i]));
                    break;
                end
        end
        pt_history[2] = pt_history[1];
        pt_history[1] = pt_history[0];
        pt_history[0] = pt_in;
        if (pt_samples < 3)
            pt_samples++;
        for (int k = 0; k < 10; k++) begin
            longint unsigned value = random.next();
            if (k < 9)
                pt_in[64 * k +: 64] <= value;
            else
                pt_in[591:576] <= value[15:0];
        end
    endtask

    task automatic step_read_port();
        // Address channel
        if (checks_armed && rst_n === 1'b1 && !block_held && ar_pending
            && (axi_arvalid !== 1'b1 || axi_araddr !== ar_held_address))
            fail($sformatf("axi_arvalid dropped or axi_araddr changed before axi_arready (%h, now %h)",
                           ar_held_address, axi_araddr));
        ar_pending = 0;
        if (rst_n === 1'b1 && axi_arvalid === 1'b1 && axi_arready !== 1'b1)
            read_waiting_cycles++;
        else
            read_waiting_cycles = 0;
        if (rst_n === 1'b1 && axi_arvalid === 1'b1) begin
            if (axi_arready === 1'b1)
                accept_read(longint'(axi_araddr));
            else begin
                ar_pending = 1;
                ar_held_address = axi_araddr;
            end
        end
        axi_arready <= chance(arready_percent);

        // Data channel, in order, one beat at a time
        if (rst_n !== 1'b1) begin
            axi_rvalid <= 1'b0;
            memory_reset();
            return;
        end
        if (axi_rready === 1'b0)
            rready_low_cycles++;
        if (axi_rvalid === 1'b1 && axi_rready === 1'b1) begin
            check_beat_take(read_ready[0], read_entry[0]);
            void'(read_address.pop_front());
            void'(read_ready.pop_front());
            void'(read_entry.pop_front());
            beats_returned++;
            if (first_beat_cycle < 0)
                first_beat_cycle = cycle;
            beat_run++;
            if (beat_run > max_beat_run)
                max_beat_run = beat_run;
        end else begin
            beat_run = 0;
        end
        if (axi_rvalid !== 1'b1 || axi_rready === 1'b1) begin
            if (read_address.size() > 0 && read_ready[0] <= cycle + 1) begin
                longint address = read_address[0];
                axi_rvalid <= 1'b1;
                axi_rdata <= memory.beat(address);
                axi_rresp <= memory.beat_error(address) ? 2'b10 : 2'b00;
            end else begin
                axi_rvalid <= 1'b0;
                axi_rdata <= 'x;
                axi_rresp <= 'x;
            end
        end
    endtask

    task automatic step_links();
        for (int link = 0; link < LANES; link++) begin
            logic [65:0] data = out_data[66 * link +: 66];
            if (checks_armed && !block_held && link_pending[link]
                && (out_valid[link] !== 1'b1 || data !== link_held_data[link]))
                fail($sformatf("link %0d: out_valid dropped or out_data changed before out_ready", link));
            link_pending[link] = 0;
            if (checks_armed && out_valid[link] === 1'b1) begin
                if (out_ready[link] === 1'b1) begin
                    if (!board.check(link, data))
                        fail(board.message);
                    if (!state_flushed) begin
                        reset_output_words++;
                        reset_link_words[link]++;
                    end
                    last_word_cycle = cycle;
                    if (cycle - link_last_cycle[link] > link_max_gap[link] && link_words[link] > 0)
                        link_max_gap[link] = cycle - link_last_cycle[link];
                    link_words[link]++;
                    link_last_cycle[link] = cycle;
                    if (link_words[link] == WARM_WORDS)
                        link_warm_cycle[link] = cycle;
                end else begin
                    link_pending[link] = 1;
                    link_held_data[link] = data;
                end
            end

            // Hold the link from the edge that transfers its counted word
            if (link_hold_after[link] >= 0 && link_words[link] >= link_hold_after[link]) begin
                link_hold[link] = 1;
                link_hold_after[link] = -1;
            end
            out_ready[link] <= !link_hold[link] && chance(ready_percent[link]);
        end
    endtask

    // A word taken at one edge with vec_ready low at the next was taken as
    // the stream stopped. Note the frame addresses and strides with bit 7
    // set that such a word gives a tile.
    function automatic void note_stopping_word(logic [63:0] data);
        int channel = int'(data[60:58]);
        int index = int'(data[57:54]);
        stopping_words++;
        if (int'(data[63:61]) == KIND_CONFIG && index >= REG_BASE_A && index <= REG_GEOMETRY && data[7])
            stopping_config[channel][index] = 1;
    endfunction

    function automatic void note_taken_word(logic [63:0] data);
        int channel = int'(data[60:58]);
        int index = int'(data[57:54]);
        if (int'(data[63:61]) == KIND_CONFIG && index <= REG_GEOMETRY)
            stopping_config[channel][index] = 0;
        if (int'(data[63:61]) == KIND_TILE) begin
            for (int r = REG_BASE_A; r <= REG_GEOMETRY; r++) begin
                if (stopping_config[channel][r])
                    stopping_config_used++;
                stopping_config[channel][r] = 0;
            end
        end
    endfunction

    task automatic step_vector_stream();
        if (taken_at_last_edge && vec_ready === 1'b0 && rst_n === 1'b1)
            note_stopping_word(taken_word);
        taken_at_last_edge = 0;
        if (vec_valid === 1'b1 && vec_ready === 1'b1) begin
            note_taken_word(vec_data);
            taken_word = vec_data;
            taken_at_last_edge = 1;
            if (model.accept(vec_data))
                $display("cycle %0d: steering map %h taken", cycle, vec_data[23:0]);
            void'(stim.stream.pop_front());
            vector_words_sent++;
            if (!state_flushed)
                reset_vector_words++;
            frames.collect(model);
            if (first_vector_cycle < 0)
                first_vector_cycle = cycle;
            for (int n = 0; n < LANES; n++)
                if (model.lanes[n].protocol_error) begin
                    fail($sformatf("bench stream error on channel %0d: %s", n, model.lanes[n].protocol_message));
                    model.lanes[n].protocol_error = 0;
                end
        end
        if (vec_valid === 1'b1 && vec_ready !== 1'b1)
            vec_stall_cycles++;
        else
            vec_stall_cycles = 0;
        if (vec_valid !== 1'b1 || vec_ready === 1'b1) begin
            if (stim.stream.size() > 0 && !chance(vec_gap_percent)) begin
                vec_valid <= 1'b1;
                vec_data <= stim.stream[0];
            end else begin
                vec_valid <= 1'b0;
                vec_data <= 'x;
            end
        end
    endtask

    // Timed actions of a run, taken before the ports are driven at this edge
    task automatic step_schedule();
        if (cycle == release_cycle)
            link_hold[release_link] = 0;
        if (cycle == steer_cycle)
            stim.push_steer(steer_next);
    endtask

    task automatic step_watchdog();
        if (cycle % 8192 == 0)
            $display("cycle %0d: %0d words checked, %0d expected, %0d vector words left, %0d reads, %0d outstanding",
                     cycle, board.words_checked, expected_total(), stim.stream.size(), reads_accepted, read_address.size());
        if (cycle >= cycle_limit) begin
            fail($sformatf("watchdog: run exceeded %0d cycles", cycle_limit));
            status_dump();
            finish_requested = 1;
        end
        if (stall_watch && expected_total() > 0 && cycle - last_word_cycle > 20000) begin
            fail("watchdog: no output word for 20000 cycles while words are expected");
            status_dump();
            finish_requested = 1;
        end
        if (errors >= ERROR_LIMIT) begin
            $display("too many errors, stopping");
            finish_requested = 1;
        end
    endtask

    // Drop the block's state after the fifth edge of a reset, with the words
    // transferred up to that edge
    task automatic flush_block_state();
        if (resets_applied > 0)
            $display("cycle %0d: block state cleared at %s, %0d vector words and %0d output words transferred since the fall, %0d reads outstanding",
                     cycle, reset_edge_name(), reset_vector_words, reset_output_words, read_address.size());
        model.reset();
        board.reset();
        stim.clear();
        frames.clear();
        for (int n = 0; n < CHANNELS; n++)
            for (int r = 0; r <= REG_GEOMETRY; r++)
                stopping_config[n][r] = 0;
        taken_at_last_edge = 0;
        vec_valid <= 1'b0;
        checks_armed = 1;
        flush_pending = 0;
        state_flushed = 1;
    endtask

    always @(posedge clk) begin
        if (!finished) begin
            cycle++;
            step_reset_checks();
            step_schedule();
            step_pass_through();
            step_read_port();
            step_links();
            step_vector_stream();
            if (flush_pending)
                flush_block_state();
            step_watchdog();
            if (finish_requested)
                finish_run();
        end
    end

    // ------------------------------------------------------------------
    // Run control

    task automatic status_dump();
        $display("status at cycle %0d: %0d vector words left, %0d reads outstanding, vec_valid %b vec_ready %b",
                 cycle, stim.stream.size(), read_address.size(), vec_valid, vec_ready);
        for (int n = 0; n < LANES; n++)
            $display("  lane %0d: %0d words expected, link %0d; link %0d: %0d words, out_valid %b out_ready %b",
                     n, model.lanes[n].expected.size(), board.lane_link[n], n, link_words[n], out_valid[n],
                     out_ready[n]);
    endtask

    task automatic finish_run();
        if (finished)
            return;
        finished = 1;
        $display("run %s: %0d cycles, %0d words checked, %0d vector words, %0d reads, %0d resets",
                 test_name, cycle, board.words_checked, vector_words_sent, reads_accepted, resets_applied);
        if (errors == 0)
            $display("BENCH PASS");
        else begin
            $display("%0d errors", errors);
            $display("BENCH FAIL");
        end
        $finish;
    endtask

    // Reset the block for a number of cycles, from a falling edge of the clock
    task automatic apply_reset(int hold_cycles);
        @(negedge clk);
        arvalid_at_fall = axi_arvalid === 1'b1;
        rst_n = 1'b0;
        in_reset = 1;
        edges_since_fall = 0;
        edges_since_rise = 1000;
        state_flushed = 0;
        reset_vector_words = 0;
        reset_output_words = 0;
        for (int n = 0; n < LANES; n++)
            reset_link_words[n] = 0;
        resets_applied++;
        #(period_ns / 8.0);
        if (checks_armed && (axi_arvalid !== 1'b0 || axi_rready !== 1'b0))
            fail("axi_arvalid or axi_rready not low at once when rst_n fell");
        repeat (hold_cycles) @(negedge clk);
        rst_n = 1'b1;
        in_reset = 0;
        edges_since_rise = 0;
        reset_cycles += hold_cycles;
    endtask

    task automatic wait_cycles(int count);
        repeat (count) @(posedge clk);
    endtask

    // Wait until every expected word has come out, then look for extra ones
    task automatic drain(string phase_name);
        longint start = cycle;
        $display("cycle %0d: %s: draining %0d vector words and %0d expected words", cycle, phase_name, stim.stream.size(),
                 expected_total());
        while (stim.stream.size() > 0 || expected_total() > 0)
            @(posedge clk);
        wait_cycles(400);
        if (read_address.size() != 0)
            fail($sformatf("%s: %0d reads still outstanding after the last word", phase_name, read_address.size()));
        $display("cycle %0d: %s: drained in %0d cycles", cycle, phase_name, cycle - start);
    endtask

    task automatic wait_sof(int lane, int count);
        while (board.sof_sent[lane] < count)
            @(posedge clk);
    endtask

    function automatic void set_all_ready(int percent);
        for (int n = 0; n < LANES; n++)
            ready_percent[n] = percent;
    endfunction

    function automatic void report_coverage();
        model_coverage c = model.coverage;
        $display("model: %0d tiles, %0d words; classes normal %0d covered %0d uncovered %0d", c.tiles, c.words,
                 c.classes[CLASS_NORMAL], c.classes[CLASS_COVERED], c.classes[CLASS_UNCOVERED]);
        $display("model: normal below T_dis %0d, without edge %0d, key tie %0d; clamped offsets %0d",
                 c.normal_below_dis, c.normal_no_edge, c.normal_key_tie, c.offsets_clamped);
        $display("model: clamps left %0d right %0d top %0d bottom %0d; last column %0d, last line %0d",
                 c.clamp_left, c.clamp_right, c.clamp_top, c.clamp_bottom, c.last_column_substituted,
                 c.last_line_substituted);
        $display("model: error words %0d, clean words %0d, window overflows %0d", c.error_words, c.clean_words,
                 c.window_overflows);
        $display("memory: %0d reads, %0d outstanding at most, %0d beats back to back at most, %0d same-parity reads, axi_rready low %0d cycles",
                 reads_accepted, max_outstanding, max_beat_run, same_parity_reads, rready_low_cycles);
        $display("memory: latest beat %0d cycles after the lanes' take rate allowed", beat_slack_worst);
        for (int n = 0; n < LANES; n++)
            if (lane_bound_beats[n] > 0)
                $display("memory: %0d beats held back by the take rate of lane %0d", lane_bound_beats[n], n);
    endfunction

    task automatic require(bit condition, string what);
        if (!condition)
            fail($sformatf("run did not reach its case: %s", what));
    endtask

    // ------------------------------------------------------------------
    // Runs

    task automatic run_workload();
        real slowest = 0.0;
        int slowest_link = 0;
        $display("workload: every lane, two frames of 4x2 tiles each, new base vector at every tile");
        for (int channel = 0; channel < LANES; channel++) begin
            for (int frame = 0; frame < 2; frame++) begin
                scene_t scene = stim.default_scene();
                scene.width = 4;
                scene.height = 2;
                scene.phase = pick(30, 34);
                scene.slot = frame;
                stim.add_frame(channel, scene);
            end
        end
        stim.interleave(0);
        drain("workload");
        for (int link = 0; link < LANES; link++) begin
            real mean;
            if (link_words[link] <= WARM_WORDS) begin
                fail($sformatf("link %0d carried only %0d words", link, link_words[link]));
                continue;
            end
            mean = real'(link_last_cycle[link] - link_warm_cycle[link]) / real'(link_words[link] - WARM_WORDS);
            $display("link %0d: %0d words, %0.3f cycles per pair after warm-up, longest gap %0d", link,
                     link_words[link], mean, link_max_gap[link]);
            if (mean > slowest) begin
                slowest = mean;
                slowest_link = link;
            end
        end
        $display("slowest link %0d", slowest_link);
        $display("FIGURE cycles_per_pair %0.3f", slowest);

        // Every lane must keep the specified rate of one pair per four cycles
        if (slowest > RATE_LIMIT)
            fail($sformatf("link %0d: %0.3f cycles per pair, more than %0.3f", slowest_link, slowest, RATE_LIMIT));
        require(max_beat_run >= 4, "read data returned in bunches");
    endtask

    // Time the three strips of each link's frame, counting its words from those it carried before (done). Sample
    // at falling edges, so that every word count is seen once. The read port is counted in each strip from the
    // cycle every link is past its warm-up to the cycle the first link ends the strip.
    task automatic watch_strips(int done[CHANNELS], output real worst[CHANNELS], output longint worst_gap[CHANNELS],
                                output longint port_beats[3], output longint port_cycles[3]);
        localparam int STRIP_WORDS = 8 * 256;
        longint start_cycle[CHANNELS];
        longint previous_cycle[CHANNELS];
        int seen[CHANNELS];
        int warm_links[3] = '{0, 0, 0};
        int ended_links[3] = '{0, 0, 0};
        longint window_start[3];
        longint start_beats[3];
        for (int n = 0; n < LANES; n++) begin
            worst[n] = 0.0;
            worst_gap[n] = 0;
            seen[n] = 0;
            previous_cycle[n] = 0;
        end
        port_beats = '{0, 0, 0};
        port_cycles = '{0, 0, 0};
        while (ended_links[2] < LANES) begin
            @(negedge clk);
            for (int n = 0; n < LANES; n++) begin
                int words = link_words[n] - done[n];
                int strip = (words - 1) / STRIP_WORDS;
                int place = words - strip * STRIP_WORDS;
                if (words == seen[n])
                    continue;
                seen[n] = words;
                if (place > WARM_WORDS && link_last_cycle[n] - previous_cycle[n] > worst_gap[n])
                    worst_gap[n] = link_last_cycle[n] - previous_cycle[n];
                previous_cycle[n] = link_last_cycle[n];
                if (place == WARM_WORDS) begin
                    start_cycle[n] = link_last_cycle[n];
                    warm_links[strip]++;
                    if (warm_links[strip] == LANES) begin
                        window_start[strip] = cycle;
                        start_beats[strip] = beats_returned;
                    end
                end
                if (place == STRIP_WORDS) begin
                    real mean = real'(link_last_cycle[n] - start_cycle[n]) / real'(STRIP_WORDS - WARM_WORDS);
                    if (mean > worst[n])
                        worst[n] = mean;
                    if (ended_links[strip] == 0 && warm_links[strip] == LANES) begin
                        port_cycles[strip] = cycle - window_start[strip];
                        port_beats[strip] = beats_returned - start_beats[strip];
                    end
                    ended_links[strip]++;
                end
            end
        end
    endtask

    function automatic real port_use(longint beats, longint cycles);
        return (cycles > 0) ? real'(beats) / real'(cycles) : 0.0;
    endfunction

    // Steady base vectors at phases near 0 and 64, where one frame needs many more lines a strip than the other
    task automatic run_edgephase();
        int steady_x[CHANNELS] = '{-25, 38, 8, 17, 39, 34, -37, 21};
        int steady_y[CHANNELS] = '{26, 3, 54, -51, 1, 25, -19, 43};
        string pass_names[4] = '{"own phases, even lanes near 0, odd lanes near 64",
                                 "own phases, even lanes near 64, odd lanes near 0", "one phase near 0",
                                 "one phase near 64"};
        real slowest = 0.0;
        int slowest_link = 0;
        longint run_beats[3] = '{0, 0, 0};
        longint run_cycles[3] = '{0, 0, 0};
        longint start_cycle = cycle;
        $display("edgephase: every lane, frames of 8x3 tiles, stride 1024, steady base vector, latency 100");
        latency_jitter = 0;
        bunch = 1;
        for (int pass = 0; pass < 4; pass++) begin
            int common = (pass == 2) ? pick(1, 10) : pick(57, 63);
            int phases[CHANNELS];
            int done[CHANNELS];
            real worst[CHANNELS];
            longint worst_gap[CHANNELS];
            longint port_beats[3];
            longint port_cycles[3];
            string port_line = "";
            longint pass_beats = 0;
            longint pass_cycles = 0;
            for (int channel = 0; channel < LANES; channel++) begin
                scene_t scene = stim.default_scene();
                scene.width = 8;
                scene.height = 3;
                scene.stride = 1024;
                scene.base_x = steady_x[channel];
                scene.base_y = steady_y[channel];
                scene.zoom_x = 0;
                scene.zoom_y = 0;
                scene.tilt_x = 0;
                scene.tilt_y = 0;
                scene.jitter = 0;
                scene.wild_percent = 0;
                scene.slot = pass % 2;
                case (pass)
                    0, 1: scene.phase = ((channel + pass) % 2 == 0) ? pick(1, 10) : pick(57, 63);
                    default: scene.phase = common;
                endcase
                phases[channel] = scene.phase;
                done[channel] = link_words[channel];
                stim.add_frame(channel, scene);
            end
            stim.interleave(0);
            $display("cycle %0d: pass %0d, %s", cycle, pass, pass_names[pass]);
            fork
                drain($sformatf("edgephase pass %0d", pass));
                watch_strips(done, worst, worst_gap, port_beats, port_cycles);
            join

            // Every lane must keep one pair per four cycles inside each strip
            for (int link = 0; link < LANES; link++) begin
                $display("link %0d: phase %0d, %0.3f cycles per pair in its slowest strip, longest gap %0d", link,
                         phases[link], worst[link], worst_gap[link]);
                if (worst[link] > slowest) begin
                    slowest = worst[link];
                    slowest_link = link;
                end
                if (worst[link] > RATE_LIMIT)
                    fail($sformatf("link %0d at phase %0d: %0.3f cycles per pair, more than %0.3f", link,
                                   phases[link], worst[link], RATE_LIMIT));
            end

            // Read port use in the measured part of each strip
            for (int strip = 0; strip < 3; strip++) begin
                require(port_cycles[strip] > 0,
                        $sformatf("every lane past its warm-up in strip %0d before the first lane ended it", strip));
                port_line = {port_line, $sformatf(" %0.3f", port_use(port_beats[strip], port_cycles[strip]))};
                pass_beats += port_beats[strip];
                pass_cycles += port_cycles[strip];
                run_beats[strip] += port_beats[strip];
                run_cycles[strip] += port_cycles[strip];
            end
            $display("pass %0d: read port%s beats per cycle in strips 0 to 2, %0.3f in all (%0d beats in %0d cycles)",
                     pass, port_line, port_use(pass_beats, pass_cycles), pass_beats, pass_cycles);
        end
        $display("edgephase: %0d cycles, slowest link %0d, read port %0.3f beats per cycle in the middle strips",
                 cycle - start_cycle, slowest_link, port_use(run_beats[1], run_cycles[1]));
        $display("FIGURE edge_cycles_per_pair %0.3f", slowest);
        $display("FIGURE read_port_use %0.3f", port_use(run_beats[0] + run_beats[1] + run_beats[2],
                                                        run_cycles[0] + run_cycles[1] + run_cycles[2]));
        $display("FIGURE read_port_use_middle %0.3f", port_use(run_beats[1], run_cycles[1]));
    endtask

    task automatic run_backpressure();
        int held = 5;
        int words_at_hold[CHANNELS];
        longint hold_cycle;
        $display("backpressure: random out_ready on every link, then link %0d held off", held);
        set_all_ready(60);
        vec_gap_percent = 20;
        for (int channel = 0; channel < LANES; channel++) begin
            for (int frame = 0; frame < 2; frame++) begin
                scene_t scene = stim.default_scene();
                scene.slot = frame;
                stim.add_frame(channel, scene);
            end
        end
        stim.interleave(1);

        // Hold each link for a while in turn, so that every output buffer fills
        wait_cycles(600);
        for (int link = 0; link < LANES; link++) begin
            link_hold[link] = 1;
            wait_cycles(120);
            link_hold[link] = 0;
            wait_cycles(80);
        end

        link_hold[held] = 1;
        stall_watch = 0;
        hold_cycle = cycle;
        for (int n = 0; n < LANES; n++)
            words_at_hold[n] = link_words[n];
        $display("cycle %0d: link %0d held off", cycle, held);
        // The others must finish every tile they took before the stream stops behind the held lane
        while (!(vec_stall_cycles > 200 && expected_total() == model.lanes[held].expected.size())
               && cycle - hold_cycle < 40000)
            @(posedge clk);
        if (expected_total() != model.lanes[held].expected.size())
            fail("the other lanes did not finish their tiles while the link was held");
        else if (stim.stream.size() == 0 || int'(stim.stream[0][60:58]) != held)
            fail("the vector stream did not stop at a word for the held lane");
        else
            $display("cycle %0d: vector stream stalled at a word for lane %0d, %0d cycles after the hold", cycle,
                     held, cycle - hold_cycle);
        for (int n = 0; n < LANES; n++) begin
            if (n != held && link_words[n] == words_at_hold[n])
                fail($sformatf("link %0d sent no word while link %0d was held", n, held));
        end
        if (link_words[held] != words_at_hold[held])
            fail("the held link sent words");
        wait_cycles(500);
        link_hold[held] = 0;
        stall_watch = 1;
        last_word_cycle = cycle;
        $display("cycle %0d: link %0d released", cycle, held);
        drain("backpressure");
        require(rready_low_cycles > 0, "axi_rready lowered by a full return buffer");
    endtask

    task automatic reset_traffic(int width, int height, bit configure_occlusion, int first_slot);
        for (int channel = 0; channel < LANES; channel++) begin
            scene_t scene = stim.default_scene();
            scene.width = width;
            scene.height = height;
            scene.slot = first_slot;
            scene.send_phase = configure_occlusion;
            scene.send_thresh = configure_occlusion;
            scene.phase = 40;
            scene.t_dis = 10;
            scene.t_key = 50;
            stim.add_frame(channel, scene);
        end
        stim.interleave(1);
    endtask

    // Reset in mid-traffic, offer new traffic as soon as the block's state is
    // cleared, and check the first transfers after the rise
    task automatic reset_and_restart(int hold_cycles, int width, int height, int first_slot, int release_link);
        fork
            apply_reset(hold_cycles);
            begin
                wait (in_reset);
                if (release_link >= 0) begin
                    while (edges_since_fall < 2)
                        @(posedge clk);
                    link_hold[release_link] = 0;
                end
                wait (state_flushed);
                first_read_cycle = -1;
                first_beat_cycle = -1;
                first_vector_cycle = -1;
                fast_first_read = 1;
                reset_traffic(width, height, 0, first_slot);
            end
        join
        while (first_beat_cycle < 0 || first_vector_cycle < 0)
            @(posedge clk);
        $display("cycle %0d: first vector word at cycle %0d, vec_ready high from %0d, first read at %0d, first beat at %0d",
                 cycle, first_vector_cycle, vec_ready_rise_cycle, first_read_cycle, first_beat_cycle);
        if (first_beat_cycle != first_read_cycle + 1)
            fail("the first read after reset was not answered in the next cycle");
        if (first_vector_cycle != vec_ready_rise_cycle)
            fail($sformatf("the first vector word after reset was taken at cycle %0d, vec_ready rose for cycle %0d",
                           first_vector_cycle, vec_ready_rise_cycle));
    endtask

    task automatic run_reset();
        int swapped[CHANNELS];
        longint start_words;
        $display("reset: reset in mid-traffic with reads outstanding, then traffic at the reset values");
        reset_traffic(3, 2, 1, 0);
        while (read_address.size() < 16 || board.words_checked < 100 || vec_ready !== 1'b1 || vec_valid !== 1'b1)
            @(posedge clk);
        $display("cycle %0d: reset with %0d reads outstanding, %0d words expected", cycle, read_address.size(),
                 expected_total());
        reset_and_restart(6, 2, 2, 1, -1);
        require(reset_vector_words > 0, "a vector word taken in the first five edges of a reset");
        drain("after the first reset");

        $display("reset: links exchanged, then a reset while read data return and a link is held");
        for (int n = 0; n < LANES; n++)
            swapped[n] = n ^ 1;
        stim.push_steer(swapped);
        reset_traffic(3, 2, 1, 2);
        link_hold[0] = 1;
        stall_watch = 0;
        start_words = board.words_checked;
        while (!(axi_rvalid === 1'b1 && read_address.size() > 4 && out_valid[0] === 1'b1
                 && board.words_checked > start_words + 1000))
            @(posedge clk);
        $display("cycle %0d: reset with read data returning and link 0 held", cycle);
        reset_and_restart(5, 2, 1, 3, 0);
        require(reset_link_words[0] > 0, "the held word of link 0 sent in the first five edges of a reset");
        stall_watch = 1;
        last_word_cycle = cycle;
        drain("after the second reset");
    endtask

    // The shortest reset that the interface allows: the block is reset from
    // the third to the fourth edge after the rise, and the read port must
    // stay closed until the fifth although rst_n is already high
    task automatic run_shortreset();
        $display("shortreset: rst_n low for two edges in mid-traffic with reads outstanding and waiting");
        reset_traffic(3, 2, 1, 0);
        while (read_address.size() < 16 || board.words_checked < 100 || vec_ready !== 1'b1 || vec_valid !== 1'b1)
            @(posedge clk);

        // Hold the address channel off so that reads wait at the fall
        arready_percent = 0;
        while (read_waiting_cycles < 4 || vec_ready !== 1'b1 || vec_valid !== 1'b1)
            @(posedge clk);
        $display("cycle %0d: reset with a read waiting for %0d cycles and %0d outstanding", cycle, read_waiting_cycles,
                 read_address.size());
        fork
            reset_and_restart(2, 2, 2, 1, -1);
            begin
                wait (in_reset);
                arready_percent = 100;
            end
        join
        require(arvalid_at_fall, "a read waiting on the address channel when rst_n fell");
        require(reset_vector_words > 0, "a vector word taken in the first five edges of a reset");
        drain("after the short reset");
    endtask

    task automatic run_config();
        int swapped[CHANNELS];
        int identity[CHANNELS];
        scene_t scene;
        $display("config: phase change within a strip, new frame addresses with tiles in flight, link exchange");
        for (int n = 0; n < LANES; n++) begin
            swapped[n] = n;
            identity[n] = n;
        end
        swapped[3] = 4;
        swapped[4] = 3;

        // Channel 0: zero base, phase 16 then 48 within the strip
        scene = stim.default_scene();
        scene.width = 4;
        scene.height = 1;
        scene.base_x = 0;
        scene.base_y = 0;
        scene.zoom_x = 0;
        scene.zoom_y = 0;
        scene.tilt_x = 0;
        scene.tilt_y = 0;
        scene.jitter = 0;
        scene.phase = 16;
        scene.phase_tile = 2;
        scene.phase_later = 48;
        scene.thresh_tile = 3;
        scene.t_dis_later = 5;
        scene.t_key_later = 20;
        stim.add_frame(0, scene);

        // Channels 1 and 2: back-to-back frames of new sizes and addresses
        for (int channel = 1; channel <= 2; channel++) begin
            for (int frame = 0; frame < 3; frame++) begin
                scene = stim.default_scene();
                scene.width = 1 + (frame + channel) % 3;
                scene.height = 1 + frame % 2;
                scene.slot = frame;
                scene.phase = pick(0, 63);
                stim.add_frame(channel, scene);
            end
        end

        // Channels 3 and 4 exchange links between their frames
        for (int channel = 3; channel < LANES; channel++) begin
            scene = stim.default_scene();
            scene.width = 2;
            scene.height = 2;
            stim.add_frame(channel, scene);
        end
        stim.interleave(1);
        wait_sof(3, 1);
        wait_sof(4, 1);
        stim.push_steer(swapped);
        $display("cycle %0d: exchange of links 3 and 4 queued", cycle);
        for (int channel = 3; channel < LANES; channel++) begin
            scene = stim.default_scene();
            scene.width = 2;
            scene.height = 2;
            scene.slot = 1;
            stim.add_frame(channel, scene);
        end
        stim.interleave(1);
        wait_sof(3, 2);
        wait_sof(4, 2);
        stim.push_steer(identity);
        $display("cycle %0d: links 3 and 4 restored", cycle);
        for (int channel = 3; channel <= 4; channel++) begin
            scene = stim.default_scene();
            scene.width = 2;
            scene.height = 1;
            scene.slot = 2;
            stim.add_frame(channel, scene);
        end
        stim.interleave(1);
        drain("config");
        require(board.sof_sent[3] == 3 && board.sof_sent[4] == 3, "three frames on each exchanged lane");

        // Rotate the map through every shift, one small frame per lane each, so every lane drives every link
        for (int shift = 1; shift <= LANES; shift++) begin
            int rotated[CHANNELS];
            int sent[CHANNELS];
            for (int n = 0; n < LANES; n++) begin
                rotated[n] = (n + shift) % LANES;
                sent[n] = board.sof_sent[n];
            end
            stim.push_steer(rotated);
            for (int channel = 0; channel < LANES; channel++) begin
                scene = stim.default_scene();
                scene.width = 1;
                scene.height = 1;
                scene.slot = shift % 3;
                stim.add_frame(channel, scene);
            end
            stim.interleave(1);
            for (int n = 0; n < LANES; n++)
                wait_sof(n, sent[n] + 1);
        end
        $display("cycle %0d: map rotated through every shift", cycle);
        drain("rotation");
        for (int n = 0; n < LANES; n++)
            for (int k = 0; k < LANES; k++)
                require(board.link_taken[n][k], $sformatf("lane %0d on link %0d", n, k));
    endtask

    task automatic run_errors();
        $display("errors: beats with error responses, junk in source bits 63:62");
        memory.top_bits_junk = 1;
        arready_percent = 80;
        for (int channel = 0; channel < 4; channel++) begin
            scene_t scene = stim.default_scene();
            longint base_a = frame_address(channel, 0);
            longint base_b = frame_address(channel, 1);
            scene.stride = 4096;
            stim.add_frame(channel, scene);
            case (channel)
                0: memory.mark_error(base_a + 5 * 4096, base_a + 7 * 4096 - 1);
                1: for (int line = 0; line < 16 * scene.height; line++)
                       memory.mark_error(base_b + line * 4096 + 128, base_b + line * 4096 + 128);
                2: memory.mark_error(base_a, base_b - 1);
                default: ;
            endcase
        end
        stim.interleave(1);
        drain("errors");
        require(model.coverage.error_words > 0, "words with ERR set");
        require(model.coverage.clean_words > 0, "words without ERR");
    endtask

    task automatic run_edges();
        scene_t scene;
        $display("edges: vectors past each frame edge, last pair-column and line");
        for (int pass = 0; pass < 2; pass++) for (int channel = 0; channel < LANES; channel++) begin
            scene = stim.default_scene();
            scene.slot = pass;
            scene.width = 2;
            scene.height = 2;
            scene.zoom_x = 0;
            scene.zoom_y = 0;
            scene.tilt_x = 0;
            scene.tilt_y = 0;
            scene.jitter = 0;
            case ((channel + 3 * pass) % 5)
                0: begin
                    scene.base_x = 400;
                    scene.base_y = 0;
                    scene.phase = 32;
                end
                1: begin
                    scene.base_x = 0;
                    scene.base_y = 120;
                    scene.phase = 32;
                end
                2: begin
                    scene.base_x = -300;
                    scene.base_y = -100;
                    scene.phase = 0;
                end
                3: begin
                    scene.width = 1;
                    scene.height = 1;
                    scene.base_x = 0;
                    scene.base_y = 0;
                    scene.spread_x = 0;
                    scene.spread_y = 0;
                    scene.wild_percent = 0;
                    scene.phase = 63;
                end
                default: begin
                    scene.base_x = -500;
                    scene.base_y = 200;
                    scene.jitter = 40;
                    scene.phase = 5;
                    scene.wild_percent = 40;
                end
            endcase
            stim.add_frame(channel, scene);
        end
        stim.interleave(1);
        drain("edges");
        require(model.coverage.clamp_left > 0, "a position clamped at the left edge");
        require(model.coverage.clamp_right > 0, "a position clamped at the right edge");
        require(model.coverage.clamp_top > 0, "a position clamped at the top edge");
        require(model.coverage.clamp_bottom > 0, "a position clamped at the bottom edge");
        require(model.coverage.last_column_substituted > 0, "the last pair-column substituted");
        require(model.coverage.last_line_substituted > 0, "the last line substituted");
    endtask

    task automatic run_jump();
        int lane = 2;
        longint bound;
        scene_t scene;
        $display("jump: base jumps too large for the window on lane %0d", lane);
        latency_jitter = 0;
        bunch = 1;
        bound = 1024 + latency_min + latency_jitter + bunch;
        scene = stim.default_scene();
        scene.width = 8;
        scene.height = 1;
        scene.phase = 32;
        scene.base_x = 0;
        scene.base_y = 0;
        scene.zoom_x = 0;
        scene.zoom_y = 0;
        scene.tilt_x = 0;
        scene.tilt_y = 0;
        scene.jitter = 2;
        scene.jump_tile = 3;
        scene.jump_back_tile = 6;
        scene.jump_x = 480;
        stim.add_frame(lane, scene);
        scene.width = 4;
        scene.height = 3;
        scene.slot = 1;
        scene.jump_tile = 6;
        scene.jump_back_tile = -1;
        scene.jump_x = 0;
        scene.jump_y = 200;
        stim.add_frame(lane, scene);
        stim.interleave(0);
        drain("jump");
        $display("link %0d: longest gap %0d cycles, bound %0d", lane, link_max_gap[lane], bound);
        if (link_max_gap[lane] > bound)
            fail($sformatf("output gap of %0d cycles on link %0d exceeds %0d", link_max_gap[lane], lane, bound));
        require(model.coverage.window_overflows > 0, "a tile whose range does not fit the window");
    endtask

    task automatic run_occlusion();
        occlusion_memory flat_keys;
        scene_t scene;
        $display("occlusion: covered and uncovered pairs, threshold ties");
        $cast(flat_keys, memory);
        flat_keys.key_a[1] = 600;
        flat_keys.key_b[1] = 450;
        flat_keys.key_a[2] = 300;
        flat_keys.key_b[2] = 700;
        for (int channel = 0; channel < 4; channel++) begin
            scene = stim.default_scene();
            scene.width = 3;
            scene.height = 2;
            case (channel)
                0: begin
                    scene.t_dis = 10;
                    scene.t_key = 150;
                end
                1: begin
                    // Key sums differ by exactly 300: a tie, then covered
                    scene.t_dis = 12;
                    scene.t_key = 300;
                    scene.fixed_disagreement = 12;
                    scene.thresh_tile = 3;
                    scene.t_dis_later = 12;
                    scene.t_key_later = 299;
                end
                2: begin
                    scene.t_dis = 30;
                    scene.t_key = 800;
                    scene.fixed_disagreement = 30;
                    scene.thresh_tile = 2;
                    scene.t_dis_later = 0;
                    scene.t_key_later = 799;
                end
                default: begin
                    scene.t_dis = 0;
                    scene.t_key = 0;
                end
            endcase
            stim.add_frame(channel, scene);
        end
        stim.interleave(1);
        drain("occlusion");
        require(model.coverage.classes[CLASS_COVERED] > 0, "covered pairs");
        require(model.coverage.classes[CLASS_UNCOVERED] > 0, "uncovered pairs");
        require(model.coverage.normal_key_tie > 0, "key sums exactly at the threshold");
        require(model.coverage.normal_below_dis > 0, "disagreement at or below T_dis");
        require(model.coverage.normal_no_edge > 0, "disagreement without key edge");
    endtask

    task automatic run_lanebunch();
        scene_t scene;
        $display("lanebunch: one lane at a time, read data returned in bunches");
        bunch = 64;
        for (int lane = 0; lane < LANES; lane++) begin
            scene = stim.default_scene();
            scene.width = (lane == 0) ? 4 : 2;
            scene.height = 2;
            scene.phase = 24;
            scene.zoom_x = 8;
            scene.tilt_y = 4;
            stim.add_frame(lane, scene);
            stim.interleave(0);
            drain($sformatf("lanebunch, lane %0d", lane));
        end
        require(max_beat_run >= 4, "four or more beats back to back");
        require(same_parity_reads > 0, "two reads of one frame and line parity in a row");
        require(rready_low_cycles > 0, "axi_rready lowered by a full return buffer");
        for (int lane = 0; lane < LANES; lane++)
            require(lane_bound_beats[lane] > 0, $sformatf("beats held back by the take rate of lane %0d", lane));
    endtask

    task automatic run_bounds();
        int phases[12] = '{1, 62, 2, 61, 16, 48, 63, 0, 3, 58, 31, 60};
        $display("bounds: vertical candidates at and beyond their bounds, phases near 0 and 63, base moving by lines");
        for (int pass = 0; pass < 2; pass++) for (int channel = 0; channel < LANES; channel++) begin
            scene_t scene = stim.default_scene();
            scene.slot = pass;
            scene.width = 2;
            scene.height = 3;
            scene.phase = phases[(2 * channel + pass) % 12];
            scene.base_y = 40;
            scene.swing_y = 120;
            scene.extreme_dy = 1;
            scene.wild_percent = 0;
            scene.t_dis = 255;
            scene.t_key = 2047;
            stim.add_frame(channel, scene);
        end
        stim.interleave(1);
        drain("bounds");
        require(model.coverage.offsets_clamped > 0, "vertical offsets beyond the bound");
    endtask

    task automatic run_stream();
        int map[CHANNELS];
        $display("stream: dropped words, ignored registers, clamped offsets, a steering map, long latency");
        latency_min = 300;
        bunch = 32;
        vec_gap_percent = 30;
        for (int n = 0; n < LANES; n++)
            map[n] = (n + 3) % LANES;
        stim.push_steer(map);
        for (int channel = 0; channel < LANES; channel++) begin
            scene_t scene = stim.default_scene();
            scene.width = 2;
            scene.height = 2;
            scene.wild_percent = 30;
            stim.add_frame(channel, scene);
        end
        stim.interleave(1);
        stim.sprinkle_unused(40);
        for (int channel = LANES; channel < CHANNELS; channel++)
            stim.push_missing_channel_tile(channel);
        drain("stream");
        require(model.dropped_words > 0, "words of unused kinds");
        require(model.coverage.offsets_clamped > 0, "candidate offsets beyond the bounds");
    endtask

    function automatic void add_strip_frame(int channel, int width, int slot);
        scene_t scene = stim.default_scene();
        scene.width = width;
        scene.height = 1;
        scene.slot = slot;
        stim.add_frame(channel, scene);
    endfunction

    function automatic int pending(int lane);
        return model.lanes[lane].expected.size();
    endfunction

    task automatic wait_quiet_except(int first, int second);
        while (stim.stream.size() > 0 || expected_total() != pending(first) + pending(second))
            @(posedge clk);
    endtask

    // Links 1 and 0 are each named by two lanes' entries, so the lane that
    // holds the link keeps it and the other waits at its SOF word
    task automatic run_sharedlink();
        int map[CHANNELS];
        int frame_words = 512;
        int lane4_frames;
        longint hold_cycle;
        $display("sharedlink: lanes 2 and 3 steered onto link 1, which lane 1 keeps, then released in turn");
        for (int n = 0; n < LANES; n++)
            map[n] = n;

        // Send one frame on every lane with the map at reset
        for (int channel = 0; channel < LANES; channel++)
            add_strip_frame(channel, 2, 0);
        stim.interleave(1);

        // Steer lanes 2 and 3 onto link 1 once their first frames have started, then give every lane its next frame
        wait_sof(2, 1);
        wait_sof(3, 1);
        map[2] = 1;
        map[3] = 1;
        stim.push_steer(map);
        for (int channel = 0; channel < LANES; channel++)
            add_strip_frame(channel, 2, 1);
        stim.interleave(1);
        for (int channel = 0; channel < LANES; channel++)
            if (channel != 2 && channel != 3)
                add_strip_frame(channel, 2, 2);
        stim.interleave(1);
        wait_quiet_except(2, 3);
        wait_cycles(1000);
        $display("cycle %0d: lanes 2 and 3 wait with %0d and %0d words, links 1 to 3 carried %0d, %0d and %0d", cycle,
                 pending(2), pending(3), link_words[1], link_words[2], link_words[3]);
        if (pending(2) != frame_words || pending(3) != frame_words)
            fail("a lane steered onto a held link sent words");
        if (link_words[2] != frame_words || link_words[3] != frame_words)
            fail("the links left by lanes 2 and 3 carried words after their first frame");
        if (link_words[1] != 3 * frame_words || board.sof_sent[1] != 3)
            fail("link 1 did not carry exactly the three frames of lane 1");

        // Move lane 1 to link 2, so that it leaves link 1 at its next SOF word and the lower waiting lane takes it
        map[1] = 2;
        stim.push_steer(map);
        add_strip_frame(1, 1, 0);
        stim.interleave(1);
        while (stim.stream.size() > 0 || pending(1) > 0 || (pending(2) > 0 && pending(3) > 0))
            @(posedge clk);
        wait_cycles(1000);
        $display("cycle %0d: lane 1 on link %0d, lane 2 on link %0d, lane 3 waits with %0d words", cycle,
                 board.lane_link[1], board.lane_link[2], pending(3));
        if (board.owner[1] != 2 || board.owner[2] != 1)
            fail("link 1 did not pass to lane 2 and link 2 to lane 1");
        if (pending(3) != frame_words || link_words[3] != frame_words)
            fail("lane 3 sent words while lane 2 kept link 1");

        // Send lane 3 back to its own link, which is free
        map[3] = 3;
        stim.push_steer(map);
        while (pending(3) > 0)
            @(posedge clk);
        $display("cycle %0d: lane 3 sent its held frame on link %0d", cycle, board.lane_link[3]);
        if (board.lane_link[3] != 3)
            fail("lane 3 did not send its held frame on link 3");

        // Restore the map with one frame per lane
        for (int n = 0; n < LANES; n++)
            map[n] = n;
        stim.push_steer(map);
        for (int channel = 0; channel < LANES; channel++)
            add_strip_frame(channel, 1, 2);
        stim.interleave(1);
        drain("sharedlink, map restored");
        for (int n = 0; n < LANES; n++)
            if (board.owner[n] != n)
                fail($sformatf("link %0d ended with lane %0d", n, board.owner[n]));

        // Steer lane 4 onto link 0 with more frames than its queue holds
        $display("sharedlink: lane 4 steered onto link 0, which lane 0 keeps, until the stream stops");
        map[4] = 0;
        lane4_frames = board.sof_sent[4];
        stim.push_steer(map);
        for (int frame = 0; frame < 3; frame++)
            for (int channel = 0; channel < LANES; channel++)
                add_strip_frame(channel, 2, frame);
        stim.interleave(1);
        stall_watch = 0;
        hold_cycle = cycle;
        while (!(vec_stall_cycles > 200 && expected_total() == pending(4)) && cycle - hold_cycle < 40000)
            @(posedge clk);
        if (expected_total() != pending(4))
            fail("the other lanes did not finish their tiles while lane 4 waited");
        else if (stim.stream.size() == 0 || int'(stim.stream[0][60:58]) != 4)
            fail("the vector stream did not stop at a word for lane 4");
        else
            $display("cycle %0d: vector stream stopped at a word for lane 4, %0d cycles after the map", cycle,
                     cycle - hold_cycle);
        if (board.sof_sent[4] != lane4_frames)
            fail("lane 4 sent a frame after it was steered onto link 0");

        // Only a reset ends the wait, since the next STEER word is behind the held one
        reset_and_restart(6, 1, 1, 0, -1);
        stall_watch = 1;
        last_word_cycle = cycle;
        drain("sharedlink, after the reset");
        require(board.link_taken[1][2] && board.link_taken[2][1], "links 1 and 2 exchanged by the release");
        require(resets_applied == 1, "a reset after the stream stopped");
    endtask

    // A STEER word outside the points that the interface allows, timed to
    // reach the block as lane 1 hands its SOF word to link 1. The frame must
    // stay whole, either on link 1 or on link 0 once lane 0 leaves it.
    task automatic run_latesteer();
        int identity[CHANNELS];
        int exchanged[CHANNELS];
        int frames_before;
        int frames_on_old = 0;
        int frames_held = 0;
        $display("latesteer: lane 1 steered onto link 0, which lane 0 keeps, as its SOF word is handed over");
        for (int n = 0; n < LANES; n++) begin
            identity[n] = n;
            exchanged[n] = n;
            steer_next[n] = n;
        end
        exchanged[0] = 1;
        exchanged[1] = 0;
        steer_next[1] = 0;
        for (int offset = -2; offset <= 2; offset++) begin
            // Send lane 1 two frames back to back and lane 0 one
            add_strip_frame(0, 1, 0);
            add_strip_frame(1, 1, 0);
            add_strip_frame(1, 1, 1);
            stim.interleave(0);

            // Hold link 1 with the last two words of the first frame in its buffer, so the next SOF word waits
            link_hold_after[1] = link_words[1] + 254;
            while (!link_hold[1] || stim.stream.size() > 0)
                @(posedge clk);
            wait_cycles(2000);

            // Release the link and send the STEER word offset cycles apart
            $display("cycle %0d: link 1 released at cycle %0d, STEER word sent at cycle %0d", cycle, cycle + 4,
                     cycle + 4 + offset);
            board.old_link_allowed[1] = 1;
            frames_before = board.sof_sent[1];
            release_link = 1;
            release_cycle = cycle + 4;
            steer_cycle = cycle + 4 + offset;
            wait_cycles(400);
            if (board.sof_sent[1] > frames_before)
                frames_on_old++;
            else
                frames_held++;

            // Exchange links 0 and 1 with one frame each, so that link 0 comes free for lane 1
            stim.push_steer(exchanged);
            add_strip_frame(0, 1, 1);
            add_strip_frame(1, 1, 2);
            stim.interleave(0);
            while (stim.stream.size() > 0 || pending(0) > 0 || pending(1) > 0)
                @(posedge clk);

            // Restore the map with one frame each
            stim.push_steer(identity);
            add_strip_frame(0, 1, 2);
            add_strip_frame(1, 1, 0);
            stim.interleave(0);
            drain($sformatf("latesteer, offset %0d", offset));
        end
        $display("latesteer: %0d frames started on the old link, %0d waited for the new one", frames_on_old, frames_held);
        require(frames_on_old > 0 && frames_held > 0, "STEER words on both sides of the SOF hand-over");
    endtask

    // Frames on each link: with every frame frame_watch_words long, a SOF
    // word must come exactly when the link's last frame has ended
    int frame_watch_words = 0;
    int link_open_words[CHANNELS];

    always @(posedge clk) begin
        for (int link = 0; link < LANES; link++) begin
            bit sof;
            if (in_reset || !state_flushed || frame_watch_words == 0) begin
                link_open_words[link] = 0;
            end else if (out_valid[link] === 1'b1 && out_ready[link] === 1'b1) begin
                sof = out_data[66 * link + 63];
                if (sof && link_open_words[link] != 0)
                    fail($sformatf("link %0d: SOF word %0d words into a frame of %0d", link, link_open_words[link],
                                   frame_watch_words));
                if (!sof && link_open_words[link] == 0)
                    fail($sformatf("link %0d: a frame starts without a SOF word", link));
                link_open_words[link] = (link_open_words[link] + 1) % frame_watch_words;
            end
        end
    end

    function automatic void add_swap_frame(int channel, int slot);
        scene_t scene = stim.default_scene();
        scene.width = 2;
        scene.height = 1;
        scene.stride = 320;
        scene.slot = slot;
        stim.add_frame(channel, scene);
    endfunction

    // Wait a bounded time for every word, so that a stopped block fails here
    // and not at the watchdog
    task automatic drain_within(string phase_name, int limit, output bit drained);
        longint start = cycle;
        stall_watch = 0;
        while ((stim.stream.size() > 0 || expected_total() > 0) && cycle - start < limit)
            @(posedge clk);
        stall_watch = 1;
        last_word_cycle = cycle;
        drained = stim.stream.size() == 0 && expected_total() == 0;
        if (!drained) begin
            fail($sformatf("%s: stopped, %0d vector words and %0d output words left after %0d cycles", phase_name,
                           stim.stream.size(), expected_total(), limit));
            status_dump();
            return;
        end
        drain(phase_name);
    endtask

    // Compare the lanes whose frames each link carried, in order, with want
    function automatic void check_link_frames(string phase_name, string want[CHANNELS]);
        for (int link = 0; link < LANES; link++) begin
            string got = "";
            foreach (board.link_lanes[link][i])
                got = {got, (i > 0) ? " " : "", $sformatf("%0d", board.link_lanes[link][i])};
            $display("%s: link %0d carried frames of lanes [%s]", phase_name, link, got);
            if (got != want[link])
                fail($sformatf("%s: link %0d carried frames of lanes [%s], expected [%s]", phase_name, link, got,
                               want[link]));
            if (link_open_words[link] != 0)
                fail($sformatf("%s: link %0d ended %0d words into a frame", phase_name, link, link_open_words[link]));
        end
    endfunction

    // Lanes 4 and 5 exchange links between frames, and lane 4's next three
    // frames come before lane 5's next one, so lane 4 must take link 5 once
    // lane 5 has ended its frame, not wait for lane 5's next SOF word
    task automatic run_linkswap();
        int first = 4;
        int second = 5;
        int map[CHANNELS];
        string want[CHANNELS];
        bit drained;
        $display("linkswap: lanes %0d and %0d exchange links, lane %0d's next three frames ahead of lane %0d's", first,
                 second, first, second);
        latency_min = 20;
        latency_jitter = 0;
        bunch = 1;
        frame_watch_words = 512;
        for (int channel = 0; channel < LANES; channel++)
            add_swap_frame(channel, 0);
        stim.interleave(1);
        for (int n = 0; n < LANES; n++)
            wait_sof(n, 1);

        // Exchange the links, then send the next frames in the order that stopped the block
        for (int n = 0; n < LANES; n++) begin
            map[n] = n;
            want[n] = $sformatf("%0d %0d", n, n);
        end
        map[first] = second;
        map[second] = first;
        want[first] = $sformatf("%0d %0d", first, second);
        want[second] = $sformatf("%0d %0d %0d %0d", second, first, first, first);
        stim.push_steer(map);
        $display("cycle %0d: STEER word queued with every lane in its first frame", cycle);
        for (int slot = 1; slot <= 3; slot++)
            add_swap_frame(first, slot);
        stim.interleave(0);
        add_swap_frame(second, 1);
        stim.interleave(0);
        for (int channel = 0; channel < LANES; channel++)
            if (channel != first && channel != second)
                add_swap_frame(channel, 1);
        stim.interleave(1);
        drain_within("linkswap", 20000, drained);
        if (drained)
            check_link_frames("linkswap", want);
    endtask

    // Lane 0 is steered onto link 4 while lane 4 has no frame under way, and
    // lane 4 gets no further frame: after lane 4's frame, and as the first
    // word after a reset that cut a frame of lane 4
    task automatic run_idleswap();
        int idle = 4;
        int map[CHANNELS];
        int identity[CHANNELS];
        string want[CHANNELS];
        bit drained;
        $display("idleswap: lanes 0 and %0d exchange links, then two frames for lane 0 and none for lane %0d", idle,
                 idle);
        latency_min = 20;
        latency_jitter = 0;
        bunch = 1;
        frame_watch_words = 512;
        for (int n = 0; n < LANES; n++) begin
            map[n] = n;
            identity[n] = n;
            want[n] = $sformatf("%0d", n);
        end
        map[0] = idle;
        map[idle] = 0;

        // One frame on every lane, the exchange, and two frames for lane 0
        for (int channel = 0; channel < LANES; channel++)
            add_swap_frame(channel, 0);
        stim.interleave(1);
        for (int n = 0; n < LANES; n++)
            wait_sof(n, 1);
        stim.push_steer(map);
        add_swap_frame(0, 1);
        add_swap_frame(0, 2);
        stim.interleave(0);
        want[idle] = $sformatf("%0d 0 0", idle);
        drain_within("idleswap, after a frame", 20000, drained);
        check_link_frames("idleswap, after a frame", want);

        // Restore the map, and reset in the middle of a frame of lane 4
        stim.push_steer(identity);
        add_swap_frame(idle, 1);
        stim.interleave(0);
        while (board.sof_sent[idle] < 2 || pending(idle) > 256)
            @(posedge clk);
        $display("cycle %0d: reset with lane %0d in the middle of its frame", cycle, idle);
        fork
            apply_reset(6);
            begin
                wait (in_reset);
                wait (state_flushed);
                stim.push_steer(map);
                add_swap_frame(0, 3);
                add_swap_frame(0, 0);
                stim.interleave(0);
            end
        join
        for (int n = 0; n < LANES; n++)
            want[n] = "";
        want[idle] = "0 0";
        drain_within("idleswap, after the reset", 20000, drained);
        check_link_frames("idleswap, after the reset", want);
    endtask

    // The distributor takes a word while it holds another that waits for a
    // full lane, and keeps it in a second register. Lanes 0 and 1 take long
    // frames and fill their queues, and the others take one-tile frames whose
    // addresses and strides have bit 7 set. Each word of lanes 0 and 1 is
    // followed by two words of the others, so most words taken as the stream
    // stops belong to a one-tile frame.
    task automatic run_stall();
        int heavy = 2;
        $display("stall: words of one-tile frames taken as the stream stops at a full lane");
        for (int channel = 0; channel < heavy; channel++) begin
            for (int frame = 0; frame < 3; frame++) begin
                scene_t scene = stim.default_scene();
                scene.width = 4;
                scene.height = 2;
                scene.slot = frame;
                stim.add_frame(channel, scene);
            end
        end
        for (int frame = 0; frame < 76 / (LANES - heavy); frame++) begin
            for (int channel = heavy; channel < LANES; channel++) begin
                scene_t scene = stim.default_scene();
                scene.width = 1;
                scene.height = 1;
                scene.slot = frame;
                scene.stride = 384;
                scene.address_offset = 128 + 64 * pick(0, 1);
                scene.send_phase = 0;
                scene.send_thresh = 0;
                stim.add_frame(channel, scene);
            end
        end
        stim.interleave_behind(heavy);
        drain("stall");
        $display("stall: %0d words taken as the stream stopped, %0d frame addresses or strides with bit 7 among them reached a tile",
                 stopping_words, stopping_config_used);
        require(stopping_config_used > 0, "a frame address or stride with bit 7 set, taken as the stream stopped, used by a tile");
    endtask

    // A lane keeps the last word it parsed through a reset. Each lane's last
    // word before the reset is a GEOMETRY word of four strips, and after the
    // reset each lane takes a frame at the reset geometry (one tile, stride
    // 0), with candidates that reach below the frame. Every line of such a
    // frame has the same address, so only the number of reads shows the
    // lines that the lane loads.
    task automatic run_resetgeometry();
        int bottom_clamps;
        $display("resetgeometry: GEOMETRY as the last word before a reset, then frames at the reset geometry");
        for (int channel = 0; channel < LANES; channel++) begin
            scene_t scene = stim.default_scene();
            scene.width = 2;
            scene.height = 1;
            stim.add_frame(channel, scene);
            stim.add_trailing_config(channel, REG_GEOMETRY, geometry_value(4096, 4, 4));
        end
        stim.interleave(1);
        drain("before the reset");
        bottom_clamps = model.coverage.clamp_bottom;

        fork
            apply_reset(6);
            begin
                wait (in_reset);
                wait (state_flushed);
                for (int channel = 0; channel < LANES; channel++) begin
                    scene_t scene = stim.default_scene();
                    scene.width = 1;
                    scene.height = 1;
                    scene.slot = 1;
                    scene.send_geometry = 0;
                    scene.base_x = 0;
                    scene.base_y = 40;
                    scene.phase = 4 * channel;
                    scene.extreme_dy = 1;
                    stim.add_frame(channel, scene);
                end
                stim.interleave(1);
            end
        join
        drain("after the reset");

        // One read for each line and group of the tile's ranges
        foreach (frames.regions[i]) begin
            int lane = frames.regions[i].lane;
            int want = model.lanes[lane].tile_loads[frames.regions[i].frame_b];
            $display("lane %0d frame %s: %0d reads, %0d lines and groups in the tile's ranges", lane,
                     frames.regions[i].frame_b ? "B" : "A", frames.reads[i], want);
            if (frames.regions[i].stride != 0)
                fail($sformatf("lane %0d: the frame after the reset has a stride of %0d", lane, frames.regions[i].stride));
            if (frames.reads[i] != want)
                fail($sformatf("lane %0d frame %s: %0d reads for a frame of one tile whose ranges hold %0d lines and groups",
                               lane, frames.regions[i].frame_b ? "B" : "A", frames.reads[i], want));
        end
        require(frames.regions.size() == 2 * LANES, "one frame at the reset geometry on every lane");
        require(model.coverage.clamp_bottom > bottom_clamps, "positions clamped at the bottom of a frame at the reset geometry");
    endtask

    // Each tile's base moves up by one line in frame B (phase 0), and both
    // candidates sit at the upper bound, so a tile's only new line in a
    // resident group is the first line that its first pair reads. The memory
    // answers in bunches after longer than a tile takes, so the lanes wait for
    // loads, and a group's last beat can land long after the one before it.
    task automatic run_lateline();
        $display("lateline: one new line at the top of each tile, read data slower than a tile");
        latency_min = 1500;
        latency_jitter = 0;
        bunch = 512;
        for (int channel = 0; channel < LANES; channel++) begin
            scene_t scene = stim.default_scene();
            scene.width = 4;
            scene.height = 1;
            scene.phase = 0;
            scene.base_x = 0;
            scene.base_y = 40;
            scene.zoom_x = 0;
            scene.zoom_y = 0;
            scene.tilt_x = 0;
            scene.tilt_y = -4;
            scene.jitter = 0;
            scene.wild_percent = 0;
            scene.corner = 1;
            stim.add_frame(channel, scene);
        end
        stim.interleave(1);
        drain("lateline");
        for (int link = 0; link < LANES; link++)
            $display("link %0d: longest gap %0d cycles", link, link_max_gap[link]);
        for (int link = 0; link < LANES; link++)
            require(link_max_gap[link] > 100, $sformatf("lane %0d waiting for loads inside a frame", link));
    endtask

    // Each lane takes two frames one tile wide and four strips high. The base
    // vector holds frame B (phase 0) or frame A (phase 63) at lines 1 to 31 in
    // the even strips and 2 to 32 in the odd ones. Both ranges fit the window
    // together, so line 32 is loaded once and every later tile reads resident
    // lines. The other frame moves down a strip at a time, so no line of
    // either frame may be read twice.
    task automatic run_rangeback();
        $display("rangeback: line ranges that move down by one line and back, within the window");
        reread_watch = 1;
        for (int channel = 0; channel < LANES; channel++) begin
            scene_t scene = stim.default_scene();
            scene.width = 1;
            scene.height = 4;
            scene.phase = 0;
            scene.base_x = 0;
            scene.base_y = 32;
            scene.zoom_x = 0;
            scene.zoom_y = -64;
            scene.tilt_x = 0;
            scene.tilt_y = 0;
            scene.jitter = 0;
            scene.wild_percent = 0;
            scene.alternate_y = 4;
            stim.add_frame(channel, scene);
            scene.slot = 1;
            scene.phase = 63;
            scene.base_y = -34;
            scene.zoom_y = 65;
            scene.alternate_y = -4;
            stim.add_frame(channel, scene);
        end
        stim.interleave(1);
        drain("rangeback");

        // Reads of each frame against the lines of its groups
        foreach (frames.regions[i]) begin
            int lane = frames.regions[i].lane;
            int want = model.lanes[lane].union_loads(frames.regions[i].base, frames.regions[i].pair_columns);
            $display("lane %0d frame %s at %h: %0d reads, %0d lines in its groups", lane,
                     frames.regions[i].frame_b ? "B" : "A", frames.regions[i].base, frames.reads[i], want);
            if (frames.reads[i] != want)
                fail($sformatf("lane %0d frame %s at %h: %0d reads for %0d lines in its groups", lane,
                               frames.regions[i].frame_b ? "B" : "A", frames.regions[i].base, frames.reads[i], want));
        end
        require(frames.regions.size() == 4 * LANES, "two frames on every lane");
        require(model.coverage.line_returns >= 4 * LANES, "line ranges moved back into resident lines on every lane");
    endtask

    // ------------------------------------------------------------------
    // Main

    initial begin
        if (!$value$plusargs("test=%s", test_name))
            test_name = "workload";
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        random = new(longint'(seed));
        cycle = 0;
        errors = 0;
        finished = 0;
        finish_requested = 0;
        cycle_limit = 200000;
        latency_min = 100;
        latency_jitter = 8;
        bunch = 16;
        arready_percent = 100;
        vec_gap_percent = 0;
        fast_first_read = 0;
        stall_watch = 1;
        reread_watch = 0;
        release_cycle = -1;
        release_link = 0;
        steer_cycle = -1;
        for (int n = 0; n < LANES; n++) begin
            ready_percent[n] = 100;
            link_hold[n] = 0;
            link_hold_after[n] = -1;
            steer_next[n] = n;
            link_words[n] = 0;
            link_warm_cycle[n] = 0;
            link_last_cycle[n] = 0;
            link_max_gap[n] = 0;
        end
        last_word_cycle = 0;
        reads_accepted = 0;
        beats_returned = 0;
        max_outstanding = 0;
        max_beat_run = 0;
        same_parity_reads = 0;
        rready_low_cycles = 0;
        beat_slack_worst = -1000;
        for (int n = 0; n < LANES; n++)
            lane_bound_beats[n] = 0;
        first_read_cycle = -1;
        first_beat_cycle = -1;
        first_vector_cycle = -1;
        in_reset = 0;
        flush_pending = 0;
        checks_armed = 0;
        edges_since_fall = 0;
        edges_since_rise = 1000;
        block_held = 0;
        state_flushed = 0;
        reset_vector_words = 0;
        reset_output_words = 0;
        vec_ready_rise_cycle = -1;
        arvalid_at_fall = 0;
        resets_applied = 0;
        reset_cycles = 0;
        vec_stall_cycles = 0;
        vector_words_sent = 0;
        pt_samples = 0;
        memory_reset();

        if (test_name == "occlusion") begin
            occlusion_memory flat_keys;
            flat_keys = new(longint'(seed));
            memory = flat_keys;
        end else begin
            memory = new(longint'(seed));
        end
        model = new(memory);
        board = new(model);
        stim = new(random);
        frames = new();

        // Ports at rest, reset from time zero
        rst_n = 1'b0;
        scan_en = 1'b0;
        scan_in = '0;
        axi_arready = 1'b1;
        axi_rvalid = 1'b0;
        axi_rdata = '0;
        axi_rresp = 2'b00;
        vec_valid = 1'b0;
        vec_data = '0;
        out_ready = '1;
        pt_in = '0;
        $display("run %s, seed %0d, clock period %0.5f ns", test_name, seed, period_ns);
        repeat (8) @(negedge clk);
        rst_n = 1'b1;
        edges_since_rise = 0;
        reset_cycles = 8;
        wait_cycles(8);

        case (test_name)
            "workload":     run_workload();
            "edgephase":    run_edgephase();
            "backpressure": run_backpressure();
            "reset":        run_reset();
            "shortreset":   run_shortreset();
            "config":       run_config();
            "errors":       run_errors();
            "edges":        run_edges();
            "jump":         run_jump();
            "occlusion":    run_occlusion();
            "lanebunch":    run_lanebunch();
            "stream":       run_stream();
            "bounds":       run_bounds();
            "sharedlink":   run_sharedlink();
            "latesteer":    run_latesteer();
            "linkswap":     run_linkswap();
            "idleswap":     run_idleswap();
            "stall":        run_stall();
            "resetgeometry": run_resetgeometry();
            "lateline":     run_lateline();
            "rangeback":    run_rangeback();
            default:        fail($sformatf("unknown run %s", test_name));
        endcase
        report_coverage();
        finish_run();
    end

endmodule

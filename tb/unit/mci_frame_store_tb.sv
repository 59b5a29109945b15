// Frame store unit bench

`timescale 1ns / 1ps

module mci_frame_store_tb;

    localparam int SIDE_W = 16;
    localparam int BEATS  = 600;
    localparam int READS  = 3000;

    logic clk = 1'b0;
    logic rst_n = 1'b0;

    always #0.42 clk = !clk;

    logic              load_valid;
    logic [511:0]      load_data;
    logic              load_err;
    logic [4:0]        load_row;
    logic [1:0]        load_group;
    logic [1:0]        entry_busy;
    logic [1:0]        beat_done;
    logic              write_slot;
    logic              in_valid;
    logic [4:0]        col;
    logic              col_edge;
    logic [4:0]        line;
    logic              line_edge;
    logic [SIDE_W-1:0] side_in;
    logic              out_valid;
    logic [63:0]       w00;
    logic [63:0]       w01;
    logic [63:0]       w10;
    logic [63:0]       w11;
    logic [SIDE_W-1:0] side_out;

    mci_frame_store #(.SIDE_W(SIDE_W)) dut (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (1'b0),
        .load_valid (load_valid),
        .load_data  (load_data),
        .load_err   (load_err),
        .load_row   (load_row),
        .load_group (load_group),
        .entry_busy (entry_busy),
        .beat_done  (beat_done),
        .write_slot (write_slot),
        .in_valid   (in_valid),
        .col        (col),
        .col_edge   (col_edge),
        .line       (line),
        .line_edge  (line_edge),
        .side_in    (side_in),
        .out_valid  (out_valid),
        .w00        (w00),
        .w01        (w01),
        .w10        (w10),
        .w11        (w11),
        .side_out   (side_out)
    );

    // Reference window, indexed by slot and row
    logic [63:0] window [32][32];
    logic        known  [32][32];

    typedef struct {
        logic [511:0] data;
        logic         err;
        logic [4:0]   row;
        logic [1:0]   group;
    } beat_t;

    beat_t pending [2][$];

    typedef struct {
        logic [63:0]       word [4];
        logic              check;
        logic [SIDE_W-1:0] side;
    } expect_t;

    expect_t expected [$];

    int errors = 0;
    int beats_sent = 0;
    int beats_done_count = 0;
    int reads_sent = 0;
    int reads_checked = 0;
    int cycle = 0;
    logic [1:0] slot = 2'd0;

    // Write slots are 2 and 3 of the bank schedule
    assign write_slot = (slot == 2'd1) || (slot == 2'd2);

    function automatic logic row_pending(input logic [4:0] row);
        for (int parity = 0; parity < 2; parity++) begin
            foreach (pending[parity][index]) begin
                if (pending[parity][index].row == row) begin
                    return 1'b1;
                end
            end
        end
        return 1'b0;
    endfunction

    function automatic logic [511:0] random_beat();
        logic [511:0] value;
        for (int word = 0; word < 16; word++) begin
            value[32*word +: 32] = $urandom;
        end
        return value;
    endfunction

    // Commit a beat's words to the reference
    task automatic commit(input int parity);
        beat_t beat;
        beat = pending[parity].pop_front();
        for (int word = 0; word < 8; word++) begin
            logic [4:0] slot_index;
            slot_index = {beat.group, 3'(word)};
            window[slot_index][beat.row] = {1'b0, beat.err, beat.data[64*word +: 62]};
            known[slot_index][beat.row]  = 1'b1;
        end
        beats_done_count++;
    endtask

    initial begin
        load_valid = 1'b0;
        load_data  = '0;
        load_err   = 1'b0;
        load_row   = '0;
        load_group = '0;
        in_valid   = 1'b0;
        col        = '0;
        col_edge   = 1'b0;
        line       = '0;
        line_edge  = 1'b0;
        side_in    = '0;
        foreach (known[slot_index, row]) begin
            known[slot_index][row] = 1'b0;
        end
        $display("frame store bench: reset");
        repeat (4) @(posedge clk);
        rst_n <= 1'b1;
        $display("frame store bench: %0d beats and %0d reads", BEATS, READS);
    end

    // Drive beats, reads and checks on the falling edge
    always @(negedge clk) begin
        if (rst_n) begin
            cycle++;

            // Check the neighbourhood three cycles after its read
            if (out_valid) begin
                expect_t item;
                if (expected.size() == 0) begin
                    $display("FAIL: output without a read");
                    errors++;
                end else begin
                    item = expected.pop_front();
                    if (item.check && ({w00, w01, w10, w11} !== {item.word[0], item.word[1], item.word[2], item.word[3]})) begin
                        $display("FAIL: read %0d words differ", reads_checked);
                        errors++;
                    end
                    if (side_out !== item.side) begin
                        $display("FAIL: read %0d side band differs", reads_checked);
                        errors++;
                    end
                    reads_checked++;
                end
            end

            // Count finished beats
            for (int parity = 0; parity < 2; parity++) begin
                if (beat_done[parity]) begin
                    if (pending[parity].size() == 0) begin
                        $display("FAIL: beat done with none pending");
                        errors++;
                    end else begin
                        commit(parity);
                    end
                end
            end

            // Offer a beat when its parity has room
            load_valid = 1'b0;
            if (beats_sent < BEATS && ($urandom % 3) != 0) begin
                logic [4:0] row;
                row = 5'($urandom);
                if (!entry_busy[row[0]] && pending[row[0]].size() == 0) begin
                    beat_t beat;
                    beat.data  = random_beat();
                    beat.err   = (($urandom % 8) == 0);
                    beat.row   = row;
                    beat.group = 2'($urandom);
                    pending[row[0]].push_back(beat);
                    load_valid = 1'b1;
                    load_data  = beat.data;
                    load_err   = beat.err;
                    load_row   = beat.row;
                    load_group = beat.group;
                    beats_sent++;
                end
            end

            // Read in the read slots, away from rows still being written
            in_valid = 1'b0;
            if (!write_slot && reads_sent < READS) begin
                logic [4:0] c;
                logic [4:0] r;
                logic       ce;
                logic       re;
                expect_t    item;
                logic [4:0] c1;
                logic [4:0] r1;
                c  = 5'($urandom);
                r  = 5'($urandom);
                ce = (($urandom % 6) == 0);
                re = (($urandom % 6) == 0);
                c1 = ce ? c : c + 5'd1;
                r1 = re ? r : r + 5'd1;
                if (!row_pending(r) && !row_pending(r + 5'd1) && (load_valid == 1'b0 || (load_row != r && load_row != r + 5'd1))) begin
                    item.word[0] = window[c][r];
                    item.word[1] = window[c1][r];
                    item.word[2] = window[c][r1];
                    item.word[3] = window[c1][r1];
                    item.check   = known[c][r] && known[c1][r] && known[c][r1] && known[c1][r1];
                    item.side    = 16'($urandom);
                    expected.push_back(item);
                    in_valid  = 1'b1;
                    col       = c;
                    col_edge  = ce;
                    line      = r;
                    line_edge = re;
                    side_in   = item.side;
                    reads_sent++;
                end
            end

            // A read must never meet a write slot
            if (in_valid && write_slot) begin
                $display("FAIL: read in a write slot");
                errors++;
            end
        end
    end

    always @(posedge clk) begin
        slot <= slot + 2'd1;
    end

    // Finish and watchdog
    initial begin
        wait (rst_n);
        wait (beats_done_count == BEATS && reads_checked == READS);
        repeat (4) @(posedge clk);
        $display("frame store bench: %0d beats written, %0d reads checked in %0d cycles", beats_done_count, reads_checked, cycle);
        if (errors == 0) begin
            $display("PASS");
        end else begin
            $display("FAIL: %0d errors", errors);
        end
        $finish;
    end

    initial begin
        #100000;
        $display("FAIL: watchdog, %0d beats done, %0d reads checked", beats_done_count, reads_checked);
        $finish;
    end

endmodule

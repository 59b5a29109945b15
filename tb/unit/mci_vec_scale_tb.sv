// Vector scaling unit bench

module mci_vec_scale_tb;

    localparam int    LATENCY = 4;
    localparam int    TAG_W   = 8;
    localparam int    VECTORS = 40000;
    localparam real   PERIOD  = 0.84175;

    logic               clk;
    logic               rst_n;
    logic               in_valid;
    logic signed [12:0] base_x;
    logic signed [11:0] base_y;
    logic signed [6:0]  prim_dx;
    logic signed [5:0]  prim_dy;
    logic signed [6:0]  back_dx;
    logic signed [5:0]  back_dy;
    logic               cand;
    logic [5:0]         phase;
    logic [11:0]        pos_x;
    logic [11:0]        pos_y;
    logic [7:0]         last_tile_x;
    logic [7:0]         last_tile_y;
    logic [TAG_W-1:0]   tag_in;

    logic               out_valid;
    logic [TAG_W-1:0]   tag_out;
    logic [7:0]         disagreement;
    logic [4:0]         a_col;
    logic               a_col_edge;
    logic [4:0]         a_line;
    logic               a_line_edge;
    logic [4:0]         a_x0;
    logic [5:0]         a_x1;
    logic [3:0]         a_fy;
    logic [4:0]         b_col;
    logic               b_col_edge;
    logic [4:0]         b_line;
    logic               b_line_edge;
    logic [4:0]         b_x0;
    logic [5:0]         b_x1;
    logic [3:0]         b_fy;

    mci_vec_scale #(
        .TAG_W   (TAG_W),
        .LATENCY (LATENCY)
    ) dut (.*);

    initial begin
        clk = 1'b0;
        forever #(PERIOD / 2.0) clk = !clk;
    end

    // Reference model, written straight from the specification

    typedef struct {
        int tag;
        int disagreement;
        int col[2];
        int col_edge[2];
        int line[2];
        int line_edge[2];
        int x0[2];
        int x1[2];
        int fy[2];
    } expected_t;

    function automatic int clamp(input int value, input int low, input int high);
        if (value < low) return low;
        if (value > high) return high;
        return value;
    endfunction

    function automatic int magnitude(input int value);
        return (value < 0) ? -value : value;
    endfunction

    int left_hits;
    int right_hits;
    int top_hits;
    int bottom_hits;
    int odd_split_hits;
    int inside_hits;

    function automatic expected_t reference(
        input int bx, input int by, input int pdx, input int pdy, input int bdx, input int bdy,
        input int candidate, input int ph, input int column_x, input int line_y,
        input int last_column, input int last_row, input int tag);
        expected_t result;
        int dx;
        int dy;
        int vx;
        int vy;
        int ox;
        int oy;
        int p0;
        int p1;
        int q;
        int width_pairs;
        int height;
        pdx = clamp(pdx, -60, 60);
        bdx = clamp(bdx, -60, 60);
        pdy = clamp(pdy, -28, 28);
        bdy = clamp(bdy, -28, 28);
        dx = (candidate != 0) ? bdx : pdx;
        dy = (candidate != 0) ? bdy : pdy;
        vx = bx + dx;
        vy = by + dy;
        width_pairs = last_column + 1;
        height = last_row + 1;
        result.tag = tag;
        result.disagreement = magnitude(pdx - bdx) + magnitude(pdy - bdy);
        for (int frame = 0; frame < 2; frame++) begin
            if (frame == 0) begin
                ox = (-(vx * ph) + 8) >>> 4;
                oy = (-(vy * ph) + 8) >>> 4;
            end else begin
                ox = (vx * (64 - ph) + 8) >>> 4;
                oy = (vy * (64 - ph) + 8) >>> 4;
            end
            p0 = clamp(32 * column_x + ox, 0, 16 * (2 * width_pairs - 1));
            p1 = clamp(32 * column_x + 16 + ox, 0, 16 * (2 * width_pairs - 1));
            q  = clamp(16 * line_y + oy, 0, 16 * (height - 1));
            result.col[frame]       = p0 >> 5;
            result.x0[frame]        = p0 - 32 * result.col[frame];
            result.x1[frame]        = p1 - 32 * result.col[frame];
            result.line[frame]      = q >> 4;
            result.fy[frame]        = q & 15;
            result.col_edge[frame]  = int'(result.col[frame] == width_pairs - 1);
            result.line_edge[frame] = int'(result.line[frame] == height - 1);
            if (32 * column_x + ox < 0) left_hits++;
            else if (32 * column_x + ox > 16 * (2 * width_pairs - 1)) right_hits++;
            else if (32 * column_x + 16 + ox > 16 * (2 * width_pairs - 1)) odd_split_hits++;
            else inside_hits++;
            if (16 * line_y + oy < 0) top_hits++;
            if (16 * line_y + oy > 16 * (height - 1)) bottom_hits++;
        end
        return result;
    endfunction

    // Stimulus with weight on the corners

    function automatic int pick_signed(input int bits);
        int choice;
        int low;
        int high;
        low  = -(1 << (bits - 1));
        high = (1 << (bits - 1)) - 1;
        choice = $urandom_range(9);
        if (choice == 0) return low;
        if (choice == 1) return high;
        if (choice < 5) return $urandom_range(40) - 20;
        return low + int'($urandom_range(high - low));
    endfunction

    function automatic int pick_phase();
        int choice;
        choice = $urandom_range(9);
        if (choice == 0) return 0;
        if (choice == 1) return 63;
        if (choice == 2) return 32;
        return $urandom_range(63);
    endfunction

    // Frames are whole tiles wide and whole strips high
    function automatic int pick_last();
        int choice;
        choice = $urandom_range(9);
        if (choice == 0) return 15;
        if (choice == 1) return 4095;
        return 16 * int'($urandom_range(255)) + 15;
    endfunction

    function automatic int pick_position(input int last);
        int choice;
        choice = $urandom_range(9);
        if (choice < 2) return 0;
        if (choice < 4) return last;
        if (choice == 4 && last > 2) return last - int'($urandom_range(2));
        if (choice == 5 && last > 2) return $urandom_range(2);
        return $urandom_range(last);
    endfunction

    expected_t          pending[$];
    logic [LATENCY-1:0] sampled_valid;
    int        checked;
    int        errors;

    task automatic drive_random(input bit valid);
        int bx;
        int by;
        int pdx;
        int pdy;
        int bdx;
        int bdy;
        int candidate;
        int ph;
        int last_column;
        int last_row;
        int column_x;
        int line_y;
        int tag;
        bx          = pick_signed(13);
        by          = pick_signed(12);
        // The lane control clamps the offsets before they reach the unit
        pdx         = clamp(pick_signed(7), -60, 60);
        pdy         = clamp(pick_signed(6), -28, 28);
        bdx         = clamp(pick_signed(7), -60, 60);
        bdy         = clamp(pick_signed(6), -28, 28);
        candidate   = $urandom_range(1);
        ph          = pick_phase();
        last_column = pick_last();
        last_row    = pick_last();
        column_x    = pick_position(last_column);
        line_y      = pick_position(last_row);
        tag         = $urandom_range(255);
        in_valid  <= valid;
        base_x    <= 13'(bx);
        base_y    <= 12'(by);
        prim_dx   <= 7'(pdx);
        prim_dy   <= 6'(pdy);
        back_dx   <= 7'(bdx);
        back_dy   <= 6'(bdy);
        cand      <= candidate[0];
        phase     <= 6'(ph);
        pos_x     <= 12'(column_x);
        pos_y     <= 12'(line_y);
        last_tile_x <= 8'(last_column >> 4);
        last_tile_y <= 8'(last_row >> 4);
        tag_in    <= 8'(tag);
        if (valid) begin
            pending.push_back(reference(bx, by, pdx, pdy, bdx, bdy, candidate, ph,
                                        column_x, line_y, last_column, last_row, tag));
        end
    endtask

    task automatic report_mismatch(input string field, input int got, input int want);
        errors++;
        if (errors <= 10) begin
            $display("mci_vec_scale_tb: result %0d: %s is %0d, expected %0d", checked, field, got, want);
        end
    endtask

    task automatic check_outputs();
        expected_t want;
        if (sampled_valid[LATENCY-1]) begin
            want = pending.pop_front();
            if (!out_valid) report_mismatch("out_valid", 0, 1);
            if (int'(tag_out) != want.tag) report_mismatch("tag_out", int'(tag_out), want.tag);
            if (int'(disagreement) != want.disagreement) report_mismatch("disagreement", int'(disagreement), want.disagreement);
            if (int'(a_col) != want.col[0] % 32) report_mismatch("a_col", int'(a_col), want.col[0] % 32);
            if (int'(a_col_edge) != want.col_edge[0]) report_mismatch("a_col_edge", int'(a_col_edge), want.col_edge[0]);
            if (int'(a_line) != want.line[0] % 32) report_mismatch("a_line", int'(a_line), want.line[0] % 32);
            if (int'(a_line_edge) != want.line_edge[0]) report_mismatch("a_line_edge", int'(a_line_edge), want.line_edge[0]);
            if (int'(a_x0) != want.x0[0]) report_mismatch("a_x0", int'(a_x0), want.x0[0]);
            if (int'(a_x1) != want.x1[0]) report_mismatch("a_x1", int'(a_x1), want.x1[0]);
            if (int'(a_fy) != want.fy[0]) report_mismatch("a_fy", int'(a_fy), want.fy[0]);
            if (int'(b_col) != want.col[1] % 32) report_mismatch("b_col", int'(b_col), want.col[1] % 32);
            if (int'(b_col_edge) != want.col_edge[1]) report_mismatch("b_col_edge", int'(b_col_edge), want.col_edge[1]);
            if (int'(b_line) != want.line[1] % 32) report_mismatch("b_line", int'(b_line), want.line[1] % 32);
            if (int'(b_line_edge) != want.line_edge[1]) report_mismatch("b_line_edge", int'(b_line_edge), want.line_edge[1]);
            if (int'(b_x0) != want.x0[1]) report_mismatch("b_x0", int'(b_x0), want.x0[1]);
            if (int'(b_x1) != want.x1[1]) report_mismatch("b_x1", int'(b_x1), want.x1[1]);
            if (int'(b_fy) != want.fy[1]) report_mismatch("b_fy", int'(b_fy), want.fy[1]);
            checked++;
        end else if (out_valid !== 1'b0) begin
            report_mismatch("out_valid with nothing due", int'(out_valid), 0);
        end
    endtask

    // Directed extremes: largest vectors at phases 0 and 63 at every frame corner

    task automatic drive_extremes();
        int corner_x[3] = '{0, 2047, 4095};
        int corner_y[3] = '{0, 1000, 4095};
        int vector_x[2] = '{-4096, 4095};
        int vector_y[2] = '{-2048, 2047};
        int offset_x[2] = '{-60, 60};
        int offset_y[2] = '{-28, 28};
        int phases[3]   = '{0, 1, 63};
        expected_t want;
        foreach (vector_x[ix]) foreach (vector_y[iy]) foreach (offset_x[ox]) foreach (offset_y[oy])
        foreach (phases[ip]) foreach (corner_x[cx]) foreach (corner_y[cy]) begin
            in_valid  <= 1'b1;
            base_x    <= 13'(vector_x[ix]);
            base_y    <= 12'(vector_y[iy]);
            prim_dx   <= 7'(offset_x[ox]);
            prim_dy   <= 6'(offset_y[oy]);
            back_dx   <= 7'(offset_x[1 - ox]);
            back_dy   <= 6'(offset_y[1 - oy]);
            cand      <= cx[0];
            phase     <= 6'(phases[ip]);
            pos_x     <= 12'(corner_x[cx]);
            pos_y     <= 12'(corner_y[cy]);
            last_tile_x <= 8'd255;
            last_tile_y <= 8'd255;
            tag_in    <= 8'(pending.size());
            want = reference(vector_x[ix], vector_y[iy], offset_x[ox], offset_y[oy],
                             offset_x[1 - ox], offset_y[1 - oy], cx % 2, phases[ip],
                             corner_x[cx], corner_y[cy], 4095, 4095, pending.size() % 256);
            pending.push_back(want);
            @(negedge clk);
        end
    endtask

    // Record what the design samples, to know when each result is due
    always @(posedge clk) begin
        if (!rst_n) begin
            sampled_valid <= '0;
        end else begin
            sampled_valid <= {sampled_valid[LATENCY-2:0], in_valid};
        end
    end

    initial begin
        #(PERIOD * 200000);
        $display("mci_vec_scale_tb: watchdog expired");
        $display("FAIL");
        $finish;
    end

    always @(negedge clk) begin
        if (rst_n) begin
            check_outputs();
        end
    end

    initial begin
        checked  = 0;
        errors   = 0;
        rst_n    = 1'b0;
        in_valid = 1'b0;
        repeat (4) @(negedge clk);
        rst_n <= 1'b1;

        $display("mci_vec_scale_tb: directed extremes");
        drive_extremes();

        $display("mci_vec_scale_tb: random vectors");
        for (int count = 0; count < VECTORS; count++) begin
            drive_random($urandom_range(3) != 0);
            @(negedge clk);
            if (count % 10000 == 9999) begin
                $display("mci_vec_scale_tb: %0d random vectors driven, %0d results checked", count + 1, checked);
            end
        end
        in_valid <= 1'b0;
        repeat (LATENCY + 2) @(negedge clk);

        $display("mci_vec_scale_tb: clamps hit: left %0d, right %0d, odd pixel only %0d, top %0d, bottom %0d, inside %0d",
                 left_hits, right_hits, odd_split_hits, top_hits, bottom_hits, inside_hits);
        if (left_hits == 0 || right_hits == 0 || odd_split_hits == 0 || top_hits == 0 || bottom_hits == 0) begin
            $display("mci_vec_scale_tb: a clamp case was never reached");
            errors++;
        end
        if (pending.size() != 0) begin
            $display("mci_vec_scale_tb: %0d results never came out", pending.size());
            errors++;
        end
        $display("mci_vec_scale_tb: %0d results checked, %0d errors", checked, errors);
        if (errors == 0) begin
            $display("PASS");
        end else begin
            $display("FAIL");
        end
        $finish;
    end

endmodule

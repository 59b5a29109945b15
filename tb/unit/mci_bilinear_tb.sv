// Bilinear interpolation unit bench

module mci_bilinear_tb;

    localparam int  LATENCY = 4;
    localparam int  SIDE_W  = 9;
    localparam int  VECTORS = 40000;
    localparam real PERIOD  = 0.84175;

    logic        clk;
    logic        rst_n;
    logic        scan_en;
    logic        in_valid;
    logic [63:0] w00;
    logic [63:0] w01;
    logic [63:0] w10;
    logic [63:0] w11;
    logic [4:0]  x0;
    logic [5:0]  x1;
    logic [3:0]  fy;
    logic [SIDE_W-1:0] side_in;
    logic        out_valid;
    logic [62:0] out_interp;
    logic [SIDE_W-1:0] side_out;

    mci_bilinear #(
        .LATENCY (LATENCY),
        .SIDE_W  (SIDE_W)
    ) dut (.*);

    initial begin
        clk = 1'b0;
        forever #(PERIOD / 2.0) clk = !clk;
    end

    // Reference model, written straight from the specification

    function automatic int field(input logic [63:0] word, input int low);
        return int'(word[low +: 10]);
    endfunction

    function automatic logic [62:0] reference(
        input logic [63:0] word00, input logic [63:0] word01,
        input logic [63:0] word10, input logic [63:0] word11,
        input int even_x, input int odd_x, input int fraction_y);
        int          upper [4];
        int          lower [4];
        int          upper_key [4];
        int          lower_key [4];
        bit          upper_edge [4];
        bit          lower_edge [4];
        int          position;
        int          k;
        int          f;
        int          fc;
        logic [62:0] result;
        upper[0] = field(word00, 0);
        upper[1] = field(word00, 10);
        upper[2] = field(word01, 0);
        upper[3] = field(word01, 10);
        lower[0] = field(word10, 0);
        lower[1] = field(word10, 10);
        lower[2] = field(word11, 0);
        lower[3] = field(word11, 10);
        upper_key[0] = field(word00, 40);
        upper_key[1] = field(word00, 50);
        upper_key[2] = field(word01, 40);
        upper_key[3] = field(word01, 50);
        lower_key[0] = field(word10, 40);
        lower_key[1] = field(word10, 50);
        lower_key[2] = field(word11, 40);
        lower_key[3] = field(word11, 50);
        upper_edge[0] = word00[60];
        upper_edge[1] = word00[61];
        upper_edge[2] = word01[60];
        upper_edge[3] = word01[61];
        lower_edge[0] = word10[60];
        lower_edge[1] = word10[61];
        lower_edge[2] = word11[60];
        lower_edge[3] = word11[61];
        for (int pixel = 0; pixel < 2; pixel++) begin
            int w_left_up;
            int w_right_up;
            int w_left_down;
            int w_right_down;
            position = (pixel == 0) ? even_x : odd_x;
            k = position >> 4;
            f = position & 15;
            w_left_up    = (16 - f) * (16 - fraction_y);
            w_right_up   = f * (16 - fraction_y);
            w_left_down  = (16 - f) * fraction_y;
            w_right_down = f * fraction_y;
            result[10*pixel +: 10] = 10'((w_left_up * upper[k] + w_right_up * upper[k+1]
                                        + w_left_down * lower[k] + w_right_down * lower[k+1] + 128) >> 8);
            result[40 + 10*pixel +: 10] = 10'((w_left_up * upper_key[k] + w_right_up * upper_key[k+1]
                                             + w_left_down * lower_key[k] + w_right_down * lower_key[k+1] + 128) >> 8);
            result[60 + pixel] = upper_edge[k]
                               | (f > 0 && upper_edge[k+1])
                               | (fraction_y > 0 && lower_edge[k])
                               | (f > 0 && fraction_y > 0 && lower_edge[k+1]);
        end
        fc = even_x;
        for (int chroma = 0; chroma < 2; chroma++) begin
            int low;
            low = 20 + 10 * chroma;
            result[low +: 10] = 10'(((32 - fc) * (16 - fraction_y) * field(word00, low)
                                   + fc * (16 - fraction_y) * field(word01, low)
                                   + (32 - fc) * fraction_y * field(word10, low)
                                   + fc * fraction_y * field(word11, low) + 256) >> 9);
        end
        result[62] = word00[62] | word01[62] | word10[62] | word11[62];
        return result;
    endfunction

    // Stimulus with weight on extreme samples and fractions

    function automatic logic [63:0] pick_word();
        logic [63:0] word;
        int          choice;
        word = {$urandom, $urandom};
        choice = $urandom_range(9);
        if (choice == 0) word[59:0] = '1;
        if (choice == 1) word[59:0] = '0;
        if (choice == 2) begin
            for (int sample = 0; sample < 6; sample++) begin
                word[10*sample +: 10] = ($urandom_range(1) != 0) ? 10'd1023 : 10'd0;
            end
        end
        word[62] = ($urandom_range(15) == 0);
        return word;
    endfunction

    function automatic int pick_fraction_position(input int limit);
        int choice;
        choice = $urandom_range(7);
        if (choice == 0) return 16 * int'($urandom_range((limit + 1) / 16 - 1));
        if (choice == 1) return 16 * int'($urandom_range((limit + 1) / 16 - 1)) + 15;
        if (choice == 2) return limit;
        return $urandom_range(limit);
    endfunction

    logic [62:0]        pending[$];
    logic [SIDE_W-1:0]  pending_side[$];
    logic [LATENCY-1:0] sampled_valid;
    bit                 started;
    int                 checked;
    int                 errors;

    task automatic drive(input bit valid, input logic [63:0] word00, input logic [63:0] word01,
                         input logic [63:0] word10, input logic [63:0] word11,
                         input int even_x, input int odd_x, input int fraction_y);
        in_valid <= valid;
        w00      <= word00;
        w01      <= word01;
        w10      <= word10;
        w11      <= word11;
        x0       <= 5'(even_x);
        x1       <= 6'(odd_x);
        fy       <= 4'(fraction_y);
        side_in  <= SIDE_W'($urandom);
        if (valid) begin
            pending.push_back(reference(word00, word01, word10, word11, even_x, odd_x, fraction_y));
        end
    endtask

    always @(posedge clk) begin
        if (!started || !rst_n) begin
            sampled_valid <= '0;
        end else begin
            sampled_valid <= {sampled_valid[LATENCY-2:0], in_valid};
        end
        if (in_valid && rst_n && started) begin
            pending_side.push_back(side_in);
        end
    end

    always @(negedge clk) begin
        logic [62:0]       want;
        logic [SIDE_W-1:0] want_side;
        if (started) begin
            if (sampled_valid[LATENCY-1]) begin
                want      = pending.pop_front();
                want_side = pending_side.pop_front();
                if (out_valid !== 1'b1 || out_interp !== want || side_out !== want_side) begin
                    errors++;
                    if (errors <= 10) begin
                        $display("mci_bilinear_tb: result %0d: valid %b interp %h side %h, expected %h side %h",
                                 checked, out_valid, out_interp, side_out, want, want_side);
                    end
                end
                checked++;
            end else if (out_valid !== 1'b0) begin
                errors++;
                $display("mci_bilinear_tb: out_valid high with nothing due");
            end
        end
    end

    initial begin
        #(PERIOD * 200000);
        $display("mci_bilinear_tb: watchdog expired");
        $display("FAIL");
        $finish;
    end

    initial begin
        started  = 1'b0;
        checked  = 0;
        errors   = 0;
        scan_en  = 1'b0;
        in_valid = 1'b0;
        rst_n    = 1'b0;
        side_in  = '0;
        repeat (2) @(negedge clk);
        rst_n   = 1'b1;
        started = 1'b1;

        $display("mci_bilinear_tb: directed fractions 0 and 15 at full scale");
        for (int even_x = 0; even_x < 32; even_x += 15) begin
            for (int odd_x = even_x; odd_x < 48; odd_x += 15) begin
                for (int fraction_y = 0; fraction_y < 16; fraction_y += 15) begin
                    drive(1'b1, '1 >> 2, '0, {4'd0, 60'hfffffffffffffff}, 64'h3000_0000_0000_0000,
                          even_x, odd_x, fraction_y);
                    @(negedge clk);
                    drive(1'b1, 64'h1000_0000_0000_0000, 64'h2000_0000_0000_0000,
                          64'h1000_0000_0000_0000, 64'h2000_0000_0000_0000, even_x, odd_x, fraction_y);
                    @(negedge clk);
                end
            end
        end

        $display("mci_bilinear_tb: random neighbourhoods");
        for (int count = 0; count < VECTORS; count++) begin
            int even_x;
            int odd_x;
            even_x = pick_fraction_position(31);
            odd_x  = pick_fraction_position(47);
            drive($urandom_range(3) != 0, pick_word(), pick_word(), pick_word(), pick_word(),
                  even_x, odd_x, ($urandom_range(3) == 0) ? 15 * int'($urandom_range(1)) : int'($urandom_range(15)));
            @(negedge clk);
            if (count % 10000 == 9999) begin
                $display("mci_bilinear_tb: %0d neighbourhoods driven, %0d results checked", count + 1, checked);
            end
        end
        $display("mci_bilinear_tb: reset in mid-traffic for one cycle, then a result in the first cycle after it");
        repeat (LATENCY - 1) begin
            drive(1'b1, pick_word(), pick_word(), pick_word(), pick_word(), 7, 23, 9);
            @(negedge clk);
        end
        // Take the reset a quarter period after the check, so the results in flight are dropped from the
        // expected list before the reset edge clears them
        #(PERIOD / 4.0);
        pending.delete();
        pending_side.delete();
        rst_n = 1'b0;
        drive(1'b1, pick_word(), pick_word(), pick_word(), pick_word(), 7, 23, 9);
        pending.delete();
        @(negedge clk);
        #(PERIOD / 4.0);
        rst_n = 1'b1;
        drive(1'b1, pick_word(), pick_word(), pick_word(), pick_word(), 16, 40, 15);
        @(negedge clk);
        in_valid <= 1'b0;
        repeat (LATENCY + 2) @(negedge clk);

        if (pending.size() != 0) begin
            $display("mci_bilinear_tb: %0d results never came out", pending.size());
            errors++;
        end
        $display("mci_bilinear_tb: %0d results checked, %0d errors", checked, errors);
        if (errors == 0) begin
            $display("PASS");
        end else begin
            $display("FAIL");
        end
        $finish;
    end

endmodule

// Temporal blend unit bench

module mci_blend_tb;

    localparam int  LATENCY = 3;
    localparam int  VECTORS = 40000;
    localparam real PERIOD  = 0.84175;

    logic        clk;
    logic        rst_n;
    logic        scan_en;
    logic        in_valid;
    logic [62:0] sel_a;
    logic [62:0] sel_b;
    logic [6:0]  weight;
    logic        occ;
    logic        err;
    logic        sof;
    logic        sos;
    logic        out_valid;
    logic [65:0] out_word;

    mci_blend #(
        .LATENCY (LATENCY)
    ) dut (.*);

    initial begin
        clk = 1'b0;
        forever #(PERIOD / 2.0) clk = !clk;
    end

    // Reference model, written straight from the specification

    function automatic logic [65:0] reference(
        input logic [62:0] frame_a, input logic [62:0] frame_b, input int w,
        input logic occluded, input logic error, input logic start_frame, input logic start_strip);
        logic [65:0] result;
        logic [1:0]  edges;
        for (int sample = 0; sample < 6; sample++) begin
            result[10*sample +: 10] = 10'((int'(frame_a[10*sample +: 10]) * (64 - w)
                                         + int'(frame_b[10*sample +: 10]) * w + 32) >> 6);
        end
        if (occluded && w == 0) begin
            edges = frame_a[61:60];
        end else if (occluded && w == 64) begin
            edges = frame_b[61:60];
        end else begin
            edges = frame_a[61:60] | frame_b[61:60];
        end
        result[61:60] = edges;
        result[62]    = occluded;
        result[63]    = start_frame;
        result[64]    = start_strip;
        result[65]    = error;
        return result;
    endfunction

    // Stimulus: normal pairs at any phase, covered and uncovered pairs

    function automatic logic [62:0] pick_interp();
        logic [62:0] interp;
        interp = 63'({$urandom, $urandom});
        case ($urandom_range(7))
            0: interp[59:0] = '0;
            1: interp[59:0] = '1;
            default: ;
        endcase
        return interp;
    endfunction

    logic [65:0]        pending[$];
    logic [LATENCY-1:0] sampled_valid;
    bit                 started;
    int                 checked;
    int                 errors;
    int                 class_count [3];

    task automatic drive(input bit valid);
        logic [62:0] frame_a;
        logic [62:0] frame_b;
        int          w;
        logic        occluded;
        logic        error;
        logic        start_frame;
        logic        start_strip;
        int          pair_class;
        frame_a     = pick_interp();
        frame_b     = pick_interp();
        error       = ($urandom_range(7) == 0);
        start_frame = ($urandom_range(7) == 0);
        start_strip = ($urandom_range(3) == 0);
        pair_class  = $urandom_range(2);
        case (pair_class)
            0: begin
                occluded = 1'b1;
                w        = 0;
            end
            1: begin
                occluded = 1'b1;
                w        = 64;
            end
            default: begin
                occluded = 1'b0;
                case ($urandom_range(4))
                    0: w = 0;
                    1: w = 63;
                    2: w = 32;
                    default: w = $urandom_range(63);
                endcase
            end
        endcase
        in_valid <= valid;
        sel_a    <= frame_a;
        sel_b    <= frame_b;
        weight   <= 7'(w);
        occ      <= occluded;
        err      <= error;
        sof      <= start_frame;
        sos      <= start_strip;
        if (valid) begin
            class_count[pair_class]++;
            pending.push_back(reference(frame_a, frame_b, w, occluded, error, start_frame, start_strip));
        end
        @(negedge clk);
    endtask

    always @(posedge clk) begin
        if (!started || !rst_n) begin
            sampled_valid <= '0;
        end else begin
            sampled_valid <= {sampled_valid[LATENCY-2:0], in_valid};
        end
    end

    always @(negedge clk) begin
        logic [65:0] want;
        if (started) begin
            if (sampled_valid[LATENCY-1]) begin
                want = pending.pop_front();
                if (out_valid !== 1'b1 || out_word !== want) begin
                    errors++;
                    if (errors <= 10) begin
                        $display("mci_blend_tb: result %0d: valid %b word %h, expected %h",
                                 checked, out_valid, out_word, want);
                    end
                end
                checked++;
            end else if (out_valid !== 1'b0) begin
                errors++;
                $display("mci_blend_tb: out_valid high with nothing due");
            end
        end
    end

    initial begin
        #(PERIOD * 200000);
        $display("mci_blend_tb: watchdog expired");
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
        repeat (2) @(negedge clk);
        rst_n   = 1'b1;
        started = 1'b1;

        $display("mci_blend_tb: random pairs of every class");
        for (int count = 0; count < VECTORS; count++) begin
            drive($urandom_range(3) != 0);
            if (count % 10000 == 9999) begin
                $display("mci_blend_tb: %0d pairs driven, %0d results checked", count + 1, checked);
            end
        end
        $display("mci_blend_tb: reset in mid-traffic for one cycle, then a pair in the first cycle after it");
        repeat (LATENCY) drive(1'b1);
        // Take the reset a quarter period after the check, so the pairs in flight are dropped from the
        // expected list before the reset edge clears them
        #(PERIOD / 4.0);
        pending.delete();
        rst_n = 1'b0;
        drive(1'b1);
        pending.delete();
        #(PERIOD / 4.0);
        rst_n = 1'b1;
        drive(1'b1);
        in_valid <= 1'b0;
        repeat (LATENCY + 2) @(negedge clk);

        $display("mci_blend_tb: covered %0d, uncovered %0d, normal %0d",
                 class_count[0], class_count[1], class_count[2]);
        if (pending.size() != 0) begin
            $display("mci_blend_tb: %0d results never came out", pending.size());
            errors++;
        end
        $display("mci_blend_tb: %0d results checked, %0d errors", checked, errors);
        if (errors == 0) begin
            $display("PASS");
        end else begin
            $display("FAIL");
        end
        $finish;
    end

endmodule

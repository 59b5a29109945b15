// Occlusion unit bench

module mci_occlusion_tb;

    localparam int  LATENCY = 1;
    localparam int  PAIRS   = 20000;
    localparam real PERIOD  = 0.84175;

    logic        clk;
    logic        rst_n;
    logic        scan_en;
    logic        in_valid;
    logic        in_cand;
    logic [62:0] interp_a;
    logic [62:0] interp_b;
    logic [7:0]  disagreement;
    logic [5:0]  phase;
    logic [7:0]  t_dis;
    logic [10:0] t_key;
    logic        sof;
    logic        sos;
    logic        out_valid;
    logic [62:0] sel_a;
    logic [62:0] sel_b;
    logic [6:0]  weight;
    logic        occ;
    logic        err;
    logic        sof_out;
    logic        sos_out;

    mci_occlusion #(
        .LATENCY (LATENCY)
    ) dut (.*);

    initial begin
        clk = 1'b0;
        forever #(PERIOD / 2.0) clk = !clk;
    end

    // Reference model, written straight from the specification

    typedef struct packed {
        logic [62:0] sel_a;
        logic [62:0] sel_b;
        logic [6:0]  weight;
        logic        occ;
        logic        err;
        logic        sof;
        logic        sos;
    } expected_t;

    int normal_count;
    int covered_count;
    int uncovered_count;
    int threshold_count;

    function automatic int key_sum(input logic [62:0] interp);
        return int'(interp[49:40]) + int'(interp[59:50]);
    endfunction

    function automatic expected_t reference(
        input logic [62:0] primary_a, input logic [62:0] primary_b,
        input logic [62:0] background_a, input logic [62:0] background_b,
        input int difference, input int ph, input int threshold_dis, input int threshold_key,
        input logic start_frame, input logic start_strip);
        expected_t result;
        bit        edge_seen;
        bit        covered;
        bit        uncovered;
        int        key_a;
        int        key_b;
        edge_seen = primary_a[60] | primary_a[61] | primary_b[60] | primary_b[61];
        key_a     = key_sum(primary_a);
        key_b     = key_sum(primary_b);
        covered   = 1'b0;
        uncovered = 1'b0;
        if (difference > threshold_dis && edge_seen) begin
            covered   = key_a > key_b + threshold_key;
            uncovered = key_b > key_a + threshold_key;
            if (key_a == key_b + threshold_key || key_b == key_a + threshold_key) threshold_count++;
        end
        if (covered) begin
            covered_count++;
            result.sel_a  = background_a;
            result.sel_b  = background_b;
            result.weight = 7'd0;
        end else if (uncovered) begin
            uncovered_count++;
            result.sel_a  = background_a;
            result.sel_b  = background_b;
            result.weight = 7'd64;
        end else begin
            normal_count++;
            result.sel_a  = primary_a;
            result.sel_b  = primary_b;
            result.weight = 7'(ph);
        end
        result.occ = covered | uncovered;
        result.err = primary_a[62] | primary_b[62] | background_a[62] | background_b[62];
        result.sof = start_frame;
        result.sos = start_strip;
        return result;
    endfunction

    // Stimulus

    function automatic logic [62:0] pick_interp();
        logic [62:0] interp;
        interp = 63'({$urandom, $urandom});
        interp[62] = ($urandom_range(15) == 0);
        if ($urandom_range(3) == 0) interp[61:60] = 2'b00;
        case ($urandom_range(5))
            0: interp[59:40] = '0;
            1: interp[59:40] = '1;
            default: ;
        endcase
        return interp;
    endfunction

    expected_t          pending[$];
    logic [LATENCY:0]   sampled_valid;
    logic [62:0]        held_a;
    logic [62:0]        held_b;
    int                 checked;
    int                 errors;

    task automatic idle();
        in_valid     <= 1'b0;
        in_cand      <= $urandom_range(1) != 0;
        interp_a     <= pick_interp();
        interp_b     <= pick_interp();
        disagreement <= 8'($urandom);
        t_dis        <= 8'($urandom);
        t_key        <= 11'($urandom);
        @(negedge clk);
    endtask

    task automatic send_primary(input logic [62:0] primary_a, input logic [62:0] primary_b);
        in_valid <= 1'b1;
        in_cand  <= 1'b0;
        interp_a <= primary_a;
        interp_b <= primary_b;
        held_a    = primary_a;
        held_b    = primary_b;
        @(negedge clk);
    endtask

    task automatic send_background(input bit expect_result);
        logic [62:0] background_a;
        logic [62:0] background_b;
        int          difference;
        int          threshold_dis;
        int          threshold_key;
        int          ph;
        int          key_gap;
        logic        start_frame;
        logic        start_strip;
        background_a  = pick_interp();
        background_b  = pick_interp();
        difference    = $urandom_range(176);
        threshold_dis = $urandom_range(255);
        case ($urandom_range(3))
            0: threshold_dis = difference;
            1: threshold_dis = (difference > 0) ? difference - 1 : 0;
            2: threshold_dis = $urandom_range(difference);
            default: ;
        endcase
        key_gap = key_sum(held_a) - key_sum(held_b);
        if (key_gap < 0) key_gap = -key_gap;
        case ($urandom_range(4))
            0: threshold_key = key_gap;
            1: threshold_key = (key_gap > 0) ? key_gap - 1 : 0;
            2: threshold_key = $urandom_range(2047);
            default: threshold_key = $urandom_range(key_gap);
        endcase
        case ($urandom_range(5))
            0: ph = 0;
            1: ph = 63;
            default: ph = $urandom_range(63);
        endcase
        start_frame = ($urandom_range(7) == 0);
        start_strip = ($urandom_range(3) == 0);
        in_valid     <= 1'b1;
        in_cand      <= 1'b1;
        interp_a     <= background_a;
        interp_b     <= background_b;
        disagreement <= 8'(difference);
        phase        <= 6'(ph);
        t_dis        <= 8'(threshold_dis);
        t_key        <= 11'(threshold_key);
        sof          <= start_frame;
        sos          <= start_strip;
        if (expect_result) begin
            pending.push_back(reference(held_a, held_b, background_a, background_b, difference, ph,
                                        threshold_dis, threshold_key, start_frame, start_strip));
        end
        @(negedge clk);
    endtask

    task automatic send_pair(input bit expect_result);
        send_primary(pick_interp(), pick_interp());
        repeat ($urandom_range(2)) idle();
        send_background(expect_result);
        repeat ($urandom_range(2)) idle();
    endtask

    // Record what the design samples, to know when each result is due
    always @(posedge clk) begin
        if (!rst_n) begin
            sampled_valid <= '0;
        end else begin
            sampled_valid <= {sampled_valid[LATENCY-1:0], in_valid && in_cand};
        end
    end

    always @(negedge clk) begin
        expected_t want;
        if (sampled_valid[LATENCY-1]) begin
            want = pending.pop_front();
            if (out_valid !== 1'b1 || {sel_a, sel_b, weight, occ, err, sof_out, sos_out} !== want) begin
                errors++;
                if (errors <= 10) begin
                    $display("mci_occlusion_tb: result %0d: valid %b weight %0d occ %b err %b sof %b sos %b, expected weight %0d occ %b err %b sof %b sos %b%s",
                             checked, out_valid, weight, occ, err, sof_out, sos_out,
                             want.weight, want.occ, want.err, want.sof, want.sos,
                             ({sel_a, sel_b} !== {want.sel_a, want.sel_b}) ? ", wrong interpolants" : "");
                end
            end
            checked++;
        end else if (out_valid !== 1'b0) begin
            errors++;
            $display("mci_occlusion_tb: out_valid high with nothing due");
        end
    end

    initial begin
        #(PERIOD * 200000);
        $display("mci_occlusion_tb: watchdog expired");
        $display("FAIL");
        $finish;
    end

    initial begin
        checked  = 0;
        errors   = 0;
        scan_en  = 1'b0;
        rst_n    = 1'b0;
        in_valid = 1'b0;
        in_cand  = 1'b0;
        phase    = '0;
        sof      = 1'b0;
        sos      = 1'b0;
        repeat (3) @(negedge clk);
        rst_n = 1'b1;

        $display("mci_occlusion_tb: random pairs with thresholds at the boundary");
        for (int count = 0; count < PAIRS; count++) begin
            send_pair(1'b1);
            if (count % 5000 == 4999) begin
                $display("mci_occlusion_tb: %0d pairs sent, %0d results checked", count + 1, checked);
            end
        end

        $display("mci_occlusion_tb: reset in mid-traffic, then a pair in the first cycle after it");
        send_primary(pick_interp(), pick_interp());
        rst_n = 1'b0;
        send_background(1'b0);
        send_pair(1'b0);
        rst_n = 1'b1;
        send_pair(1'b1);
        send_pair(1'b1);

        in_valid <= 1'b0;
        repeat (LATENCY + 2) @(negedge clk);

        $display("mci_occlusion_tb: classes: normal %0d, covered %0d, uncovered %0d, key threshold exactly met %0d",
                 normal_count, covered_count, uncovered_count, threshold_count);
        if (covered_count < 100 || uncovered_count < 100 || normal_count < 100 || threshold_count < 100) begin
            $display("mci_occlusion_tb: a class was hardly reached");
            errors++;
        end
        if (pending.size() != 0) begin
            $display("mci_occlusion_tb: %0d results never came out", pending.size());
            errors++;
        end
        $display("mci_occlusion_tb: %0d results checked, %0d errors", checked, errors);
        if (errors == 0) begin
            $display("PASS");
        end else begin
            $display("FAIL");
        end
        $finish;
    end

endmodule

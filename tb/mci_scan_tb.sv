// Scan shift check of a netlist

module mci_scan_tb;

    timeunit 1ns;
    timeprecision 1ps;

    localparam int CHAINS = `SCAN_CHAINS;
    localparam int MIN_CHECKED = 256;

    logic              clk = 0;
    logic              rst_n;
    logic              scan_en;
    logic [CHAINS-1:0] scan_in;
    logic [CHAINS-1:0] scan_out;

    // Only the clock and the scan ports are driven; functional inputs float
    // because the scan flops select SI while scan_en is high
    `SCAN_TOP dut (
        .clk      (clk),
        .rst_n    (rst_n),
        .scan_en  (scan_en),
        .scan_in  (scan_in),
        .scan_out (scan_out)
    );

    // Shift clock, 100 MHz
    always #5 clk = ~clk;

    int              cycles;
    int              errors = 0;
    longint unsigned state = 64'h9e37_79b9_7f4a_7c15;
    bit              pattern[CHAINS][$];
    int              first_known[CHAINS];
    bit              inverted[CHAINS];
    int              checked[CHAINS];
    int              expected_length[CHAINS];

    function automatic bit next_bit();
        state ^= state << 13;
        state ^= state >> 7;
        state ^= state << 17;
        return state[0];
    endfunction

    function automatic void fail(string message);
        errors++;
        if (errors <= 40)
            $error("%s", message);
    endfunction

    initial begin
        if (!$value$plusargs("cycles=%d", cycles))
            cycles = 6000;
        for (int chain = 0; chain < CHAINS; chain++) begin
            first_known[chain] = -1;
            checked[chain] = 0;
            if (!$value$plusargs($sformatf("length%0d=%%d", chain), expected_length[chain]))
                expected_length[chain] = -1;
        end

        rst_n = 1'b0;
        scan_en = 1'b1;
        scan_in = 'x;
        $display("shifting %0d chains for %0d cycles with scan_en high", CHAINS, cycles);

        // Sample each output after the edge, then present the next bit
        for (int step = 0; step < cycles; step++) begin
            @(negedge clk);
            for (int chain = 0; chain < CHAINS; chain++) begin
                logic value = scan_out[chain];
                if (first_known[chain] < 0 && !$isunknown(value)) begin
                    first_known[chain] = step;
                    if (step == 0) begin
                        fail($sformatf("chain %0d: scan_out is %b before any bit was shifted in", chain, value));
                        first_known[chain] = cycles;
                    end else begin
                        inverted[chain] = value ^ pattern[chain][0];
                    end
                end
                if (first_known[chain] >= 0 && first_known[chain] < cycles) begin
                    bit want = pattern[chain][step - first_known[chain]] ^ inverted[chain];
                    if (value !== want)
                        fail($sformatf("chain %0d: cycle %0d: scan_out %b, expected %b (bit %0d of the pattern)", chain,
                                       step, value, want, step - first_known[chain]));
                    checked[chain]++;
                end
            end
            for (int chain = 0; chain < CHAINS; chain++) begin
                pattern[chain].push_back(next_bit());
                scan_in[chain] = pattern[chain][step];
            end
            if (step % 1000 == 999)
                $display("cycle %0d", step + 1);
        end

        // The first known bit out gives the chain's length
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (first_known[chain] < 0) begin
                fail($sformatf("chain %0d: scan_out never known in %0d cycles", chain, cycles));
                continue;
            end
            $display("chain %0d: %0d flops, %s, %0d bits checked", chain, first_known[chain],
                     inverted[chain] ? "inverted" : "not inverted", checked[chain]);
            if (checked[chain] < MIN_CHECKED)
                fail($sformatf("chain %0d: only %0d bits checked", chain, checked[chain]));
            if (expected_length[chain] >= 0 && expected_length[chain] != first_known[chain])
                fail($sformatf("chain %0d: %0d flops shifted, the chain table gives %0d", chain, first_known[chain],
                               expected_length[chain]));
        end
        if (errors == 0)
            $display("SCAN PASS");
        else
            $fatal(1, "SCAN FAIL: %0d errors", errors);
        $finish;
    end

endmodule

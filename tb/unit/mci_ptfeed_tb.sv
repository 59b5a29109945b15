// Pass-through feed unit bench

module mci_ptfeed_tb;

    localparam int  CYCLES = 2000;
    localparam real PERIOD = 0.84175;

    logic         clk;
    logic [295:0] ptw_in;
    logic [295:0] three_out;
    logic [295:0] four_out;

    // Both lane counts: three registered groups with eight lanes, four with six
    mci_ptfeed #(.REG_GROUPS(3)) dut_three (
        .clk     (clk),
        .ptw_in  (ptw_in),
        .pte_out (three_out)
    );

    mci_ptfeed #(.REG_GROUPS(4)) dut_four (
        .clk     (clk),
        .ptw_in  (ptw_in),
        .pte_out (four_out)
    );

    initial begin
        clk = 1'b0;
        forever #(PERIOD / 2.0) clk = !clk;
    end

    logic [295:0] previous;
    int           errors;

    function automatic logic [295:0] random_bus();
        logic [295:0] bus;
        for (int word = 0; word < 9; word++) begin
            bus[32*word +: 32] = $urandom;
        end
        bus[295:288] = 8'($urandom);
        return bus;
    endfunction

    function automatic logic [295:0] expected(input int registered_groups);
        logic [295:0] result;
        for (int group = 0; group < 4; group++) begin
            result[74*group +: 74] = (group < registered_groups) ? previous[74*group +: 74] : ptw_in[74*group +: 74];
        end
        return result;
    endfunction

    initial begin
        errors = 0;
        ptw_in = random_bus();
        @(negedge clk);
        for (int count = 0; count < CYCLES; count++) begin
            previous = ptw_in;
            @(posedge clk);
            #(PERIOD / 4.0);
            ptw_in = random_bus();
            #(PERIOD / 8.0);
            if (three_out !== expected(3) || four_out !== expected(4)) begin
                errors++;
                if (errors <= 10) $display("mci_ptfeed_tb: cycle %0d: output differs from the input of one cycle before", count);
            end
        end
        $display("mci_ptfeed_tb: %0d cycles checked, %0d errors", CYCLES, errors);
        if (errors == 0) begin
            $display("PASS");
        end else begin
            $display("FAIL");
        end
        $finish;
    end

endmodule

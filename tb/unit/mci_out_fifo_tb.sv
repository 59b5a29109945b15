// Output buffer unit bench

module mci_out_fifo_tb;

    localparam int  DEPTH  = 8;
    localparam int  CYCLES = 40000;
    localparam real PERIOD = 0.84175;

    logic        clk;
    logic        rst_n;
    logic        scan_en;
    logic        push_valid;
    logic [65:0] push_data;
    logic [65:0] lo_data;
    logic        lo_valid;
    logic        lo_ready;
    logic [3:0]  free_count;

    mci_out_fifo #(
        .DEPTH (DEPTH)
    ) dut (.*);

    initial begin
        clk = 1'b0;
        forever #(PERIOD / 2.0) clk = !clk;
    end

    // Reference queue, updated with what the design samples on each edge

    logic [65:0] model[$];
    int          pushed;
    int          popped;
    int          full_cycles;
    int          errors;

    always @(posedge clk) begin
        if (!rst_n) begin
            model.delete();
        end else begin
            if (lo_valid && lo_ready) begin
                void'(model.pop_front());
                popped++;
            end
            if (push_valid) begin
                model.push_back(push_data);
                pushed++;
            end
        end
    end

    always @(negedge clk) begin
        if (rst_n) begin
            if (lo_valid !== (model.size() != 0)) begin
                errors++;
                if (errors <= 10) $display("mci_out_fifo_tb: lo_valid %b with %0d words held", lo_valid, model.size());
            end else if (lo_valid && lo_data !== model[0]) begin
                errors++;
                if (errors <= 10) $display("mci_out_fifo_tb: lo_data %h, expected %h", lo_data, model[0]);
            end
            if (int'(free_count) != DEPTH - model.size()) begin
                errors++;
                if (errors <= 10) $display("mci_out_fifo_tb: free_count %0d with %0d words held", free_count, model.size());
            end
            if (model.size() == DEPTH) full_cycles++;
        end
    end

    // Stimulus: push only while the registered count shows room, as the lane does

    task automatic step(input int push_percent, input int ready_percent);
        push_valid <= (free_count != 4'd0) && ($urandom_range(99) < push_percent);
        push_data  <= {2'($urandom), $urandom, $urandom};
        lo_ready   <= ($urandom_range(99) < ready_percent);
        @(negedge clk);
    endtask

    initial begin
        #(PERIOD * 200000);
        $display("mci_out_fifo_tb: watchdog expired");
        $display("FAIL");
        $finish;
    end

    initial begin
        pushed      = 0;
        popped      = 0;
        full_cycles = 0;
        errors      = 0;
        rst_n       = 1'b0;
        scan_en     = 1'b0;
        push_valid  = 1'b0;
        lo_ready    = 1'b0;
        repeat (3) @(negedge clk);
        rst_n = 1'b1;

        $display("mci_out_fifo_tb: fill against a held-off link, then drain");
        repeat (20) step(100, 0);
        repeat (20) step(0, 100);

        $display("mci_out_fifo_tb: push and pop in the same cycle at every occupancy");
        for (int level = 0; level <= DEPTH; level++) begin
            repeat (level) step(100, 0);
            repeat (4) step(100, 100);
            repeat (DEPTH + 2) step(0, 100);
        end

        $display("mci_out_fifo_tb: random traffic");
        for (int count = 0; count < CYCLES; count++) begin
            case ((count / 2000) % 3)
                0: step(50, 50);
                1: step(80, 30);
                default: step(30, 80);
            endcase
        end

        $display("mci_out_fifo_tb: reset in mid-traffic, then a push in the first cycle after it");
        repeat (6) step(100, 0);
        rst_n = 1'b0;
        step(100, 50);
        step(100, 50);
        rst_n = 1'b1;
        step(100, 0);
        repeat (3) step(60, 60);
        repeat (DEPTH + 2) step(0, 100);

        $display("mci_out_fifo_tb: %0d words pushed, %0d popped, %0d cycles full", pushed, popped, full_cycles);
        if (full_cycles == 0) begin
            $display("mci_out_fifo_tb: the buffer never filled");
            errors++;
        end
        $display("mci_out_fifo_tb: %0d errors", errors);
        if (errors == 0) begin
            $display("PASS");
        end else begin
            $display("FAIL");
        end
        $finish;
    end

endmodule

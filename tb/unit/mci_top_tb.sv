// Top-level pass-through and reset unit bench

`timescale 1ns/1ps

module mci_top_tb;

    localparam int LANES = mci_pkg::LANES;

    logic                clk = 1'b0;
    logic                rst_n = 1'b0;
    logic [39:0]         axi_araddr;
    logic                axi_arvalid;
    logic                axi_rready;
    logic                vec_ready;
    logic [66*LANES-1:0] out_data;
    logic [LANES-1:0]    out_valid;
    logic [591:0]        pt_in = '0;
    logic [591:0]        pt_out;
    logic [4*LANES+3:0]  scan_out;

    mci_top dut (
        .clk         (clk),
        .rst_n       (rst_n),
        .axi_araddr  (axi_araddr),
        .axi_arvalid (axi_arvalid),
        .axi_arready (1'b1),
        .axi_rdata   ('0),
        .axi_rresp   (2'b00),
        .axi_rvalid  (1'b0),
        .axi_rready  (axi_rready),
        .vec_data    ('0),
        .vec_valid   (1'b0),
        .vec_ready   (vec_ready),
        .out_data    (out_data),
        .out_valid   (out_valid),
        .out_ready   ('1),
        .pt_in       (pt_in),
        .pt_out      (pt_out),
        .scan_en     (1'b0),
        .scan_in     ('0),
        .scan_out    (scan_out)
    );

    always #0.42 clk = ~clk;

    int errors = 0;
    int checked = 0;
    longint cycle = 0;
    logic [591:0] history [$];

    task automatic fail(string text);
        errors++;
        if (errors < 20) begin
            $display("FAIL cycle %0d: %s", cycle, text);
        end
    endtask

    // Pass-through: new random bus at every falling edge, checked three edges later
    always @(negedge clk) begin
        if (history.size() == 3) begin
            logic [591:0] sent;
            sent = history.pop_front();
            if (pt_out !== sent) begin
                for (int i = 0; i < 592; i++) begin
                    if (pt_out[i] !== sent[i]) begin
                        fail($sformatf("pt_out[%0d] is %b, pt_in three cycles earlier was %b", i, pt_out[i], sent[i]));
                        break;
                    end
                end
            end
            checked++;
        end
        for (int w = 0; w < 19; w++) begin
            pt_in[32*w +: 32] = $urandom;
        end
        history.push_back(pt_in);
        cycle++;
    end

    // Count rising edges until a port takes a value
    task automatic edges_until(input string name, input logic expected, output int edges);
        edges = 0;
        while (edges < 20) begin
            logic value;
            @(posedge clk);
            edges++;
            #0.1;
            case (name)
                "vec_ready":  value = vec_ready;
                "axi_rready": value = axi_rready;
                default:      value = |out_valid;
            endcase
            if (value === expected) begin
                break;
            end
        end
    endtask

    initial begin
        int edges;

        $display("reset from power-up");
        repeat (10) @(negedge clk);
        if (scan_out[4*LANES +: 4] !== 4'b0) begin
            fail("top scan outputs are not tied low");
        end

        // Release: ports open at the fifth rising edge
        $display("reset release");
        rst_n = 1'b1;
        edges_until("vec_ready", 1'b1, edges);
        $display("vec_ready rises at edge %0d after rst_n rises", edges);
        if (edges != 5) begin
            fail("vec_ready must rise at the fifth edge after rst_n rises");
        end
        if (axi_rready !== 1'b1) begin
            fail("axi_rready does not rise with vec_ready");
        end
        repeat (20) @(negedge clk);

        // Assertion: the read port closes at once, the rest at the fifth edge
        $display("reset assertion");
        rst_n = 1'b0;
        #0.01;
        if (axi_rready !== 1'b0 || axi_arvalid !== 1'b0) begin
            fail("axi_rready or axi_arvalid not low at once when rst_n falls");
        end
        edges_until("vec_ready", 1'b0, edges);
        $display("vec_ready falls at edge %0d after rst_n falls", edges);
        if (edges != 5) begin
            fail("vec_ready must fall at the fifth edge after rst_n falls");
        end
        repeat (10) @(negedge clk);
        rst_n = 1'b1;
        repeat (40) @(negedge clk);

        $display("pass-through checked on %0d cycles, through two resets", checked);
        if (errors == 0) begin
            $display("PASS");
        end else begin
            $display("FAIL: %0d errors", errors);
        end
        $finish;
    end

    initial begin
        #10000;
        $display("FAIL: watchdog");
        $finish;
    end

endmodule

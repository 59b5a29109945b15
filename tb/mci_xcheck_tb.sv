// Four-state reset check of the top level

// Lane control outputs, known from the edge after the lane's own reset acts
module mci_lane_xcheck (
    input logic clk,
    input logic rst_n,
    input logic lreq_valid,
    input logic ld_ready,
    input logic vin_ready,
    input logic lo_valid
);

    bit armed = 0;

    always @(posedge clk) begin
        if (armed && $isunknown({lreq_valid, ld_ready, vin_ready, lo_valid}))
            mci_xcheck_tb.fail($sformatf("%m: unknown lane output: lreq_valid %b ld_ready %b vin_ready %b lo_valid %b",
                                         lreq_valid, ld_ready, vin_ready, lo_valid));
        if (rst_n === 1'b0)
            armed = 1;
    end

endmodule

bind mci_lane mci_lane_xcheck u_xcheck (.*);

module mci_xcheck_tb;

    timeunit 1ns;
    timeprecision 1ps;

    import mci_model_pkg::*;
    import mci_tb_pkg::*;

    localparam int LATENCY = 40;
    localparam int MIN_WORDS = 64;

    logic                 clk = 0;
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

    mci_top dut (.*);

    int          cycles;
    int          traffic_cycles;
    int          edges_since_fall = 0;
    bit          armed = 0;
    bit          running = 0;
    int          errors = 0;
    int          words[LANES];
    longint      reads = 0;
    longint      read_address[$];
    longint      read_ready[$];
    longint      cycle = 0;
    bench_random random;
    source_memory memory;
    stimulus     stim;

    always #0.420875 clk = ~clk;

    function automatic void fail(string message);
        errors++;
        if (errors <= 20)
            $error("cycle %0d: %s", cycle, message);
    endfunction

    // Check the ports as sampled at each edge
    always @(posedge clk) begin
        cycle++;
        if (rst_n === 1'b0)
            edges_since_fall++;
        if (edges_since_fall == 6)
            armed = 1;
        if (armed) begin
            if ($isunknown({axi_arvalid, axi_rready, vec_ready, out_valid}))
                fail($sformatf("unknown control output: axi_arvalid %b axi_rready %b vec_ready %b out_valid %b",
                               axi_arvalid, axi_rready, vec_ready, out_valid));
            if (axi_arvalid === 1'b1 && $isunknown(axi_araddr))
                fail($sformatf("axi_araddr %h unknown with axi_arvalid", axi_araddr));
            for (int link = 0; link < LANES; link++)
                if (out_valid[link] === 1'b1 && $isunknown(out_data[66 * link +: 66]))
                    fail($sformatf("link %0d: out_data %h unknown with out_valid", link, out_data[66 * link +: 66]));
        end
    end

    // Drive traffic: vector stream, read memory and links
    always @(posedge clk) begin
        if (running) begin
            if (vec_valid === 1'b1 && vec_ready === 1'b1)
                void'(stim.stream.pop_front());
            if (vec_valid !== 1'b1 || vec_ready === 1'b1) begin
                if (stim.stream.size() > 0 && random.chance(80)) begin
                    vec_valid <= 1'b1;
                    vec_data <= stim.stream[0];
                end else begin
                    vec_valid <= 1'b0;
                    vec_data <= 'x;
                end
            end

            if (axi_arvalid === 1'b1 && axi_arready === 1'b1) begin
                read_address.push_back(longint'(axi_araddr));
                read_ready.push_back(cycle + LATENCY + random.pick(0, 20));
                reads++;
            end
            axi_arready <= random.chance(90);
            if (axi_rvalid === 1'b1 && axi_rready === 1'b1) begin
                void'(read_address.pop_front());
                void'(read_ready.pop_front());
            end
            if (axi_rvalid !== 1'b1 || axi_rready === 1'b1) begin
                if (read_address.size() > 0 && read_ready[0] <= cycle) begin
                    axi_rvalid <= 1'b1;
                    axi_rdata <= memory.beat(read_address[0]);
                    axi_rresp <= 2'b00;
                end else begin
                    axi_rvalid <= 1'b0;
                    axi_rdata <= 'x;
                    axi_rresp <= 'x;
                end
            end

            for (int link = 0; link < LANES; link++)
                if (out_valid[link] === 1'b1 && out_ready[link] === 1'b1)
                    words[link]++;
            for (int link = 0; link < LANES; link++)
                out_ready[link] <= random.chance(70);
            pt_in <= {random.next(), random.next(), random.next(), random.next(), random.next(),
                      random.next(), random.next(), random.next(), random.next(), 16'(random.next())};
        end
    end

    initial begin
        if (!$value$plusargs("cycles=%d", traffic_cycles))
            traffic_cycles = 3000;
        random = new(7);
        memory = new(7);
        stim = new(random);
        for (int channel = 0; channel < LANES; channel++)
            for (int frame = 0; frame < 2; frame++) begin
                scene_t scene = stim.default_scene();
                scene.width = 2;
                scene.height = 1;
                scene.slot = frame;
                stim.add_frame(channel, scene);
            end
        stim.interleave(1);
        for (int link = 0; link < LANES; link++)
            words[link] = 0;

        // Power up with every input unknown
        rst_n = 'x;
        scan_en = 'x;
        scan_in = 'x;
        axi_arready = 'x;
        axi_rvalid = 'x;
        axi_rdata = 'x;
        axi_rresp = 'x;
        vec_valid = 'x;
        vec_data = 'x;
        out_ready = 'x;
        pt_in = 'x;
        $display("power-up: every input unknown");
        repeat (4) @(negedge clk);

        // Reset with the control inputs at rest
        rst_n = 1'b0;
        scan_en = 1'b0;
        axi_arready = 1'b1;
        axi_rvalid = 1'b0;
        vec_valid = 1'b0;
        out_ready = '1;
        $display("cycle %0d: reset applied", cycle);
        repeat (8) @(negedge clk);
        rst_n = 1'b1;
        running = 1;
        $display("cycle %0d: reset released, %0d cycles of traffic", cycle, traffic_cycles);

        for (int done = 0; done < traffic_cycles; done += 1000) begin
            repeat (1000) @(posedge clk);
            string counts;
            counts = "";
            for (int link = 0; link < LANES; link++)
                counts = {counts, $sformatf(" %0d", words[link])};
            $display("cycle %0d: %0d reads, %0d vector words left, words per link%s", cycle, reads, stim.stream.size(),
                     counts);
        end
        for (int link = 0; link < LANES; link++)
            if (words[link] < MIN_WORDS)
                fail($sformatf("link %0d carried %0d words, fewer than %0d, so the traffic did not reach it", link,
                               words[link], MIN_WORDS));
        if (errors == 0)
            $display("XCHECK PASS");
        else
            $fatal(1, "XCHECK FAIL: %0d errors", errors);
        $finish;
    end

endmodule

// Reference model hand-worked cases

module mci_model_selftest;

    import mci_model_pkg::*;

    // Frame A words from a table, frame B flat
    class table_memory extends source_memory;
        logic [63:0] table_words[longint];
        logic [63:0] frame_a_default;
        logic [63:0] frame_b_default;
        longint frame_b_base;

        function new();
            super.new(1);
        endfunction

        virtual function logic [63:0] word(longint address);
            if (table_words.exists(address))
                return table_words[address];
            return (address >= frame_b_base) ? frame_b_default : frame_a_default;
        endfunction
    endclass

    localparam longint BASE_A = 40'h00_0000_1000;
    localparam longint BASE_B = 40'h00_0010_0000;
    localparam longint STRIDE = 1024;

    int failures = 0;
    int checks = 0;

    function automatic logic [63:0] sample_word(int y0, int y1, int cb, int cr, int k0, int k1, bit e0, bit e1);
        logic [63:0] data = '0;
        data[9:0] = 10'(y0);
        data[19:10] = 10'(y1);
        data[29:20] = 10'(cb);
        data[39:30] = 10'(cr);
        data[49:40] = 10'(k0);
        data[59:50] = 10'(k1);
        data[60] = e0;
        data[61] = e1;
        return data;
    endfunction

    function automatic logic [65:0] output_word(int y0, int y1, int cb, int cr, int k0, int k1, bit e0, bit e1,
                                                bit occ, bit sof, bit sos, bit err);
        return {err, sos, sof, occ, sample_word(y0, y1, cb, cr, k0, k1, e0, e1)[61:0]};
    endfunction

    task automatic check_int(string name, int got, int want);
        checks++;
        if (got !== want) begin
            failures++;
            $display("ERROR: %s: got %0d, expected %0d", name, got, want);
        end else begin
            $display("  %s = %0d", name, got);
        end
    endtask

    task automatic check_word(string name, logic [65:0] got, logic [65:0] want);
        checks++;
        if (got !== want) begin
            failures++;
            $display("ERROR: %s: got %h, expected %h", name, got, want);
        end else begin
            $display("  %s = %h", name, got);
        end
    endtask

    // Run one 1x1 frame tile through a fresh model and return its words
    task automatic run_tile(table_memory memory, int phase, int t_dis, int t_key, int base_x, int base_y,
                            int prim_dx, int prim_dy, int back_dx, int back_dy, output logic [65:0] words[256]);
        stream_model model = new(memory);
        void'(model.accept(config_word(0, REG_BASE_A, BASE_A)));
        void'(model.accept(config_word(0, REG_BASE_B, BASE_B)));
        void'(model.accept(config_word(0, REG_GEOMETRY, geometry_value(STRIDE, 1, 1))));
        void'(model.accept(config_word(0, REG_PHASE, phase)));
        if (t_dis >= 0)
            void'(model.accept(config_word(0, REG_THRESH, thresh_value(t_dis, t_key))));
        void'(model.accept(tile_word(0, 0, 0, base_x, base_y)));
        for (int b = 0; b < 8; b++)
            void'(model.accept(block_word(0, prim_dx, prim_dy, back_dx, back_dy)));
        if (model.lanes[0].expected.size() != 256)
            $display("ERROR: tile gave %0d words", model.lanes[0].expected.size());
        for (int n = 0; n < 256; n++)
            words[n] = model.lanes[0].expected[n];
    endtask

    initial begin
        table_memory memory;
        logic [65:0] words[256];

        $display("model self-test: vector scaling");
        check_int("oA(13, 20)", offset_a(13, 20), -16);
        check_int("oB(13, 20)", offset_b(13, 20), 36);
        check_int("oA(-7, 63)", offset_a(-7, 63), 28);
        check_int("oB(-7, 63)", offset_b(-7, 63), 0);
        check_int("oA(-1, 32)", offset_a(-1, 32), 2);
        check_int("oB(-1, 32)", offset_b(-1, 32), -2);

        $display("model self-test: bilinear fetch and blend");
        memory = new();
        memory.frame_b_base = BASE_B;
        memory.frame_a_default = '0;
        memory.frame_b_default = sample_word(64, 64, 64, 64, 64, 64, 0, 0);
        memory.table_words[BASE_A + 3 * STRIDE + 8] = sample_word(100, 200, 64, 0, 0, 0, 0, 0);
        memory.table_words[BASE_A + 3 * STRIDE + 16] = sample_word(300, 400, 320, 0, 0, 0, 0, 0);
        memory.table_words[BASE_A + 4 * STRIDE + 8] = sample_word(500, 600, 128, 0, 0, 0, 0, 1);
        memory.table_words[BASE_A + 4 * STRIDE + 16] = sample_word(700, 800, 512, 0, 0, 0, 0, 0);
        run_tile(memory, 16, -1, 0, 0, 0, 6, -5, 0, 0, words);
        check_word("pair (2, 3)", words[35], output_word(307, 382, 260, 16, 16, 16, 1, 0, 0, 0, 0, 0));
        check_word("pair (0, 0)", words[0], output_word(16, 16, 16, 16, 16, 16, 0, 0, 0, 1, 1, 0));

        $display("model self-test: occlusion classes at phase 32");
        memory = new();
        memory.frame_b_base = BASE_B;
        memory.frame_a_default = sample_word(940, 940, 940, 940, 940, 940, 1, 1);
        memory.frame_b_default = sample_word(64, 64, 64, 64, 64, 64, 0, 0);
        run_tile(memory, 32, 0, 100, 0, 0, 0, 0, 4, 0, words);
        check_word("covered", words[17], output_word(940, 940, 940, 940, 940, 940, 1, 1, 1, 0, 0, 0));
        run_tile(memory, 32, 0, 1752, 0, 0, 0, 0, 4, 0, words);
        check_word("key tie, normal", words[17], output_word(502, 502, 502, 502, 502, 502, 1, 1, 0, 0, 0, 0));
        run_tile(memory, 32, 4, 100, 0, 0, 0, 0, 4, 0, words);
        check_word("D equal to T_dis, normal", words[17],
                   output_word(502, 502, 502, 502, 502, 502, 1, 1, 0, 0, 0, 0));
        memory.frame_a_default = sample_word(64, 64, 64, 64, 64, 64, 0, 0);
        memory.frame_b_default = sample_word(940, 940, 940, 940, 940, 940, 1, 1);
        run_tile(memory, 32, 0, 100, 0, 0, 0, 0, 4, 0, words);
        check_word("uncovered", words[17], output_word(940, 940, 940, 940, 940, 940, 1, 1, 1, 0, 0, 0));

        $display("model self-test: last pair-column and line");
        memory = new();
        memory.frame_b_base = BASE_B;
        memory.frame_a_default = '0;
        memory.frame_b_default = sample_word(1, 2, 3, 4, 5, 6, 0, 0);
        memory.table_words[BASE_A + 15 * STRIDE + 8 * 15] = sample_word(11, 22, 33, 44, 55, 66, 0, 1);
        memory.table_words[BASE_B + 15 * STRIDE + 8 * 15] = sample_word(0, 0, 0, 0, 0, 0, 1, 0);
        run_tile(memory, 0, -1, 0, 0, 0, 0, 0, 0, 0, words);
        check_word("pair (15, 15)", words[255], output_word(11, 22, 33, 44, 55, 66, 1, 1, 0, 0, 0, 0));
        run_tile(memory, 63, -1, 0, 0, 0, -60, 0, 0, 0, words);
        check_word("pair (0, 0), vector past the left edge", words[0],
                   output_word(1, 2, 3, 4, 5, 6, 0, 0, 0, 1, 1, 0));

        if (failures == 0)
            $display("model self-test: %0d passed, 0 failed", checks);
        else
            $display("model self-test: %0d passed, %0d failed", checks - failures, failures);
        if (failures == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL");
        $finish;
    end

endmodule

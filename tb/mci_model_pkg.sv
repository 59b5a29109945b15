// Whimbrel-MCI reference model

package mci_model_pkg;

    // Lanes of the build; the stream's channel field can name eight
    localparam int LANES = mci_pkg::LANES;
    localparam int CHANNELS = 8;

    // Vector stream word kinds
    localparam int KIND_CONFIG = 0;
    localparam int KIND_TILE   = 1;
    localparam int KIND_BLOCK  = 2;

    // Configuration register indices
    localparam int REG_PHASE    = 0;
    localparam int REG_THRESH   = 1;
    localparam int REG_BASE_A   = 2;
    localparam int REG_BASE_B   = 3;
    localparam int REG_GEOMETRY = 4;
    localparam int REG_STEER    = 5;

    // Occlusion classes
    localparam int CLASS_NORMAL    = 0;
    localparam int CLASS_COVERED   = 1;
    localparam int CLASS_UNCOVERED = 2;

    typedef struct {
        int     phase;
        int     t_dis;
        int     t_key;
        longint base_a;
        longint base_b;
        longint stride;
        int     width;
        int     height;
    } lane_config_t;

    typedef struct {
        int y0;
        int y1;
        int cb;
        int cr;
        int k0;
        int k1;
        bit e0;
        bit e1;
        bit err;
    } interp_t;

    // Position of an expected word, for messages and frame tracking
    typedef struct {
        int  frame;
        int  tile_x;
        int  tile_y;
        int  index;
        bit  frame_last;
        int  occlusion_class;
    } word_tag_t;

    // Source frame window, as registered by a tile header
    typedef struct {
        int     lane;
        bit     frame_b;
        longint base;
        longint stride;
        int     pair_columns;
        int     lines;
    } frame_region_t;

    function automatic lane_config_t reset_config();
        lane_config_t config_value;
        config_value.phase  = 0;
        config_value.t_dis  = 255;
        config_value.t_key  = 2047;
        config_value.base_a = 0;
        config_value.base_b = 0;
        config_value.stride = 0;
        config_value.width  = 1;
        config_value.height = 1;
        return config_value;
    endfunction

    function automatic int clamp(int value, int low, int high);
        if (value < low)
            return low;
        if (value > high)
            return high;
        return value;
    endfunction

    function automatic int sign_extend(longint unsigned value, int bits);
        longint unsigned sign = 64'd1 << (bits - 1);
        longint unsigned mask = (64'd1 << bits) - 1;
        longint unsigned field = value & mask;
        if ((field & sign) != 0)
            return int'(longint'(field) - longint'(64'd1 << bits));
        return int'(field);
    endfunction

    function automatic int abs_value(int value);
        return (value < 0) ? -value : value;
    endfunction

    // Frame A offset, 1/16 units; arithmetic shift is a floor division
    function automatic int offset_a(int vector, int phase);
        int product = -(vector * phase) + 8;
        return product >>> 4;
    endfunction

    function automatic int offset_b(int vector, int phase);
        int product = vector * (64 - phase) + 8;
        return product >>> 4;
    endfunction

    function automatic int blend(int sample_a, int sample_b, int weight);
        return (sample_a * (64 - weight) + sample_b * weight + 32) >>> 6;
    endfunction

    function automatic longint unsigned mix64(longint unsigned value);
        longint unsigned x = value + 64'h9E3779B97F4A7C15;
        x = (x ^ (x >> 30)) * 64'hBF58476D1CE4E5B9;
        x = (x ^ (x >> 27)) * 64'h94D049BB133111EB;
        return x ^ (x >> 31);
    endfunction

    // Source frames as a pure function of the byte address
    class source_memory;
        longint unsigned salt;
        longint error_low[$];
        longint error_high[$];
        bit top_bits_junk;

        function new(longint unsigned seed);
            salt = mix64(seed);
            top_bits_junk = 0;
        endfunction

        // Word at an 8-byte aligned address: 60 random sample bits and
        // sparse edge flags, so that the weighted OR of the flags matters
        virtual function logic [63:0] word(longint address);
            longint unsigned hash = mix64(longint'(address) ^ salt);
            logic [63:0] value;
            value[59:0] = hash[59:0];
            value[60]   = (hash[61:60] == 2'b00);
            value[61]   = (hash[63:62] == 2'b00);
            value[63:62] = top_bits_junk ? hash[33:32] : 2'b00;
            return value;
        endfunction

        function void mark_error(longint low, longint high);
            error_low.push_back(low);
            error_high.push_back(high);
        endfunction

        function bit beat_error(longint beat_address);
            foreach (error_low[i])
                if (beat_address >= error_low[i] && beat_address <= error_high[i])
                    return 1;
            return 0;
        endfunction

        function logic [511:0] beat(longint beat_address);
            logic [511:0] data;
            for (int k = 0; k < 8; k++)
                data[64*k +: 64] = word(beat_address + 8 * k);
            return data;
        endfunction
    endclass

    // Counters of the cases that the runs are meant to reach
    class model_coverage;
        int classes[3];
        int normal_below_dis;
        int normal_no_edge;
        int normal_key_tie;
        int clamp_left;
        int clamp_right;
        int clamp_top;
        int clamp_bottom;
        int last_column_substituted;
        int last_line_substituted;
        int error_words;
        int clean_words;
        int offsets_clamped;
        int window_overflows;
        int line_returns;
        int tiles;
        int words;
    endclass

    // One channel: configuration, tile assembly and the tile's 256 words
    class lane_model;
        int lane;
        source_memory memory;
        model_coverage coverage;
        lane_config_t pending;
        logic [63:0] header;
        logic [63:0] blocks[8];
        int block_count;
        bit in_tile;
        int frame_count;
        int headers_at_origin;
        logic [65:0] expected[$];
        word_tag_t tags[$];
        frame_region_t new_regions[$];
        bit protocol_error;
        string protocol_message;
        bit previous_valid;
        int previous_tile_x;
        int previous_tile_y;
        int previous_range[2][4];
        int tile_loads[2];

        // Lines that the tiles read in each group, keyed by the group's address in line 0
        int group_low[longint];
        int group_high[longint];
        int group_first[longint];

        function new(int lane_number, source_memory source, model_coverage counters);
            lane = lane_number;
            memory = source;
            coverage = counters;
            reset();
        endfunction

        function void reset();
            pending = reset_config();
            block_count = 0;
            in_tile = 0;
            frame_count = 0;
            headers_at_origin = 0;
            expected.delete();
            tags.delete();
            new_regions.delete();
            protocol_error = 0;
            previous_valid = 0;
            group_low.delete();
            group_high.delete();
            group_first.delete();
        endfunction

        // Take one word that the distributor passes to this lane
        function void accept(logic [63:0] data);
            int kind = int'(data[63:61]);
            if (kind == KIND_CONFIG) begin
                if (in_tile)
                    flag_protocol("configuration word inside a tile");
                configure(int'(data[57:54]), data[39:0]);
            end else if (kind == KIND_TILE) begin
                if (in_tile)
                    flag_protocol("tile header before eight block words");
                header = data;
                in_tile = 1;
                block_count = 0;
            end else if (kind == KIND_BLOCK) begin
                if (!in_tile) begin
                    flag_protocol("block word outside a tile");
                end else begin
                    blocks[block_count] = data;
                    block_count++;
                    if (block_count == 8) begin
                        in_tile = 0;
                        build_tile();
                    end
                end
            end
        endfunction

        function void flag_protocol(string message);
            protocol_error = 1;
            protocol_message = message;
        endfunction

        function void configure(int index, logic [39:0] value);
            case (index)
                REG_PHASE: pending.phase = int'(value[5:0]);
                REG_THRESH: begin
                    pending.t_dis = int'(value[7:0]);
                    pending.t_key = int'(value[18:8]);
                end
                REG_BASE_A: pending.base_a = longint'({value[39:6], 6'b0});
                REG_BASE_B: pending.base_b = longint'({value[39:6], 6'b0});
                REG_GEOMETRY: begin
                    pending.stride = longint'({value[19:6], 6'b0});
                    pending.width  = int'(value[27:20]);
                    pending.height = int'(value[35:28]);
                end
                default: ;
            endcase
        endfunction

        function longint word_address(longint base, longint stride, int column, int line);
            return base + longint'(line) * stride + 8 * longint'(column);
        endfunction

        // One single-frame interpolant of both pixels of a pair
        function interp_t interpolate(lane_config_t config_value, bit frame_b, int offset_x, int offset_y,
                                      int pair_x, int line_y);
            interp_t result;
            longint base = frame_b ? config_value.base_b : config_value.base_a;
            int pairs = 16 * config_value.width;
            int lines = 16 * config_value.height;
            int raw_p0 = 32 * pair_x + offset_x;
            int raw_p1 = 32 * pair_x + 16 + offset_x;
            int raw_q = 16 * line_y + offset_y;
            int p0 = clamp(raw_p0, 0, 16 * (2 * pairs - 1));
            int p1 = clamp(raw_p1, 0, 16 * (2 * pairs - 1));
            int q = clamp(raw_q, 0, 16 * (lines - 1));
            int column = p0 >> 5;
            int x0 = p0 - 32 * column;
            int x1 = p1 - 32 * column;
            int row = q >> 4;
            int fy = q & 15;
            int column_next = (column == pairs - 1) ? column : column + 1;
            int row_next = (row == lines - 1) ? row : row + 1;
            logic [63:0] words[2][2];
            bit errors;
            int luma[2][4];
            int key[2][4];
            bit flag[2][4];
            int xi[2];
            int pixel_y[2];
            int pixel_k[2];
            bit pixel_e[2];
            int chroma[2];

            // Count edge cases for the runs' coverage checks
            if (raw_p0 < 0)
                coverage.clamp_left++;
            if (raw_p1 > 16 * (2 * pairs - 1))
                coverage.clamp_right++;
            if (raw_q < 0)
                coverage.clamp_top++;
            if (raw_q > 16 * (lines - 1))
                coverage.clamp_bottom++;
            if (column == pairs - 1)
                coverage.last_column_substituted++;
            if (row == lines - 1)
                coverage.last_line_substituted++;

            // Fetch the 2x2 pair neighbourhood
            words[0][0] = memory.word(word_address(base, config_value.stride, column, row));
            words[0][1] = memory.word(word_address(base, config_value.stride, column_next, row));
            words[1][0] = memory.word(word_address(base, config_value.stride, column, row_next));
            words[1][1] = memory.word(word_address(base, config_value.stride, column_next, row_next));
            errors = 0;
            for (int j = 0; j < 2; j++)
                for (int i = 0; i < 2; i++)
                    errors |= memory.beat_error(word_address(base, config_value.stride,
                                                             i ? column_next : column,
                                                             j ? row_next : row) & ~longint'(63));

            // Pixels S0..S3 along each of the two lines
            for (int j = 0; j < 2; j++) begin
                for (int i = 0; i < 2; i++) begin
                    luma[j][2 * i]     = int'(words[j][i][9:0]);
                    luma[j][2 * i + 1] = int'(words[j][i][19:10]);
                    key[j][2 * i]      = int'(words[j][i][49:40]);
                    key[j][2 * i + 1]  = int'(words[j][i][59:50]);
                    flag[j][2 * i]     = words[j][i][60];
                    flag[j][2 * i + 1] = words[j][i][61];
                end
            end

            // Luma, key and edge flag of each pixel
            xi[0] = x0;
            xi[1] = x1;
            for (int p = 0; p < 2; p++) begin
                int k = xi[p] >> 4;
                int f = xi[p] & 15;
                pixel_y[p] = ((16 - f) * (16 - fy) * luma[0][k] + f * (16 - fy) * luma[0][k + 1]
                              + (16 - f) * fy * luma[1][k] + f * fy * luma[1][k + 1] + 128) >> 8;
                pixel_k[p] = ((16 - f) * (16 - fy) * key[0][k] + f * (16 - fy) * key[0][k + 1]
                              + (16 - f) * fy * key[1][k] + f * fy * key[1][k + 1] + 128) >> 8;
                pixel_e[p] = flag[0][k] | ((f > 0) & flag[0][k + 1]) | ((fy > 0) & flag[1][k])
                             | ((f > 0) & (fy > 0) & flag[1][k + 1]);
            end

            // Chroma, sited at the even pixel
            for (int s = 0; s < 2; s++) begin
                int low = 20 + 10 * s;
                int c00 = int'(words[0][0][low +: 10]);
                int c01 = int'(words[0][1][low +: 10]);
                int c10 = int'(words[1][0][low +: 10]);
                int c11 = int'(words[1][1][low +: 10]);
                chroma[s] = ((32 - x0) * (16 - fy) * c00 + x0 * (16 - fy) * c01
                             + (32 - x0) * fy * c10 + x0 * fy * c11 + 256) >> 9;
            end

            result.y0 = pixel_y[0];
            result.y1 = pixel_y[1];
            result.cb = chroma[0];
            result.cr = chroma[1];
            result.k0 = pixel_k[0];
            result.k1 = pixel_k[1];
            result.e0 = pixel_e[0];
            result.e1 = pixel_e[1];
            result.err = errors;
            return result;
        endfunction

        // Line and pair-column ranges that a tile needs, per the window rule
        function void tile_ranges(lane_config_t config_value, int tile_x, int tile_y, int base_x, int base_y,
                                  bit frame_b, output int range[4]);
            int offsets_x[2];
            int offsets_y[2];
            int low_x;
            int high_x;
            int low_y;
            int high_y;
            for (int e = 0; e < 2; e++) begin
                int vx = base_x + (e ? 60 : -60);
                int vy = base_y + (e ? 28 : -28);
                offsets_x[e] = frame_b ? offset_b(vx, config_value.phase) : offset_a(vx, config_value.phase);
                offsets_y[e] = frame_b ? offset_b(vy, config_value.phase) : offset_a(vy, config_value.phase);
            end
            low_x = (offsets_x[0] < offsets_x[1]) ? offsets_x[0] : offsets_x[1];
            high_x = (offsets_x[0] < offsets_x[1]) ? offsets_x[1] : offsets_x[0];
            low_y = (offsets_y[0] < offsets_y[1]) ? offsets_y[0] : offsets_y[1];
            high_y = (offsets_y[0] < offsets_y[1]) ? offsets_y[1] : offsets_y[0];
            range[0] = clamp(16 * tile_y + (low_y >>> 4), 0, 16 * config_value.height - 1);
            range[1] = clamp(16 * tile_y + 15 + (high_y >>> 4) + 1, 0, 16 * config_value.height - 1);
            range[2] = clamp((512 * tile_x + low_x) >>> 5, 0, 16 * config_value.width - 1);
            range[3] = clamp(((512 * tile_x + 32 * 15 + 16 + high_x) >>> 5) + 1, 0, 16 * config_value.width - 1);
        endfunction

        function void register_region(bit frame_b, lane_config_t config_value);
            frame_region_t region;
            region.lane = lane;
            region.frame_b = frame_b;
            region.base = frame_b ? config_value.base_b : config_value.base_a;
            region.stride = config_value.stride;
            region.pair_columns = 16 * config_value.width;
            region.lines = 16 * config_value.height;
            new_regions.push_back(region);
        endfunction

        // Join the tile's lines to those of each group it reads. A tile whose
        // first line lies above that of the tile before it, with the group's
        // lines still within 32, moves the range back into resident lines.
        function void note_group_lines(longint base, int range[4]);
            for (int group = range[2] >> 3; group <= range[3] >> 3; group++) begin
                longint key = base + 64 * longint'(group);
                if (group_low.exists(key)) begin
                    int low = (range[0] < group_low[key]) ? range[0] : group_low[key];
                    int high = (range[1] > group_high[key]) ? range[1] : group_high[key];
                    if (range[0] < group_first[key] && high - low < 32)
                        coverage.line_returns++;
                    group_low[key] = low;
                    group_high[key] = high;
                end else begin
                    group_low[key] = range[0];
                    group_high[key] = range[1];
                end
                group_first[key] = range[0];
            end
        endfunction

        // Lines of a frame's groups that its tiles read, counted once each
        function int union_loads(longint base, int pair_columns);
            int total = 0;
            for (int group = 0; group < pair_columns / 8; group++) begin
                longint key = base + 64 * longint'(group);
                if (group_low.exists(key))
                    total += group_high[key] - group_low[key] + 1;
            end
            return total;
        endfunction

        // Expected words of one tile, in output order
        function void build_tile();
            lane_config_t config_value = pending;
            int tile_x = int'(header[57:50]);
            int tile_y = int'(header[49:42]);
            int base_x = sign_extend(longint'(header[41:29]), 13);
            int base_y = sign_extend(longint'(header[28:17]), 12);
            int phase = config_value.phase;
            int prim_x[8];
            int prim_y[8];
            int back_x[8];
            int back_y[8];
            int disagreement[8];

            if (tile_x == 0 && tile_y == 0) begin
                frame_count++;
                headers_at_origin++;
                previous_valid = 0;
            end
            register_region(0, config_value);
            register_region(1, config_value);
            coverage.tiles++;

            // Window fit against the previous tile of the strip
            for (int f = 0; f < 2; f++) begin
                int range[4];
                tile_ranges(config_value, tile_x, tile_y, base_x, base_y, f[0], range);
                tile_loads[f] = (range[1] - range[0] + 1) * ((range[3] >> 3) - (range[2] >> 3) + 1);
                note_group_lines(f ? config_value.base_b : config_value.base_a, range);
                // Lines must fit together; columns slide by a tile, so a shift of
                // more than half the window beyond that cannot be loaded ahead
                if (previous_valid && previous_tile_y == tile_y && previous_tile_x == tile_x - 1) begin
                    int low_line = (range[0] < previous_range[f][0]) ? range[0] : previous_range[f][0];
                    int high_line = (range[1] > previous_range[f][1]) ? range[1] : previous_range[f][1];
                    int column_shift = range[2] - previous_range[f][2] - 16;
                    if (high_line - low_line + 1 > 32 || column_shift > 16 || column_shift < -16)
                        coverage.window_overflows++;
                end
                for (int i = 0; i < 4; i++)
                    previous_range[f][i] = range[i];
            end
            previous_valid = 1;
            previous_tile_x = tile_x;
            previous_tile_y = tile_y;

            // Clamp candidate offsets and take the disagreement
            for (int b = 0; b < 8; b++) begin
                int raw[4];
                raw[0] = sign_extend(longint'(blocks[b][57:51]), 7);
                raw[1] = sign_extend(longint'(blocks[b][50:45]), 6);
                raw[2] = sign_extend(longint'(blocks[b][44:38]), 7);
                raw[3] = sign_extend(longint'(blocks[b][37:32]), 6);
                prim_x[b] = clamp(raw[0], -60, 60);
                prim_y[b] = clamp(raw[1], -28, 28);
                back_x[b] = clamp(raw[2], -60, 60);
                back_y[b] = clamp(raw[3], -28, 28);
                if (prim_x[b] != raw[0] || prim_y[b] != raw[1] || back_x[b] != raw[2] || back_y[b] != raw[3])
                    coverage.offsets_clamped++;
                disagreement[b] = abs_value(prim_x[b] - back_x[b]) + abs_value(prim_y[b] - back_y[b]);
            end

            for (int n = 0; n < 256; n++) begin
                int column_in_tile = n / 16;
                int line_in_tile = n % 16;
                int b = (line_in_tile / 8) * 4 + column_in_tile / 4;
                int pair_x = 16 * tile_x + column_in_tile;
                int line_y = 16 * tile_y + line_in_tile;
                int vx[2];
                int vy[2];
                interp_t value[2][2];
                bit edge_any;
                int key_a;
                int key_b;
                int occlusion_class;
                int candidate;
                int weight;
                bit edge0;
                bit edge1;
                logic [65:0] out_word;
                word_tag_t tag;

                vx[0] = base_x + prim_x[b];
                vy[0] = base_y + prim_y[b];
                vx[1] = base_x + back_x[b];
                vy[1] = base_y + back_y[b];
                for (int c = 0; c < 2; c++) begin
                    value[c][0] = interpolate(config_value, 0, offset_a(vx[c], phase), offset_a(vy[c], phase),
                                              pair_x, line_y);
                    value[c][1] = interpolate(config_value, 1, offset_b(vx[c], phase), offset_b(vy[c], phase),
                                              pair_x, line_y);
                end

                // Classify from the primary candidate
                edge_any = value[0][0].e0 | value[0][0].e1 | value[0][1].e0 | value[0][1].e1;
                key_a = value[0][0].k0 + value[0][0].k1;
                key_b = value[0][1].k0 + value[0][1].k1;
                occlusion_class = CLASS_NORMAL;
                if (disagreement[b] > config_value.t_dis && edge_any) begin
                    if (key_a > key_b + config_value.t_key)
                        occlusion_class = CLASS_COVERED;
                    else if (key_b > key_a + config_value.t_key)
                        occlusion_class = CLASS_UNCOVERED;
                    else if (key_a == key_b + config_value.t_key || key_b == key_a + config_value.t_key)
                        coverage.normal_key_tie++;
                end else if (disagreement[b] <= config_value.t_dis) begin
                    coverage.normal_below_dis++;
                end else begin
                    coverage.normal_no_edge++;
                end
                coverage.classes[occlusion_class]++;

                candidate = (occlusion_class == CLASS_NORMAL) ? 0 : 1;
                weight = (occlusion_class == CLASS_NORMAL) ? phase : (occlusion_class == CLASS_COVERED) ? 0 : 64;
                case (occlusion_class)
                    CLASS_COVERED: begin
                        edge0 = value[1][0].e0;
                        edge1 = value[1][0].e1;
                    end
                    CLASS_UNCOVERED: begin
                        edge0 = value[1][1].e0;
                        edge1 = value[1][1].e1;
                    end
                    default: begin
                        edge0 = value[0][0].e0 | value[0][1].e0;
                        edge1 = value[0][0].e1 | value[0][1].e1;
                    end
                endcase

                // Blend and pack the output word
                out_word[9:0]   = 10'(blend(value[candidate][0].y0, value[candidate][1].y0, weight));
                out_word[19:10] = 10'(blend(value[candidate][0].y1, value[candidate][1].y1, weight));
                out_word[29:20] = 10'(blend(value[candidate][0].cb, value[candidate][1].cb, weight));
                out_word[39:30] = 10'(blend(value[candidate][0].cr, value[candidate][1].cr, weight));
                out_word[49:40] = 10'(blend(value[candidate][0].k0, value[candidate][1].k0, weight));
                out_word[59:50] = 10'(blend(value[candidate][0].k1, value[candidate][1].k1, weight));
                out_word[60] = edge0;
                out_word[61] = edge1;
                out_word[62] = (occlusion_class != CLASS_NORMAL);
                out_word[63] = (n == 0 && tile_x == 0 && tile_y == 0);
                out_word[64] = (n == 0 && tile_x == 0);
                out_word[65] = value[0][0].err | value[0][1].err | value[1][0].err | value[1][1].err;
                if (out_word[65])
                    coverage.error_words++;
                else
                    coverage.clean_words++;
                coverage.words++;

                tag.frame = frame_count;
                tag.tile_x = tile_x;
                tag.tile_y = tile_y;
                tag.index = n;
                tag.frame_last = (n == 255 && tile_x == config_value.width - 1 && tile_y == config_value.height - 1);
                tag.occlusion_class = occlusion_class;
                expected.push_back(out_word);
                tags.push_back(tag);
            end
        endfunction
    endclass

    // The vector stream as the distributor splits it
    class stream_model;
        lane_model lanes[CHANNELS];
        source_memory memory;
        model_coverage coverage;
        int steer_map[CHANNELS];
        int dropped_words;

        function new(source_memory source);
            memory = source;
            coverage = new();
            for (int n = 0; n < LANES; n++)
                lanes[n] = new(n, source, coverage);
            reset();
        endfunction

        function void reset();
            for (int n = 0; n < LANES; n++) begin
                lanes[n].reset();
                steer_map[n] = n;
            end
            dropped_words = 0;
        endfunction

        // Returns 1 for a steering word, which the caller applies to the links
        function bit accept(logic [63:0] data);
            int kind = int'(data[63:61]);
            int channel = int'(data[60:58]);
            if (kind == KIND_CONFIG && int'(data[57:54]) == REG_STEER) begin
                for (int n = 0; n < LANES; n++)
                    steer_map[n] = int'(data[3 * n +: 3]);
                return 1;
            end
            if (kind > KIND_BLOCK || channel >= LANES) begin
                dropped_words++;
                return 0;
            end
            lanes[channel].accept(data);
            return 0;
        endfunction
    endclass

    // Word builders for the stream
    function automatic logic [63:0] config_word(int channel, int index, longint unsigned value);
        logic [63:0] data = '0;
        data[63:61] = 3'(KIND_CONFIG);
        data[60:58] = 3'(channel);
        data[57:54] = 4'(index);
        data[39:0] = value[39:0];
        return data;
    endfunction

    function automatic logic [63:0] tile_word(int channel, int tile_x, int tile_y, int base_x, int base_y);
        logic [63:0] data = '0;
        data[63:61] = 3'(KIND_TILE);
        data[60:58] = 3'(channel);
        data[57:50] = 8'(tile_x);
        data[49:42] = 8'(tile_y);
        data[41:29] = 13'(base_x);
        data[28:17] = 12'(base_y);
        return data;
    endfunction

    function automatic logic [63:0] block_word(int channel, int prim_dx, int prim_dy, int back_dx, int back_dy);
        logic [63:0] data = '0;
        data[63:61] = 3'(KIND_BLOCK);
        data[60:58] = 3'(channel);
        data[57:51] = 7'(prim_dx);
        data[50:45] = 6'(prim_dy);
        data[44:38] = 7'(back_dx);
        data[37:32] = 6'(back_dy);
        return data;
    endfunction

    function automatic longint unsigned geometry_value(longint stride, int width, int height);
        longint unsigned value = 0;
        value[19:6] = 14'(stride >> 6);
        value[27:20] = 8'(width);
        value[35:28] = 8'(height);
        return value;
    endfunction

    function automatic longint unsigned thresh_value(int t_dis, int t_key);
        longint unsigned value = 0;
        value[7:0] = 8'(t_dis);
        value[18:8] = 11'(t_key);
        return value;
    endfunction

endpackage

// Whimbrel-MCI testbench stimulus and scoreboard

package mci_tb_pkg;

    import mci_model_pkg::*;

    // Random numbers (xorshift, the same in every simulator)
    class bench_random;
        longint unsigned state;

        function new(longint unsigned seed);
            state = mix64(seed + 64'h5bd1e995);
        endfunction

        function longint unsigned next();
            state ^= state << 13;
            state ^= state >> 7;
            state ^= state << 17;
            return state;
        endfunction

        function int pick(int low, int high);
            longint unsigned span = longint'(high - low + 1);
            return low + int'(next() % span);
        endfunction

        function bit chance(int percent);
            return pick(0, 99) < percent;
        endfunction
    endclass

    // Address plan: each channel owns 256 MB, each frame slot 4 MB, frame B in odd slots
    function automatic longint frame_address(int channel, int slot);
        return 40'h20_0000_0000 + (longint'(channel) << 28) + (longint'(slot) << 22);
    endfunction

    // Flat key areas: a channel given a key gets that key in every pixel of
    // the frame, so that the key sums and their threshold ties are exact
    class occlusion_memory extends source_memory;
        int key_a[CHANNELS];
        int key_b[CHANNELS];

        function new(longint unsigned seed);
            super.new(seed);
            for (int n = 0; n < LANES; n++) begin
                key_a[n] = -1;
                key_b[n] = -1;
            end
        endfunction

        virtual function logic [63:0] word(longint address);
            logic [63:0] value = super.word(address);
            int channel = int'((address >> 28) & 7);
            bit frame_b = address[22];
            int key = frame_b ? key_b[channel] : key_a[channel];
            if (key >= 0) begin
                value[49:40] = 10'(key);
                value[59:50] = 10'(key);
            end
            return value;
        endfunction
    endclass

    typedef struct {
        int width;
        int height;
        longint stride;
        int phase;
        int t_dis;
        int t_key;
        int base_x;
        int base_y;
        int zoom_x;
        int zoom_y;
        int tilt_x;
        int tilt_y;
        int jitter;
        int spread_x;
        int spread_y;
        int wild_percent;
        int slot;
        int phase_tile;
        int phase_later;
        int thresh_tile;
        int t_dis_later;
        int t_key_later;
        int jump_tile;
        int jump_x;
        int jump_y;
        int jump_back_tile;
        int fixed_disagreement;
        int swing_y;
        int alternate_y;
        bit extreme_dy;
        bit corner;
        bit send_phase;
        bit send_thresh;
        bit send_frames;
        bit send_geometry;
        longint address_offset;
    } scene_t;

    // Vector stream words, built per channel and then interleaved
    class stimulus;
        bench_random random;
        logic [63:0] channel_words[CHANNELS][$];
        int channel_chunks[CHANNELS][$];
        logic [63:0] stream[$];

        function new(bench_random source);
            random = source;
        endfunction

        function scene_t default_scene();
            scene_t scene;
            scene.width = 3;
            scene.height = 2;
            scene.stride = 0;
            scene.phase = random.pick(0, 63);
            scene.t_dis = random.pick(20, 60);
            scene.t_key = random.pick(100, 400);
            scene.base_x = random.pick(-40, 40);
            scene.base_y = random.pick(-20, 20);
            scene.zoom_x = random.pick(-6, 6);
            scene.zoom_y = random.pick(-3, 3);
            scene.tilt_x = random.pick(-3, 3);
            scene.tilt_y = random.pick(-4, 4);
            scene.jitter = 3;
            scene.spread_x = 60;
            scene.spread_y = 28;
            scene.wild_percent = 5;
            scene.slot = 0;
            scene.phase_tile = -1;
            scene.phase_later = 0;
            scene.thresh_tile = -1;
            scene.t_dis_later = 0;
            scene.t_key_later = 0;
            scene.jump_tile = -1;
            scene.jump_x = 0;
            scene.jump_y = 0;
            scene.jump_back_tile = -1;
            scene.fixed_disagreement = -1;
            scene.swing_y = 0;
            scene.alternate_y = 0;
            scene.extreme_dy = 0;
            scene.corner = 0;
            scene.send_phase = 1;
            scene.send_thresh = 1;
            scene.send_frames = 1;
            scene.send_geometry = 1;
            scene.address_offset = 0;
            return scene;
        endfunction

        // Fill the bits that the interface marks as ignored
        function logic [63:0] noisy(logic [63:0] data);
            logic [63:0] mask = '0;
            case (int'(data[63:61]))
                KIND_CONFIG: begin
                    mask[53:40] = '1;
                    case (int'(data[57:54]))
                        REG_PHASE: mask[39:6] = '1;
                        REG_THRESH: mask[39:19] = '1;
                        REG_BASE_A, REG_BASE_B: mask[5:0] = '1;
                        REG_GEOMETRY: begin
                            mask[39:36] = '1;
                            mask[5:0] = '1;
                        end
                        REG_STEER: mask[39:24] = '1;
                        default: ;
                    endcase
                end
                KIND_TILE: mask[16:0] = '1;
                KIND_BLOCK: mask[31:0] = '1;
                default: ;
            endcase
            return data | (random.next() & mask);
        endfunction

        function int candidate_offset(int spread, int bound, int field_low, int field_high, int wild_percent);
            if (random.chance(wild_percent))
                return random.chance(50) ? random.pick(bound + 1, field_high) : random.pick(field_low, -bound - 1);
            return random.pick(-spread, spread);
        endfunction

        // One frame of a channel: its configuration words, then its tiles in
        // raster order, each tile a chunk with the words in front of it
        function void add_frame(int channel, scene_t scene);
            longint stride = (scene.stride > 0) ? scene.stride : 16 * scene.width * 8 + 64 * random.pick(1, 3);
            int open_words = 0;
            int tile_index = 0;
            if (scene.send_frames) begin
                longint base_a = frame_address(channel, 2 * scene.slot) + scene.address_offset + random.pick(0, 63);
                longint base_b = frame_address(channel, 2 * scene.slot + 1) + scene.address_offset;
                channel_words[channel].push_back(noisy(config_word(channel, REG_BASE_A, base_a)));
                channel_words[channel].push_back(noisy(config_word(channel, REG_BASE_B, base_b)));
                open_words += 2;
                if (scene.send_geometry) begin
                    channel_words[channel].push_back(noisy(config_word(channel, REG_GEOMETRY,
                                                                 geometry_value(stride, scene.width, scene.height))));
                    open_words++;
                end
            end
            if (scene.send_phase) begin
                channel_words[channel].push_back(noisy(config_word(channel, REG_PHASE, scene.phase)));
                open_words++;
            end
            if (scene.send_thresh) begin
                channel_words[channel].push_back(noisy(config_word(channel, REG_THRESH, thresh_value(scene.t_dis, scene.t_key))));
                open_words++;
            end
            for (int tile_y = 0; tile_y < scene.height; tile_y++) begin
                for (int tile_x = 0; tile_x < scene.width; tile_x++) begin
                    int base_x = scene.base_x + scene.zoom_x * tile_x + scene.tilt_x * tile_y
                                 + random.pick(-scene.jitter, scene.jitter);
                    int base_y = scene.base_y + scene.tilt_y * tile_x + scene.zoom_y * tile_y
                                 + random.pick(-scene.jitter, scene.jitter) + random.pick(-scene.swing_y, scene.swing_y)
                                 + ((tile_index % 2 == 1) ? scene.alternate_y : 0);
                    if (tile_index == scene.phase_tile) begin
                        channel_words[channel].push_back(noisy(config_word(channel, REG_PHASE, scene.phase_later)));
                        open_words++;
                    end
                    if (tile_index == scene.thresh_tile) begin
                        channel_words[channel].push_back(noisy(config_word(channel, REG_THRESH,
                                                                     thresh_value(scene.t_dis_later, scene.t_key_later))));
                        open_words++;
                    end
                    if (scene.jump_tile >= 0 && tile_index >= scene.jump_tile
                        && (scene.jump_back_tile < 0 || tile_index < scene.jump_back_tile)) begin
                        base_x += scene.jump_x;
                        base_y += scene.jump_y;
                    end
                    channel_words[channel].push_back(noisy(tile_word(channel, tile_x, tile_y, base_x, base_y)));
                    for (int b = 0; b < 8; b++)
                        channel_words[channel].push_back(noisy(candidate_block(channel, scene, b)));
                    open_words += 9;
                    channel_chunks[channel].push_back(open_words);
                    open_words = 0;
                    tile_index++;
                end
            end
        endfunction

        function logic [63:0] candidate_block(int channel, scene_t scene, int block);
            int prim_dx = candidate_offset(scene.spread_x, 60, -64, 63, scene.wild_percent);
            int prim_dy = candidate_offset(scene.spread_y, 28, -32, 31, scene.wild_percent);
            int back_dx = candidate_offset(scene.spread_x, 60, -64, 63, scene.wild_percent);
            int back_dy = candidate_offset(scene.spread_y, 28, -32, 31, scene.wild_percent);
            if (scene.extreme_dy) begin
                // Top row mostly up, bottom row mostly down, at the bound or clamped to it
                prim_dy = extreme_offset(28, -32, 31, (block < 4) == random.chance(80));
                back_dy = extreme_offset(28, -32, 31, random.chance(50));
            end
            if (scene.corner) begin
                // Both candidates at the upper right bound, so each pair reads the top line and right end of the range
                prim_dx = 60;
                prim_dy = -28;
                back_dx = 60;
                back_dy = -28;
            end
            if (scene.fixed_disagreement >= 0) begin
                // Alternate blocks at the threshold and one above it
                prim_dx = random.pick(-20, 20);
                prim_dy = random.pick(-8, 8);
                back_dx = prim_dx + scene.fixed_disagreement + (block & 1);
                back_dy = prim_dy;
            end
            return block_word(channel, prim_dx, prim_dy, back_dx, back_dy);
        endfunction

        function int extreme_offset(int bound, int field_low, int field_high, bit up);
            if (random.chance(60))
                return up ? -bound : bound;
            return up ? random.pick(field_low, -bound) : random.pick(bound, field_high);
        endfunction

        // Move the channels' chunks onto the stream, one chunk per channel in turn
        function void interleave(bit shuffle);
            bit remaining = 1;
            while (remaining) begin
                int start = shuffle ? random.pick(0, LANES - 1) : 0;
                remaining = 0;
                for (int k = 0; k < LANES; k++) begin
                    int channel = (start + k) % LANES;
                    if (channel_chunks[channel].size() > 0) begin
                        int count = channel_chunks[channel].pop_front();
                        for (int w = 0; w < count; w++)
                            stream.push_back(channel_words[channel].pop_front());
                        remaining = 1;
                    end
                end
            end
        endfunction

        // Configuration words after a channel's last tile, for a frame that
        // does not follow
        function void add_trailing_config(int channel, int index, longint unsigned value);
            channel_words[channel].push_back(noisy(config_word(channel, index, value)));
            channel_chunks[channel].push_back(1);
        endfunction

        // One word of the heavy channels in turn, then two of the others in
        // turn, so that the word two places behind a held word of a heavy
        // channel belongs to another channel
        function void interleave_behind(int heavy);
            int next_heavy = 0;
            int next_light = 0;
            bit remaining = 1;
            while (remaining) begin
                remaining = 0;
                for (int k = 0; k < heavy; k++) begin
                    int channel = (next_heavy + k) % heavy;
                    if (channel_words[channel].size() > 0) begin
                        stream.push_back(channel_words[channel].pop_front());
                        next_heavy = channel + 1;
                        remaining = 1;
                        break;
                    end
                end
                for (int i = 0; i < 2; i++) begin
                    for (int k = 0; k < LANES - heavy; k++) begin
                        int channel = heavy + (next_light + k) % (LANES - heavy);
                        if (channel_words[channel].size() > 0) begin
                            stream.push_back(channel_words[channel].pop_front());
                            next_light = channel - heavy + 1;
                            remaining = 1;
                            break;
                        end
                    end
                end
            end
            for (int n = 0; n < LANES; n++)
                channel_chunks[n].delete();
        endfunction

        // A tile for a channel that the build does not have, which the distributor drops
        function void push_missing_channel_tile(int channel);
            stream.push_back(noisy(config_word(channel, REG_PHASE, random.pick(0, 63))));
            stream.push_back(noisy(tile_word(channel, 0, 0, 0, 0)));
            for (int b = 0; b < 8; b++)
                stream.push_back(noisy(block_word(channel, 0, 0, 0, 0)));
        endfunction

        function void push_steer(int map[CHANNELS]);
            longint unsigned value = 0;
            for (int n = 0; n < LANES; n++)
                value[3 * n +: 3] = 3'(map[n]);
            stream.push_back(noisy(config_word(random.pick(0, CHANNELS - 1), REG_STEER, value)));
        endfunction

        // Words of unused kinds anywhere, ignored registers between tiles
        function void sprinkle_unused(int count);
            for (int i = 0; i < count; i++) begin
                int position = random.pick(1, stream.size() - 1);
                logic [63:0] junk = random.next();
                if (random.chance(50)) begin
                    junk[63:61] = 3'(random.pick(3, 7));
                end else begin
                    junk[63:61] = 3'(KIND_CONFIG);
                    junk[57:54] = 4'(random.pick(6, 15));
                    while (position < stream.size() && stream[position][63:61] >= 3'(KIND_BLOCK))
                        position++;
                end
                stream.insert(position, junk);
            end
        endfunction

        function void clear();
            stream.delete();
            for (int n = 0; n < LANES; n++) begin
                channel_words[n].delete();
                channel_chunks[n].delete();
            end
        endfunction
    endclass

    // Output links against the model, with the steering rules
    class scoreboard;
        stream_model model;
        int owner[CHANNELS];
        int lane_link[CHANNELS];
        bit in_frame[CHANNELS];
        int sof_sent[CHANNELS];
        bit link_taken[CHANNELS][CHANNELS];
        bit old_link_allowed[CHANNELS];
        int link_lanes[CHANNELS][$];
        longint words_checked;
        string message;

        function new(stream_model reference_model);
            model = reference_model;
            for (int n = 0; n < LANES; n++) begin
                sof_sent[n] = 0;
                for (int k = 0; k < LANES; k++)
                    link_taken[n][k] = 0;
            end
            words_checked = 0;
            reset();
        endfunction

        function void reset();
            for (int n = 0; n < LANES; n++) begin
                owner[n] = n;
                lane_link[n] = n;
                in_frame[n] = 0;
                old_link_allowed[n] = 0;
                link_lanes[n].delete();
            end
        endfunction

        function string describe(logic [65:0] data);
            return $sformatf("Y0 %0d Y1 %0d Cb %0d Cr %0d K0 %0d K1 %0d E %b%b OCC %b SOF %b SOS %b ERR %b",
                             data[9:0], data[19:10], data[29:20], data[39:30], data[49:40], data[59:50],
                             data[61], data[60], data[62], data[63], data[64], data[65]);
        endfunction

        // A lane mid-frame keeps its link; between frames, the lane whose SOF
        // word is next and whose map entry names the link may take it, unless
        // the owner's own entry still names the link
        function int source_lane(int link, logic [65:0] data);
            int current = owner[link];
            int first = -1;
            bit held;
            if (lane_link[current] == link && in_frame[current])
                return current;
            if (lane_link[current] == link && model.lanes[current].expected.size() > 0
                && !model.lanes[current].expected[0][63])
                return current;
            held = lane_link[current] == link && model.steer_map[current] == link;
            for (int n = 0; n < LANES; n++) begin
                if (held && n != current)
                    continue;
                if (model.lanes[n].expected.size() > 0 && model.lanes[n].expected[0][63] && !in_frame[n]
                    && (model.steer_map[n] == link || (old_link_allowed[n] && lane_link[n] == link))) begin
                    if (model.lanes[n].expected[0] === data)
                        return n;
                    if (first < 0)
                        first = n;
                end
            end
            return first;
        endfunction

        // Returns 0 and sets message on a wrong, missing or extra word
        function bit check(int link, logic [65:0] data);
            int lane = source_lane(link, data);
            logic [65:0] want;
            word_tag_t tag;
            if (lane < 0 || model.lanes[lane].expected.size() == 0) begin
                message = $sformatf("link %0d: unexpected word %h (%s)", link, data, describe(data));
                return 0;
            end
            want = model.lanes[lane].expected.pop_front();
            tag = model.lanes[lane].tags.pop_front();
            words_checked++;
            if (want[63]) begin
                old_link_allowed[lane] = 0;
                owner[link] = lane;
                lane_link[lane] = link;
                in_frame[lane] = 1;
                sof_sent[lane]++;
                link_taken[lane][link] = 1;
                link_lanes[link].push_back(lane);
            end
            if (tag.frame_last)
                in_frame[lane] = 0;
            if (data !== want) begin
                message = $sformatf("link %0d lane %0d frame %0d tile (%0d, %0d) pair-column %0d line %0d: got %h, expected %h",
                                    link, lane, tag.frame, tag.tile_x, tag.tile_y, 16 * tag.tile_x + tag.index / 16,
                                    16 * tag.tile_y + tag.index % 16, data, want);
                message = {message, "\n    got      ", describe(data), "\n    expected ", describe(want)};
                return 0;
            end
            return 1;
        endfunction

        function int expected_total();
            int total = 0;
            for (int n = 0; n < LANES; n++)
                total += model.lanes[n].expected.size();
            return total;
        endfunction
    endclass

    // The frames that accepted tiles may read, and where a read falls
    class frame_map;
        frame_region_t regions[$];
        int reads[$];

        function void collect(stream_model model);
            for (int n = 0; n < LANES; n++) begin
                while (model.lanes[n].new_regions.size() > 0) begin
                    frame_region_t region = model.lanes[n].new_regions.pop_front();
                    bit known = 0;
                    foreach (regions[i])
                        if (regions[i].base == region.base && regions[i].stride == region.stride
                            && regions[i].pair_columns == region.pair_columns && regions[i].lines == region.lines
                            && regions[i].lane == region.lane && regions[i].frame_b == region.frame_b)
                            known = 1;
                    if (!known) begin
                        regions.push_back(region);
                        reads.push_back(0);
                    end
                end
            end
        endfunction

        function void clear();
            regions.delete();
            reads.delete();
        endfunction

        function int find(longint address, output int line);
            line = 0;
            foreach (regions[i]) begin
                longint offset = address - regions[i].base;
                longint column_bytes;
                if (offset < 0)
                    continue;
                if (regions[i].stride == 0) begin
                    line = 0;
                    column_bytes = offset;
                end else begin
                    line = int'(offset / regions[i].stride);
                    column_bytes = offset % regions[i].stride;
                end
                if (line < regions[i].lines && column_bytes < 8 * regions[i].pair_columns)
                    return i;
            end
            return -1;
        endfunction
    endclass

endpackage

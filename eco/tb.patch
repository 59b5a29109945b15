--- a/tb/mci_model_pkg.sv
+++ b/tb/mci_model_pkg.sv
@@ -116,6 +116,11 @@
         return (sample_a * (64 - weight) + sample_b * weight + 32) >>> 6;
     endfunction
 
+    // Uncovered pairs: the two candidates' frame B samples mixed by the primary key level (0 to 15)
+    function automatic int key_mix(int primary, int background, int level);
+        return (primary * level + background * (16 - level) + 8) >>> 4;
+    endfunction
+
     function automatic longint unsigned mix64(longint unsigned value);
         longint unsigned x = value + 64'h9E3779B97F4A7C15;
         x = (x ^ (x >> 30)) * 64'hBF58476D1CE4E5B9;
@@ -173,6 +178,7 @@
         int normal_below_dis;
         int normal_no_edge;
         int normal_key_tie;
+        int uncovered_levels[16];
         int clamp_left;
         int clamp_right;
         int clamp_top;
@@ -501,6 +507,7 @@
                 int occlusion_class;
                 int candidate;
                 int weight;
+                int key_level;
                 bit edge0;
                 bit edge1;
                 logic [65:0] out_word;
@@ -537,15 +544,19 @@
                 coverage.classes[occlusion_class]++;
 
                 candidate = (occlusion_class == CLASS_NORMAL) ? 0 : 1;
-                weight = (occlusion_class == CLASS_NORMAL) ? phase : (occlusion_class == CLASS_COVERED) ? 0 : 64;
+                weight = (occlusion_class == CLASS_NORMAL) ? phase : 0;
+                key_level = key_b >> 7;
+                if (occlusion_class == CLASS_UNCOVERED)
+                    coverage.uncovered_levels[key_level]++;
                 case (occlusion_class)
                     CLASS_COVERED: begin
                         edge0 = value[1][0].e0;
                         edge1 = value[1][0].e1;
                     end
                     CLASS_UNCOVERED: begin
-                        edge0 = value[1][1].e0;
-                        edge1 = value[1][1].e1;
+                        // Flags of the primary from level 1 up, of the background at level 0
+                        edge0 = (key_level > 0) ? value[0][1].e0 : value[1][1].e0;
+                        edge1 = (key_level > 0) ? value[0][1].e1 : value[1][1].e1;
                     end
                     default: begin
                         edge0 = value[0][0].e0 | value[0][1].e0;
@@ -554,12 +565,21 @@
                 endcase
 
                 // Blend and pack the output word
-                out_word[9:0]   = 10'(blend(value[candidate][0].y0, value[candidate][1].y0, weight));
-                out_word[19:10] = 10'(blend(value[candidate][0].y1, value[candidate][1].y1, weight));
-                out_word[29:20] = 10'(blend(value[candidate][0].cb, value[candidate][1].cb, weight));
-                out_word[39:30] = 10'(blend(value[candidate][0].cr, value[candidate][1].cr, weight));
-                out_word[49:40] = 10'(blend(value[candidate][0].k0, value[candidate][1].k0, weight));
-                out_word[59:50] = 10'(blend(value[candidate][0].k1, value[candidate][1].k1, weight));
+                if (occlusion_class == CLASS_UNCOVERED) begin
+                    out_word[9:0]   = 10'(key_mix(value[0][1].y0, value[1][1].y0, key_level));
+                    out_word[19:10] = 10'(key_mix(value[0][1].y1, value[1][1].y1, key_level));
+                    out_word[29:20] = 10'(key_mix(value[0][1].cb, value[1][1].cb, key_level));
+                    out_word[39:30] = 10'(key_mix(value[0][1].cr, value[1][1].cr, key_level));
+                    out_word[49:40] = 10'(key_mix(value[0][1].k0, value[1][1].k0, key_level));
+                    out_word[59:50] = 10'(key_mix(value[0][1].k1, value[1][1].k1, key_level));
+                end else begin
+                    out_word[9:0]   = 10'(blend(value[candidate][0].y0, value[candidate][1].y0, weight));
+                    out_word[19:10] = 10'(blend(value[candidate][0].y1, value[candidate][1].y1, weight));
+                    out_word[29:20] = 10'(blend(value[candidate][0].cb, value[candidate][1].cb, weight));
+                    out_word[39:30] = 10'(blend(value[candidate][0].cr, value[candidate][1].cr, weight));
+                    out_word[49:40] = 10'(blend(value[candidate][0].k0, value[candidate][1].k0, weight));
+                    out_word[59:50] = 10'(blend(value[candidate][0].k1, value[candidate][1].k1, weight));
+                end
                 out_word[60] = edge0;
                 out_word[61] = edge1;
                 out_word[62] = (occlusion_class != CLASS_NORMAL);
--- a/tb/mci_tb_pkg.sv
+++ b/tb/mci_tb_pkg.sv
@@ -39,12 +39,14 @@
     class occlusion_memory extends source_memory;
         int key_a[CHANNELS];
         int key_b[CHANNELS];
+        longint key_b_ramp_stride[CHANNELS];
 
         function new(longint unsigned seed);
             super.new(seed);
             for (int n = 0; n < LANES; n++) begin
                 key_a[n] = -1;
                 key_b[n] = -1;
+                key_b_ramp_stride[n] = 0;
             end
         endfunction
 
@@ -53,6 +55,9 @@
             int channel = int'((address >> 28) & 7);
             bit frame_b = address[22];
             int key = frame_b ? key_b[channel] : key_a[channel];
+            // Frame B ramp: line L keyed 64 (L mod 16) + 8, so each 16 lines step through every key level
+            if (frame_b && key_b_ramp_stride[channel] > 0)
+                key = 64 * (int'((address & 40'h3F_FFFF) / key_b_ramp_stride[channel]) % 16) + 8;
             if (key >= 0) begin
                 value[49:40] = 10'(key);
                 value[59:50] = 10'(key);
--- a/tb/mci_tb.sv
+++ b/tb/mci_tb.sv
@@ -672,6 +672,12 @@
                  c.classes[CLASS_NORMAL], c.classes[CLASS_COVERED], c.classes[CLASS_UNCOVERED]);
         $display("model: normal below T_dis %0d, without edge %0d, key tie %0d; clamped offsets %0d",
                  c.normal_below_dis, c.normal_no_edge, c.normal_key_tie, c.offsets_clamped);
+        begin
+            string levels = "";
+            foreach (c.uncovered_levels[level])
+                levels = {levels, $sformatf(" %0d", c.uncovered_levels[level])};
+            $display("model: uncovered pairs by key level 0 to 15:%s", levels);
+        end
         $display("model: clamps left %0d right %0d top %0d bottom %0d; last column %0d, last line %0d",
                  c.clamp_left, c.clamp_right, c.clamp_top, c.clamp_bottom, c.last_column_substituted,
                  c.last_line_substituted);
@@ -1131,7 +1137,9 @@
         flat_keys.key_b[1] = 450;
         flat_keys.key_a[2] = 300;
         flat_keys.key_b[2] = 700;
-        for (int channel = 0; channel < 4; channel++) begin
+        flat_keys.key_a[4] = 0;
+        flat_keys.key_b_ramp_stride[4] = 512;
+        for (int channel = 0; channel < 5; channel++) begin
             scene = stim.default_scene();
             scene.width = 3;
             scene.height = 2;
@@ -1157,6 +1165,12 @@
                     scene.t_dis_later = 0;
                     scene.t_key_later = 799;
                 end
+                4: begin
+                    // Frame A key zero, frame B keys ramped by line: uncovered pairs at every key level
+                    scene.t_dis = 0;
+                    scene.t_key = 0;
+                    scene.stride = 512;
+                end
                 default: begin
                     scene.t_dis = 0;
                     scene.t_key = 0;
@@ -1171,6 +1185,8 @@
         require(model.coverage.normal_key_tie > 0, "key sums exactly at the threshold");
         require(model.coverage.normal_below_dis > 0, "disagreement at or below T_dis");
         require(model.coverage.normal_no_edge > 0, "disagreement without key edge");
+        for (int level = 0; level < 16; level++)
+            require(model.coverage.uncovered_levels[level] > 0, $sformatf("uncovered pairs at key level %0d", level));
     endtask
 
     task automatic run_lanebunch();
--- a/tb/unit/mci_occlusion_tb.sv
+++ b/tb/unit/mci_occlusion_tb.sv
@@ -85,10 +85,11 @@
             result.sel_b  = background_b;
             result.weight = 7'd0;
         end else if (uncovered) begin
+            // The primary's frame B goes to the blend's frame A input, weighted by its key level.
             uncovered_count++;
-            result.sel_a  = background_a;
+            result.sel_a  = primary_b;
             result.sel_b  = background_b;
-            result.weight = 7'd64;
+            result.weight = 7'(64 - 4 * (key_b >> 7));
         end else begin
             normal_count++;
             result.sel_a  = primary_a;

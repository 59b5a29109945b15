--- a/rtl/mci_occlusion.sv
+++ b/rtl/mci_occlusion.sv
@@ -82,6 +82,16 @@
     assign covered   = occluding && (primary_key_a_excess > $signed({1'b0, t_key}));
     assign uncovered = occluding && (primary_key_b_excess > $signed({1'b0, t_key}));
 
+    // Uncovered pairs mix the two candidates' frame B interpolants by the primary key at 4 bits. The blend
+    // takes the primary's as its frame A input, with weight 64 - 4 k4, so the blend itself stays as it is.
+    logic [10:0] primary_key_total_b;
+    logic [3:0]  primary_key_level;
+    logic [6:0]  uncovered_weight;
+
+    assign primary_key_total_b = 11'(primary_b[49:40]) + 11'(primary_b[59:50]);
+    assign primary_key_level   = primary_key_total_b[10:7];
+    assign uncovered_weight    = 7'd64 - {1'b0, primary_key_level, 2'b00};
+
     logic background_clk;
 
     mci_clock_gate u_gate_background (
@@ -100,10 +110,10 @@
     logic        class_sos;
 
     always_ff @(posedge background_clk) begin
-        background_a   <= interp_a;
+        background_a   <= uncovered ? primary_b : interp_a;
         background_b   <= interp_b;
         class_occluded <= covered || uncovered;
-        class_weight   <= uncovered ? 7'd64 : (covered ? 7'd0 : {1'b0, phase});
+        class_weight   <= uncovered ? uncovered_weight : (covered ? 7'd0 : {1'b0, phase});
         class_error    <= primary_error | interp_a[62] | interp_b[62];
         class_sof      <= sof;
         class_sos      <= sos;

diff -ruN a/rtl/dfe_equalizer.v b/rtl/dfe_equalizer.v
--- a/rtl/dfe_equalizer.v
+++ b/rtl/dfe_equalizer.v
@@ -17,8 +17,8 @@
     input  wire         slot_group_start,
     input  wire         slot_training,
 
-    input  wire         update_valid,
-    input  wire         update_half,
+    input  wire         update_valid_next,
+    input  wire         update_half_next,
     input  wire         update_load,
     input  wire [119:0] update_values,
 
@@ -175,6 +175,16 @@
         for (lane = 0; lane < 4; lane = lane + 1) begin : ff
             wire [79:0] window;
             wire [79:0] regressors;
+            reg         own_write;
+
+            // register the lane's write enable from the interpolator's next state
+            always @(posedge clk or negedge rst_n) begin
+                if (!rst_n) begin
+                    own_write <= 1'b0;
+                end else begin
+                    own_write <= update_valid_next & ~update_half_next;
+                end
+            end
 
             // take the sample of f_8l before the shift in cycle 0 and the others after it
             if (lane == 0) begin : newest
@@ -201,7 +211,7 @@
                 .start        (start),
                 .read_select  (read_select[7:0]),
                 .write_select (write_select[7:0]),
-                .write_enable (update_valid & ~update_half),
+                .write_enable (own_write),
                 .write_load   (update_load),
                 .write_value  (update_values[15 * lane +: 15]),
                 .apply_enable (apply_enable),
@@ -226,6 +236,16 @@
             localparam TAP_COUNT = (FB_TAPS - 9 * lane < 9) ? FB_TAPS - 9 * lane : 9;
 
             wire [35:0] window;
+            reg         own_write;
+
+            // register the lane's write enable from the interpolator's next state
+            always @(posedge clk or negedge rst_n) begin
+                if (!rst_n) begin
+                    own_write <= 1'b0;
+                end else begin
+                    own_write <= update_valid_next & (update_half_next == (LANE >= 8));
+                end
+            end
 
             for (position = 0; position < 12; position = position + 1) begin : window_wires
                 if (9 * lane - 1 + position >= 0 && 9 * lane - 1 + position < FB_TAPS + 2) begin : used
@@ -245,7 +265,7 @@
                 .start            (start),
                 .read_select      (read_select),
                 .write_select     (write_select[TAP_COUNT - 1:0]),
-                .write_enable     (update_valid & (update_half == (LANE >= 8))),
+                .write_enable     (own_write),
                 .write_load       (update_load),
                 .write_value      (update_values[15 * (LANE % 8) +: 15]),
                 .apply_enable     (apply_enable),
diff -ruN a/rtl/dfe_interpolator.v b/rtl/dfe_interpolator.v
--- a/rtl/dfe_interpolator.v
+++ b/rtl/dfe_interpolator.v
@@ -43,8 +43,8 @@
     output wire         slot_group_start,
     output wire         slot_training,
 
-    output reg          update_valid,
-    output reg          update_half,
+    output wire         update_valid_next,
+    output wire         update_half_next,
     output reg          update_load,
     output reg  [119:0] update_values
 );
@@ -373,6 +373,8 @@
     endgenerate
 
     // drive the live tap writes in cycles 1 to 9 of slots 0 and 1
+    reg        update_valid;
+    reg        update_half;
     reg  [3:0] update_step;
     wire       update_now = slot_start & ((opens_now & (next_action != ACTION_HOLD))
                                         | (opened_before & (late_action != ACTION_HOLD)));
@@ -403,6 +405,12 @@
         end
     end
 
+    // pass the next write state to the lanes
+    // Each lane registers its own write enable from these two unregistered outputs, so that the enable
+    // equals update_valid and the half compare cycle by cycle but reaches the tap adder straight from a flop.
+    assign update_valid_next = ~start & (update_now | (update_valid & (update_step != 4'd8)));
+    assign update_half_next = update_now ? ~opens_now : update_half;
+
     wire update_clk;
 
     dfe_clock_gate u_update_gate (
diff -ruN a/rtl/mangaba_dfe.v b/rtl/mangaba_dfe.v
--- a/rtl/mangaba_dfe.v
+++ b/rtl/mangaba_dfe.v
@@ -136,8 +136,8 @@
     wire         slot_seg_sync;
     wire         slot_group_start;
     wire         slot_training;
-    wire         update_valid;
-    wire         update_half;
+    wire         update_valid_next;
+    wire         update_half_next;
     wire         update_load;
     wire [119:0] update_values;
 
@@ -367,8 +367,8 @@
         .slot_seg_sync        (slot_seg_sync),
         .slot_group_start     (slot_group_start),
         .slot_training        (slot_training),
-        .update_valid         (update_valid),
-        .update_half          (update_half),
+        .update_valid_next    (update_valid_next),
+        .update_half_next     (update_half_next),
         .update_load          (update_load),
         .update_values        (update_values)
     );
@@ -377,29 +377,29 @@
     dfe_equalizer #(
         .FB_TAPS (FB_TAPS)
     ) u_equalizer (
-        .clk              (clk),
-        .rst_n            (core_rst_n),
-        .scan_en          (scan_en),
-        .run              (run),
-        .start            (start),
-        .track_step       (track_step),
-        .slot_accept      (slot_accept),
-        .slot_valid       (slot_valid),
-        .slot_sample      (slot_sample),
-        .slot_output      (slot_output),
-        .slot_seg_sync    (slot_seg_sync),
-        .slot_group_start (slot_group_start),
-        .slot_training    (slot_training),
-        .update_valid     (update_valid),
-        .update_half      (update_half),
-        .update_load      (update_load),
-        .update_values    (update_values),
-        .out_valid        (out_valid),
-        .out_soft         (out_soft),
-        .out_decision     (out_decision),
-        .out_seg_sync     (out_seg_sync),
-        .out_group_start  (out_group_start),
-        .out_training     (out_training)
+        .clk               (clk),
+        .rst_n             (core_rst_n),
+        .scan_en           (scan_en),
+        .run               (run),
+        .start             (start),
+        .track_step        (track_step),
+        .slot_accept       (slot_accept),
+        .slot_valid        (slot_valid),
+        .slot_sample       (slot_sample),
+        .slot_output       (slot_output),
+        .slot_seg_sync     (slot_seg_sync),
+        .slot_group_start  (slot_group_start),
+        .slot_training     (slot_training),
+        .update_valid_next (update_valid_next),
+        .update_half_next  (update_half_next),
+        .update_load       (update_load),
+        .update_values     (update_values),
+        .out_valid         (out_valid),
+        .out_soft          (out_soft),
+        .out_decision      (out_decision),
+        .out_seg_sync      (out_seg_sync),
+        .out_group_start   (out_group_start),
+        .out_training      (out_training)
     );
 
     // Serve the registers over APB

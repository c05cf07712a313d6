diff -ruN a/rtl/dfe_equalizer.v b/rtl/dfe_equalizer.v
--- a/rtl/dfe_equalizer.v
+++ b/rtl/dfe_equalizer.v
@@ -50,6 +50,30 @@
     wire [8:0] read_select = {slot_cycle[8:1], slot_valid};
     wire [8:0] write_select = slot_cycle[9:1];
 
+    // enable the lanes' clocks around each slot (run record Power breakdown of release 1.5, items 1 and 2)
+    // With no read in this cycle or the one before, each lane's read stage holds zeros, and its nudge
+    // stage the value that the apply register gave at its last load, so the front clock also runs in
+    // the cycle after each load of the apply register, whose gate opens as u_tracking.u_apply_gate's.
+    // The product and sum stages take the read stage's zeros in the next cycle, and hold on them after.
+    reg lanes_read;
+    reg lanes_product;
+    reg lanes_apply;
+
+    always @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            lanes_read <= 1'b0;
+            lanes_product <= 1'b0;
+            lanes_apply <= 1'b0;
+        end else begin
+            lanes_read <= |read_select;
+            lanes_product <= lanes_read;
+            lanes_apply <= slot_accept | ~run;
+        end
+    end
+
+    wire lanes_front = (|read_select) | lanes_read | lanes_apply;
+    wire lanes_back = lanes_read | lanes_product;
+
     // carry the flags of the slot to the decision
     reg [3:0] flags_early;
     reg [3:0] flags_late;
@@ -208,6 +232,8 @@
                 .clk          (clk),
                 .rst_n        (rst_n),
                 .scan_en      (scan_en),
+                .front_enable (lanes_front),
+                .back_enable  (lanes_back),
                 .start        (start),
                 .read_select  (read_select[7:0]),
                 .write_select (write_select[7:0]),
@@ -262,6 +288,8 @@
                 .clk              (clk),
                 .rst_n            (rst_n),
                 .scan_en          (scan_en),
+                .front_enable     (lanes_front),
+                .back_enable      (lanes_back),
                 .start            (start),
                 .read_select      (read_select),
                 .write_select     (write_select[TAP_COUNT - 1:0]),
diff -ruN a/rtl/dfe_fb_lane.v b/rtl/dfe_fb_lane.v
--- a/rtl/dfe_fb_lane.v
+++ b/rtl/dfe_fb_lane.v
@@ -6,6 +6,8 @@
     input  wire                   clk,
     input  wire                   rst_n,
     input  wire                   scan_en,
+    input  wire                   front_enable,
+    input  wire                   back_enable,
     input  wire                   start,
     input  wire             [8:0] read_select,
     input  wire [TAP_COUNT - 1:0] write_select,
@@ -27,11 +29,31 @@
     // weigh the regressor decision as its sample value 16 * L(d) = 32 * (d - 4) + 16
     wire [9:0] regressor_level = {{3{~regressor_selected[2]}}, regressor_selected[1:0], 5'b10000};
 
+    // clock the read stage and the product and sum stages only around a slot
+    // (run record Power breakdown of release 1.5, items 1 and 2: free-running lane flops whose Q changes on 15.5 and 17.2% of cycles)
+    wire front_clk;
+    wire back_clk;
+
+    dfe_clock_gate u_front_gate (
+        .clk       (clk),
+        .enable    (front_enable),
+        .scan_en   (scan_en),
+        .gated_clk (front_clk)
+    );
+
+    dfe_clock_gate u_back_gate (
+        .clk       (clk),
+        .enable    (back_enable),
+        .scan_en   (scan_en),
+        .gated_clk (back_clk)
+    );
+
     dfe_lane_taps #(
         .TAP_COUNT (TAP_COUNT),
         .UNIT_TAP  (9)
     ) u_taps (
         .clk          (clk),
+        .front_clk    (front_clk),
         .rst_n        (rst_n),
         .scan_en      (scan_en),
         .start        (start),
@@ -73,7 +95,7 @@
     reg       use_current;
     reg       first_current;
 
-    always @(posedge clk or negedge rst_n) begin
+    always @(posedge front_clk or negedge rst_n) begin
         if (!rst_n) begin
             decision_current <= 3'd0;
             use_current <= 1'b0;
@@ -96,7 +118,7 @@
     reg signed [16:0] product;
     reg               first_product;
 
-    always @(posedge clk or negedge rst_n) begin
+    always @(posedge back_clk or negedge rst_n) begin
         if (!rst_n) begin
             product <= 17'sd0;
             first_product <= 1'b0;
@@ -109,7 +131,7 @@
     // accumulate over the slot
     wire signed [19:0] sum_base = first_product ? 20'sd0 : lane_sum;
 
-    always @(posedge clk or negedge rst_n) begin
+    always @(posedge back_clk or negedge rst_n) begin
         if (!rst_n) begin
             lane_sum <= 20'sd0;
         end else begin
diff -ruN a/rtl/dfe_ff_lane.v b/rtl/dfe_ff_lane.v
--- a/rtl/dfe_ff_lane.v
+++ b/rtl/dfe_ff_lane.v
@@ -5,6 +5,8 @@
     input  wire               clk,
     input  wire               rst_n,
     input  wire               scan_en,
+    input  wire               front_enable,
+    input  wire               back_enable,
     input  wire               start,
     input  wire         [7:0] read_select,
     input  wire         [7:0] write_select,
@@ -22,11 +24,31 @@
     wire signed [13:0] tap_integer;
     reg          [9:0] regressor_selected;
 
+    // clock the read stage and the product and sum stages only around a slot
+    // (run record Power breakdown of release 1.5, items 1 and 2: free-running lane flops whose Q changes on 15.5 and 17.2% of cycles)
+    wire front_clk;
+    wire back_clk;
+
+    dfe_clock_gate u_front_gate (
+        .clk       (clk),
+        .enable    (front_enable),
+        .scan_en   (scan_en),
+        .gated_clk (front_clk)
+    );
+
+    dfe_clock_gate u_back_gate (
+        .clk       (clk),
+        .enable    (back_enable),
+        .scan_en   (scan_en),
+        .gated_clk (back_clk)
+    );
+
     dfe_lane_taps #(
         .TAP_COUNT (8),
         .UNIT_TAP  (UNIT_TAP)
     ) u_taps (
         .clk          (clk),
+        .front_clk    (front_clk),
         .rst_n        (rst_n),
         .scan_en      (scan_en),
         .start        (start),
@@ -58,7 +80,7 @@
     reg [9:0] sample_current;
     reg       first_current;
 
-    always @(posedge clk or negedge rst_n) begin
+    always @(posedge front_clk or negedge rst_n) begin
         if (!rst_n) begin
             sample_current <= 10'd0;
             first_current <= 1'b0;
@@ -76,7 +98,7 @@
     reg  signed [18:0] product_high;
     reg                first_product;
 
-    always @(posedge clk or negedge rst_n) begin
+    always @(posedge back_clk or negedge rst_n) begin
         if (!rst_n) begin
             product_low <= 19'sd0;
             product_high <= 19'sd0;
@@ -93,7 +115,7 @@
     wire signed [26:0] low_wide = {{8{product_low[18]}}, product_low};
     wire signed [26:0] high_wide = {{3{product_high[18]}}, product_high, 5'd0};
 
-    always @(posedge clk or negedge rst_n) begin
+    always @(posedge back_clk or negedge rst_n) begin
         if (!rst_n) begin
             lane_sum <= 27'sd0;
         end else begin
diff -ruN a/rtl/dfe_lane_taps.v b/rtl/dfe_lane_taps.v
--- a/rtl/dfe_lane_taps.v
+++ b/rtl/dfe_lane_taps.v
@@ -4,6 +4,7 @@
     parameter UNIT_TAP = 9
 ) (
     input  wire                   clk,
+    input  wire                   front_clk,
     input  wire                   rst_n,
     input  wire                   scan_en,
     input  wire                   start,
@@ -35,7 +36,9 @@
         end
     end
 
-    always @(posedge clk or negedge rst_n) begin
+    // The lane's front clock runs on the slot's reads and the cycle after, and after each apply load
+    // (run record Power breakdown of release 1.5, items 1 and 2); the value held between them is the one a free clock would load.
+    always @(posedge front_clk or negedge rst_n) begin
         if (!rst_n) begin
             tap_current <= 18'd0;
         end else begin
@@ -64,7 +67,7 @@
     reg [17:0] nudge_operand;
     reg        nudge_carry;
 
-    always @(posedge clk or negedge rst_n) begin
+    always @(posedge front_clk or negedge rst_n) begin
         if (!rst_n) begin
             nudge_write <= 1'b0;
             nudge_operand <= 18'd0;
diff -ruN a/rtl/dfe_trainer_control.v b/rtl/dfe_trainer_control.v
--- a/rtl/dfe_trainer_control.v
+++ b/rtl/dfe_trainer_control.v
@@ -209,12 +209,36 @@
     // apply the slot's events
     wire fetch_event = (next_state == STATE_WAIT || collect_event) && state == STATE_FETCH;
 
+    // clock the registers that change only on start or a slot start behind one gate
+    // (run record Power breakdown of release 1.5, item 3: free-running trainer control flops whose Q changes on 0.64% of cycles)
+    wire slot_clk;
+
+    dfe_clock_gate u_slot_gate (
+        .clk       (clk),
+        .enable    (start | slot_start),
+        .scan_en   (scan_en),
+        .gated_clk (slot_clk)
+    );
+
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
+            header_wanted <= 1'b0;
+        end else if (start) begin
+            header_wanted <= 1'b0;
+        end else begin
+            if (slot_start && next_header_wanted) begin
+                header_wanted <= 1'b1;
+            end else if (table_read && read_is_header) begin
+                header_wanted <= 1'b0;
+            end
+        end
+    end
+
+    always @(posedge slot_clk or negedge rst_n) begin
+        if (!rst_n) begin
             state <= STATE_IDLE;
             pointer <= 11'd0;
             effect_wait <= 2'd0;
-            header_wanted <= 1'b0;
             run_group_seen <= 1'b0;
             sequences_trained <= 16'd0;
             sequences_lost <= 16'd0;
@@ -222,44 +246,44 @@
             state <= STATE_IDLE;
             pointer <= 11'd0;
             effect_wait <= 2'd0;
-            header_wanted <= 1'b0;
             run_group_seen <= 1'b0;
             sequences_trained <= 16'd0;
             sequences_lost <= 16'd0;
         end else begin
-            if (slot_start && next_header_wanted) begin
-                header_wanted <= 1'b1;
-            end else if (table_read && read_is_header) begin
-                header_wanted <= 1'b0;
+            // the gate opens only on start or a slot start, so every other edge here is a slot start
+            state <= next_state;
+            pointer <= next_pointer;
+            effect_wait <= next_effect_wait;
+            if (lost_event) begin
+                sequences_lost <= sequences_lost + 16'd1;
             end
-            if (slot_start) begin
-                state <= next_state;
-                pointer <= next_pointer;
-                effect_wait <= next_effect_wait;
-                if (lost_event) begin
-                    sequences_lost <= sequences_lost + 16'd1;
-                end
-                if (trained_event) begin
-                    sequences_trained <= sequences_trained + 16'd1;
-                end
-                if (ready_event) begin
-                    run_group_seen <= 1'b0;
-                end else if (in_run && symbol_group_start) begin
-                    run_group_seen <= 1'b1;
-                end
+            if (trained_event) begin
+                sequences_trained <= sequences_trained + 16'd1;
+            end
+            if (ready_event) begin
+                run_group_seen <= 1'b0;
+            end else if (in_run && symbol_group_start) begin
+                run_group_seen <= 1'b1;
             end
         end
     end
 
-    // record the sequence when its header takes effect
-    always @(posedge clk) begin
-        if (slot_start && fetch_event) begin
-            sequence_first <= first_index;
-            sequence_start <= segment_index;
-            sequence_group <= group_count;
-            sequence_count <= header_count;
-            ready_index <= first_index + {10'd0, header_count} + 24'd23;
-        end
+    // record the sequence when its header takes effect, behind its own gate (run record Power breakdown of release 1.5, item 3)
+    wire sequence_clk;
+
+    dfe_clock_gate u_sequence_gate (
+        .clk       (clk),
+        .enable    (slot_start & fetch_event),
+        .scan_en   (scan_en),
+        .gated_clk (sequence_clk)
+    );
+
+    always @(posedge sequence_clk) begin
+        sequence_first <= first_index;
+        sequence_start <= segment_index;
+        sequence_group <= group_count;
+        sequence_count <= header_count;
+        ready_index <= first_index + {10'd0, header_count} + 24'd23;
     end
 
     // read headers and level words from the table
@@ -287,13 +311,30 @@
         end
     end
 
-    always @(posedge clk) begin
-        if (table_request) begin
-            table_address <= header_wanted ? pointer[8:0] : level_address;
-        end
-        if (table_pending[2] && table_is_header[2]) begin
-            header <= table_data[31:0];
-        end
+    // load the table address and the header behind their own gates (run record Power breakdown of release 1.5, item 3)
+    wire table_address_clk;
+    wire header_clk;
+
+    dfe_clock_gate u_table_address_gate (
+        .clk       (clk),
+        .enable    (table_request),
+        .scan_en   (scan_en),
+        .gated_clk (table_address_clk)
+    );
+
+    dfe_clock_gate u_header_gate (
+        .clk       (clk),
+        .enable    (table_pending[2] & table_is_header[2]),
+        .scan_en   (scan_en),
+        .gated_clk (header_clk)
+    );
+
+    always @(posedge table_address_clk) begin
+        table_address <= header_wanted ? pointer[8:0] : level_address;
+    end
+
+    always @(posedge header_clk) begin
+        header <= table_data[31:0];
     end
 
     // keep the sample and level of the next pass
@@ -336,7 +377,8 @@
         end
     end
 
-    always @(posedge clk or negedge rst_n) begin
+    // both positions move only on a slot start, so they take the slot gate's clock
+    always @(posedge slot_clk or negedge rst_n) begin
         if (!rst_n) begin
             replay_position <= 3'd0;
             level_position <= 5'd0;
@@ -354,7 +396,18 @@
         end
     end
 
-    always @(posedge clk) begin
+    // step the replay and level addresses and the history level behind one gate (run record Power breakdown of release 1.5, item 3)
+    wire step_clk;
+
+    dfe_clock_gate u_step_gate (
+        .clk       (clk),
+        .enable    ((slot_start & (collect_event | ready_event)) | replay_read | (table_read & ~read_is_header)
+                    | train_go),
+        .scan_en   (scan_en),
+        .gated_clk (step_clk)
+    );
+
+    always @(posedge step_clk) begin
         if (slot_start && collect_event) begin
             replay_address <= symbol_address + 12'd3;
         end else if (replay_read) begin
@@ -401,8 +454,8 @@
         level_word <= table_data[62:0];
     end
 
-    // step through the passes of a run
-    always @(posedge clk or negedge rst_n) begin
+    // step through the passes of a run, on the slot gate's clock (run record Power breakdown of release 1.5, item 3)
+    always @(posedge slot_clk or negedge rst_n) begin
         if (!rst_n) begin
             prime_left <= 4'd0;
             pass_number <= 15'd0;
@@ -410,8 +463,6 @@
             estimate_started <= 1'b0;
             end_wait <= 2'd0;
             load_pending <= 1'b0;
-            estimate_target <= 1'b0;
-            estimate_done <= 1'b0;
         end else if (start) begin
             prime_left <= 4'd0;
             pass_number <= 15'd0;
@@ -419,33 +470,41 @@
             estimate_started <= 1'b0;
             end_wait <= 2'd0;
             load_pending <= 1'b1;
+        end else begin
+            // the gate opens only on start or a slot start, so every other edge here is a slot start
+            load_pending <= 1'b0;
+            pass_second <= pass_go;
+            if (ready_event) begin
+                prime_left <= 4'd8;
+                pass_number <= 15'd0;
+                estimate_started <= 1'b0;
+            end else if (prime_left != 4'd0) begin
+                prime_left <= prime_left - 4'd1;
+            end
+            if (train_go) begin
+                pass_number <= pass_number + 15'd1;
+                if (estimate_pass) begin
+                    estimate_started <= 1'b1;
+                    end_wait <= 2'd2;
+                end
+            end else if (end_wait != 2'd0) begin
+                end_wait <= end_wait - 2'd1;
+            end
+            if (run_end) begin
+                estimate_started <= 1'b0;
+            end
+        end
+    end
+
+    always @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            estimate_target <= 1'b0;
+            estimate_done <= 1'b0;
+        end else if (start) begin
             estimate_target <= 1'b0;
             estimate_done <= 1'b0;
         end else begin
             estimate_done <= round_done;
-            if (slot_start) begin
-                load_pending <= 1'b0;
-                pass_second <= pass_go;
-                if (ready_event) begin
-                    prime_left <= 4'd8;
-                    pass_number <= 15'd0;
-                    estimate_started <= 1'b0;
-                end else if (prime_left != 4'd0) begin
-                    prime_left <= prime_left - 4'd1;
-                end
-                if (train_go) begin
-                    pass_number <= pass_number + 15'd1;
-                    if (estimate_pass) begin
-                        estimate_started <= 1'b1;
-                        end_wait <= 2'd2;
-                    end
-                end else if (end_wait != 2'd0) begin
-                    end_wait <= end_wait - 2'd1;
-                end
-                if (run_end) begin
-                    estimate_started <= 1'b0;
-                end
-            end
             if (round_done) begin
                 estimate_target <= ~estimate_target;
             end

diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -22,6 +22,7 @@
     "rtl/dfe_ff_lane.v",
     "rtl/dfe_fb_lane.v",
     "rtl/dfe_adder_tree.v",
+    "rtl/dfe_tracking.v",
     "rtl/dfe_slicer.v",
     "rtl/dfe_equalizer.v",
     "rtl/dfe_registers.v",
diff -ruN a/rtl/dfe_equalizer.v b/rtl/dfe_equalizer.v
--- a/rtl/dfe_equalizer.v
+++ b/rtl/dfe_equalizer.v
@@ -7,6 +7,8 @@
     input  wire         scan_en,
     input  wire         start,
     input  wire         run,
+    input  wire   [3:0] track_step,
+    input  wire         slot_accept,
 
     input  wire         slot_valid,
     input  wire   [9:0] slot_sample,
@@ -73,9 +75,9 @@
     // Until then the decision history lacks it, so the feedback lanes read one place nearer the head.
     wire decision_pending = output_late & (|slot_cycle[DECIDE_CYCLE:9]);
 
-    // shift the sample line at the end of cycle 0
+    // shift the sample line at the end of cycle 0, two entries beyond the taps for the tracking regressors
     wire      sample_clk;
-    reg [9:0] sample_line [0:31];
+    reg [9:0] sample_line [0:33];
     integer   sample_index;
 
     dfe_clock_gate u_sample_gate (
@@ -87,25 +89,25 @@
 
     always @(posedge sample_clk or negedge rst_n) begin
         if (!rst_n) begin
-            for (sample_index = 0; sample_index < 32; sample_index = sample_index + 1) begin
+            for (sample_index = 0; sample_index < 34; sample_index = sample_index + 1) begin
                 sample_line[sample_index] <= 10'd0;
             end
         end else if (start) begin
-            for (sample_index = 0; sample_index < 32; sample_index = sample_index + 1) begin
+            for (sample_index = 0; sample_index < 34; sample_index = sample_index + 1) begin
                 sample_line[sample_index] <= 10'd0;
             end
         end else begin
             sample_line[0] <= slot_sample;
-            for (sample_index = 1; sample_index < 32; sample_index = sample_index + 1) begin
+            for (sample_index = 1; sample_index < 34; sample_index = sample_index + 1) begin
                 sample_line[sample_index] <= sample_line[sample_index - 1];
             end
         end
     end
 
-    // shift the decision history at each decision
+    // shift the decision history at each decision, two entries beyond the taps for the tracking regressors
     wire [2:0] newest_decision;
     wire       decision_clk;
-    reg  [2:0] decision_line [1:FB_TAPS - 1];
+    reg  [2:0] decision_line [1:FB_TAPS + 1];
     integer    decision_index;
 
     dfe_clock_gate u_decision_gate (
@@ -117,32 +119,54 @@
 
     always @(posedge decision_clk or negedge rst_n) begin
         if (!rst_n) begin
-            for (decision_index = 1; decision_index < FB_TAPS; decision_index = decision_index + 1) begin
+            for (decision_index = 1; decision_index < FB_TAPS + 2; decision_index = decision_index + 1) begin
                 decision_line[decision_index] <= 3'd0;
             end
         end else if (start) begin
-            for (decision_index = 1; decision_index < FB_TAPS; decision_index = decision_index + 1) begin
+            for (decision_index = 1; decision_index < FB_TAPS + 2; decision_index = decision_index + 1) begin
                 decision_line[decision_index] <= 3'd0;
             end
         end else begin
             decision_line[1] <= newest_decision;
-            for (decision_index = 2; decision_index < FB_TAPS; decision_index = decision_index + 1) begin
+            for (decision_index = 2; decision_index < FB_TAPS + 2; decision_index = decision_index + 1) begin
                 decision_line[decision_index] <= decision_line[decision_index - 1];
             end
         end
     end
 
     // flatten the decision history, newest first
-    wire [3 * FB_TAPS - 1:0] decision_flat;
+    wire [3 * FB_TAPS + 5:0] decision_flat;
     genvar position;
 
     generate
         assign decision_flat[2:0] = newest_decision;
-        for (position = 1; position < FB_TAPS; position = position + 1) begin : decision_wires
+        for (position = 1; position < FB_TAPS + 2; position = position + 1) begin : decision_wires
             assign decision_flat[3 * position +: 3] = decision_line[position];
         end
     endgenerate
 
+    // pick each slot's nudge from the tracking error line
+    wire       previous_open = |slot_cycle[DECIDE_CYCLE:8];
+    wire       apply_enable;
+    wire       apply_sign;
+    wire [4:0] apply_shift;
+
+    dfe_tracking u_tracking (
+        .clk            (clk),
+        .rst_n          (rst_n),
+        .scan_en        (scan_en),
+        .run            (run),
+        .track_step     (track_step),
+        .decide         (decide),
+        .soft_value     (out_soft),
+        .decision       (newest_decision),
+        .slot_accept    (slot_accept),
+        .previous_open  (previous_open),
+        .apply_enable   (apply_enable),
+        .apply_sign (apply_sign),
+        .apply_shift    (apply_shift)
+    );
+
     // feedforward lanes
     wire [4 * 27 - 1:0] ff_sums;
     genvar lane;
@@ -150,6 +174,7 @@
     generate
         for (lane = 0; lane < 4; lane = lane + 1) begin : ff
             wire [79:0] window;
+            wire [79:0] regressors;
 
             // take the sample of f_8l before the shift in cycle 0 and the others after it
             if (lane == 0) begin : newest
@@ -161,6 +186,12 @@
                 assign window[10 * position +: 10] = sample_line[8 * lane + position];
             end
 
+            // take the samples of two symbols back, two places further down the line
+            assign regressors[9:0] = sample_line[8 * lane + 1];
+            for (position = 1; position < 8; position = position + 1) begin : regressor_wires
+                assign regressors[10 * position +: 10] = sample_line[8 * lane + position + 2];
+            end
+
             dfe_ff_lane #(
                 .UNIT_TAP ((lane == 2) ? 2 : 8)
             ) u_lane (
@@ -173,7 +204,11 @@
                 .write_enable (update_valid & ~update_half),
                 .write_load   (update_load),
                 .write_value  (update_values[15 * lane +: 15]),
+                .apply_enable (apply_enable),
+                .apply_sign   (apply_sign),
+                .apply_shift  (apply_shift),
                 .samples      (window),
+                .regressors   (regressors),
                 .lane_sum     (ff_sums[27 * lane +: 27])
             );
         end
@@ -190,10 +225,10 @@
             localparam LANE = lane + 4;
             localparam TAP_COUNT = (FB_TAPS - 9 * lane < 9) ? FB_TAPS - 9 * lane : 9;
 
-            wire [29:0] window;
+            wire [35:0] window;
 
-            for (position = 0; position < 10; position = position + 1) begin : window_wires
-                if (9 * lane - 1 + position >= 0 && 9 * lane - 1 + position < FB_TAPS) begin : used
+            for (position = 0; position < 12; position = position + 1) begin : window_wires
+                if (9 * lane - 1 + position >= 0 && 9 * lane - 1 + position < FB_TAPS + 2) begin : used
                     assign window[3 * position +: 3] = decision_flat[3 * (9 * lane - 1 + position) +: 3];
                 end else begin : unused
                     assign window[3 * position +: 3] = 3'd0;
@@ -213,6 +248,9 @@
                 .write_enable     (update_valid & (update_half == (LANE >= 8))),
                 .write_load       (update_load),
                 .write_value      (update_values[15 * (LANE % 8) +: 15]),
+                .apply_enable     (apply_enable),
+                .apply_sign       (apply_sign),
+                .apply_shift      (apply_shift),
                 .decisions        (window),
                 .decision_pending (decision_pending),
                 .lane_sum         (fb_sums[20 * lane +: 20]),
diff -ruN a/rtl/dfe_fb_lane.v b/rtl/dfe_fb_lane.v
--- a/rtl/dfe_fb_lane.v
+++ b/rtl/dfe_fb_lane.v
@@ -12,13 +12,20 @@
     input  wire                   write_enable,
     input  wire                   write_load,
     input  wire            [14:0] write_value,
-    input  wire            [29:0] decisions,
+    input  wire                   apply_enable,
+    input  wire                   apply_sign,
+    input  wire             [4:0] apply_shift,
+    input  wire            [35:0] decisions,
     input  wire                   decision_pending,
     output reg  signed     [19:0] lane_sum,
     output wire            [13:0] head_tap
 );
 
     wire signed [13:0] tap_integer;
+    reg          [2:0] regressor_selected;
+
+    // weigh the regressor decision as its sample value 16 * L(d) = 32 * (d - 4) + 16
+    wire [9:0] regressor_level = {{3{~regressor_selected[2]}}, regressor_selected[1:0], 5'b10000};
 
     dfe_lane_taps #(
         .TAP_COUNT (TAP_COUNT),
@@ -33,21 +40,28 @@
         .write_enable (write_enable),
         .write_load   (write_load),
         .write_value  (write_value),
+        .apply_enable (apply_enable),
+        .apply_sign   (apply_sign),
+        .apply_shift  (apply_shift),
+        .regressor    (regressor_level),
         .tap_integer  (tap_integer)
     );
 
     // pass the first tap to the slicer, which adds it after the previous decision is known
     assign head_tap = FIRST_LANE ? tap_integer : 14'd0;
 
-    // pick the decision beside the tap, one place nearer the head while the previous symbol is undecided
+    // pick the decision beside the tap, one place nearer the head while the previous symbol is undecided,
+    // and the decision that the tap met two symbols earlier
     reg [2:0] decision_selected;
     integer   index;
 
     always @(*) begin
         decision_selected = 3'd0;
+        regressor_selected = 3'd0;
         for (index = 0; index < 9; index = index + 1) begin
             if (read_select[index]) begin
                 decision_selected = decision_pending ? decisions[3 * index +: 3] : decisions[3 * index + 3 +: 3];
+                regressor_selected = decision_pending ? decisions[3 * index + 6 +: 3] : decisions[3 * index + 9 +: 3];
             end
         end
     end
diff -ruN a/rtl/dfe_ff_lane.v b/rtl/dfe_ff_lane.v
--- a/rtl/dfe_ff_lane.v
+++ b/rtl/dfe_ff_lane.v
@@ -11,11 +11,16 @@
     input  wire               write_enable,
     input  wire               write_load,
     input  wire        [14:0] write_value,
+    input  wire               apply_enable,
+    input  wire               apply_sign,
+    input  wire         [4:0] apply_shift,
     input  wire        [79:0] samples,
+    input  wire        [79:0] regressors,
     output reg  signed [26:0] lane_sum
 );
 
     wire signed [13:0] tap_integer;
+    reg          [9:0] regressor_selected;
 
     dfe_lane_taps #(
         .TAP_COUNT (8),
@@ -30,17 +35,23 @@
         .write_enable (write_enable),
         .write_load   (write_load),
         .write_value  (write_value),
+        .apply_enable (apply_enable),
+        .apply_sign   (apply_sign),
+        .apply_shift  (apply_shift),
+        .regressor    (regressor_selected),
         .tap_integer  (tap_integer)
     );
 
-    // pick the sample beside the tap, zero outside the eight tap cycles
+    // pick the sample beside the tap and the one that it met two symbols earlier, zero outside the eight tap cycles
     reg [9:0] sample_selected;
     integer   index;
 
     always @(*) begin
         sample_selected = 10'd0;
+        regressor_selected = 10'd0;
         for (index = 0; index < 8; index = index + 1) begin
             sample_selected = sample_selected | ({10{read_select[index]}} & samples[10 * index +: 10]);
+            regressor_selected = regressor_selected | ({10{read_select[index]}} & regressors[10 * index +: 10]);
         end
     end
 
diff -ruN a/rtl/dfe_framer.v b/rtl/dfe_framer.v
--- a/rtl/dfe_framer.v
+++ b/rtl/dfe_framer.v
@@ -15,6 +15,7 @@
     input  wire [10:0] seg_length,
 
     output reg         slot_start,
+    output wire        slot_accept,
     output reg  [9:0]  symbol_sample,
     output reg  [23:0] symbol_index,
     output reg         symbol_seg_start,
@@ -88,6 +89,8 @@
     wire       spaced  = (since_accept == MIN_SPACING);
     wire       accept  = offered & spaced;
 
+    assign slot_accept = accept;
+
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             since_accept        <= MIN_SPACING;
diff -ruN a/rtl/dfe_lane_taps.v b/rtl/dfe_lane_taps.v
--- a/rtl/dfe_lane_taps.v
+++ b/rtl/dfe_lane_taps.v
@@ -12,6 +12,10 @@
     input  wire                   write_enable,
     input  wire                   write_load,
     input  wire            [14:0] write_value,
+    input  wire                   apply_enable,
+    input  wire                   apply_sign,
+    input  wire             [4:0] apply_shift,
+    input  wire             [9:0] regressor,
     output wire            [13:0] tap_integer
 );
 
@@ -41,10 +45,49 @@
 
     assign tap_integer = tap_current[17:4];
 
+    // shape each tap's nudge in the cycle of its read, while the apply register holds the slot's entry
+    // The apply register changes at the end of cycle 8 at the earliest, so every read sees its own slot.
+    wire [10:0] regressor_wide = {regressor[9], regressor};
+    wire [10:0] regressor_signed = apply_sign ? -regressor_wide : regressor_wide;
+
+    // scale by 2^m / 2^(TRACK_STEP - 1), one bit below the rounding point
+    wire signed [18:0] regressor_scaled = {regressor_signed, 8'd0};
+    wire signed [18:0] shifted = regressor_scaled >>> apply_shift;
+
+    // subtract the rounded nudge (t + 1) >>> 1 of the shifted value t as ~(t >>> 1) plus the carry ~t[0]
+    wire [17:0] operand_next = apply_enable ? ~shifted[18:1] : 18'd0;
+    wire        carry_next = apply_enable & ~shifted[0];
+
+    // register the nudge for the tap's write in the next cycle
+    // A shift in the write cycle itself left the tap writes the slowest paths in synthesis.
+    reg        nudge_write;
+    reg [17:0] nudge_operand;
+    reg        nudge_carry;
+
+    always @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            nudge_write <= 1'b0;
+            nudge_operand <= 18'd0;
+            nudge_carry <= 1'b0;
+        end else begin
+            nudge_write <= apply_enable;
+            nudge_operand <= operand_next;
+            nudge_carry <= carry_next;
+        end
+    end
+
     // form the written value from the tap in use
     wire [17:0] load_value = {write_value[13:0], 4'd0};
-    wire [17:0] step_value = {{3{write_value[14]}}, write_value};
-    wire [17:0] written = write_load ? load_value : tap_current + step_value;
+    wire [19:0] tap_wide = {{2{tap_current[17]}}, tap_current};
+    wire [19:0] step_wide = write_enable ? {{5{write_value[14]}}, write_value} : 20'd0;
+    wire [19:0] nudge_wide = {{2{nudge_operand[17]}}, nudge_operand};
+    wire [19:0] carry_wide = {19'd0, nudge_carry};
+    wire [19:0] sum = tap_wide + step_wide + nudge_wide + carry_wide;
+
+    // saturate every write but a load to 18 bits
+    wire        overflow = (sum[19:17] != 3'b000) & (sum[19:17] != 3'b111);
+    wire [17:0] saturated = !overflow ? sum[17:0] : sum[19] ? 18'h20000 : 18'h1ffff;
+    wire [17:0] written = (write_enable & write_load) ? load_value : saturated;
 
     // store each tap behind its own clock gate
     genvar slot;
@@ -59,7 +102,7 @@
 
                 dfe_clock_gate u_gate (
                     .clk       (clk),
-                    .enable    (start | (write_enable & write_select[slot])),
+                    .enable    (start | ((write_enable | nudge_write) & write_select[slot])),
                     .scan_en   (scan_en),
                     .gated_clk (tap_clk)
                 );
diff -ruN a/rtl/dfe_registers.v b/rtl/dfe_registers.v
--- a/rtl/dfe_registers.v
+++ b/rtl/dfe_registers.v
@@ -49,6 +49,8 @@
     localparam [10:0] SEG_LENGTH_MAX   = 11'd1024;
     localparam [3:0]  TRAIN_STEP_MIN   = 4'd4;
     localparam [3:0]  TRAIN_STEP_RESET = 4'd11;
+    localparam [3:0]  TRACK_STEP_MIN   = 4'd6;
+    localparam [3:0]  TRACK_STEP_MAX   = 4'd10;
     localparam [3:0]  TRACK_STEP_RESET = 4'd0;
 
     localparam [2:0] STARTUP_CYCLES = 3'd6;
@@ -64,6 +66,7 @@
     reg         spacing_error;
     reg  [10:0] seg_length_register;
     reg  [3:0]  train_step_register;
+    reg  [3:0]  track_step_register;
     reg  [1:0]  apb_state;
     reg         apb_up;
     reg         setup_seen;
@@ -240,11 +243,14 @@
     wire seglen_legal = (held_wdata[10:0] >= SEG_LENGTH_MIN) & (held_wdata[10:0] <= SEG_LENGTH_MAX)
                       & (held_wdata[31:11] == 21'd0);
     wire train_legal  = (held_wdata[3:0] >= TRAIN_STEP_MIN) & (held_wdata[31:4] == 28'd0);
+    wire track_legal  = ((held_wdata[3:0] == 4'd0)
+                         | ((held_wdata[3:0] >= TRACK_STEP_MIN) & (held_wdata[3:0] <= TRACK_STEP_MAX)))
+                      & (held_wdata[31:4] == 28'd0);
     wire ctrl_refused = bist_active | (held_wdata[0] & ~table_valid);
     wire table_busy   = (run | bist_active) & (sel_tlo | sel_thi);
 
     wire write_error  = ~sel_any | table_busy | (sel_seglen & ~seglen_legal) | (sel_train & ~train_legal)
-                      | (sel_ctrl & ctrl_refused);
+                      | (sel_track & ~track_legal) | (sel_ctrl & ctrl_refused);
     wire read_error   = ~sel_any | table_busy;
 
     wire do_write = perform & held_write & ~write_error;
@@ -294,7 +300,7 @@
         if (sel_train)
             read_value[3:0] = train_step_register;
         if (sel_track)
-            read_value[3:0] = track_step;
+            read_value[3:0] = track_step_register;
         if (sel_taddr)
             read_value[8:0] = table_addr;
         if (sel_thi)
@@ -370,7 +376,7 @@
             table_valid         <= 1'b0;
             seg_length_register <= SEG_LENGTH_RESET;
             train_step_register <= TRAIN_STEP_RESET;
-            track_step          <= TRACK_STEP_RESET;
+            track_step_register <= TRACK_STEP_RESET;
             table_addr          <= 9'd0;
         end else begin
             start <= do_write & sel_ctrl & held_wdata[0] & ~run & ~bist_entry;
@@ -386,7 +392,7 @@
             if (do_write && sel_train)
                 train_step_register <= held_wdata[3:0];
             if (do_write && sel_track)
-                track_step <= held_wdata[3:0];
+                track_step_register <= held_wdata[3:0];
             if (do_write && sel_taddr)
                 table_addr <= held_wdata[8:0];
             else if (table_step)
@@ -416,9 +422,11 @@
         if (!rst_n) begin
             seg_length <= SEG_LENGTH_RESET;
             train_step <= TRAIN_STEP_RESET;
+            track_step <= TRACK_STEP_RESET;
         end else if (!run) begin
             seg_length <= seg_length_register;
             train_step <= train_step_register;
+            track_step <= track_step_register;
         end
     end
 
diff -ruN a/rtl/dfe_tracking.v b/rtl/dfe_tracking.v
--- a/rtl/dfe_tracking.v
+++ b/rtl/dfe_tracking.v
@@ -0,0 +1,110 @@
+// Tracking error line
+module dfe_tracking (
+    input  wire       clk,
+    input  wire       rst_n,
+    input  wire       scan_en,
+    input  wire       run,
+    input  wire [3:0] track_step,
+    input  wire       decide,
+    input  wire [9:0] soft_value,
+    input  wire [2:0] decision,
+    input  wire       slot_accept,
+    input  wire       previous_open,
+    output reg        apply_enable,
+    output reg        apply_sign,
+    output reg  [4:0] apply_shift
+);
+
+    // mark the cycle after each decision, when the registered result is on hand
+    reg error_ready;
+
+    always @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            error_ready <= 1'b0;
+        end else begin
+            error_ready <= decide;
+        end
+    end
+
+    // form the slicer error against the decided level 16 * L(d)
+    wire [9:0] level_value = {{3{~decision[2]}}, decision[1:0], 5'b10000};
+    wire [9:0] error = soft_value - level_value;
+    wire       error_sign = error[9];
+    wire [9:0] error_magnitude = error_sign ? -error : error;
+
+    // round the error to a power of two 2^m
+    reg [3:0] exponent;
+    integer   bit_index;
+
+    always @(*) begin
+        exponent = 4'd0;
+        for (bit_index = 1; bit_index < 9; bit_index = bit_index + 1) begin
+            if (error_magnitude[bit_index]) begin
+                exponent = bit_index[3:0];
+            end
+        end
+    end
+
+    // code each entry as the lanes use it
+    // The lanes take the regressor 8 places up and shift it right by TRACK_STEP + 7 - m, which is
+    // 2^m / 2^(TRACK_STEP - 1) times the regressor. A zero error or a step of 0 gives no nudge.
+    wire       entry_enable = (track_step != 4'd0) & (error_magnitude != 10'd0);
+    wire [4:0] entry_shift = {1'b0, track_step} + 5'd7 - {1'b0, exponent};
+    wire [6:0] entry = {entry_enable, error_sign, entry_shift};
+
+    // shift the error line one cycle after each decision, and clear its valid bits while stopped
+    wire      line_clk;
+    reg [6:0] entry_newer;
+    reg [6:0] entry_older;
+
+    dfe_clock_gate u_line_gate (
+        .clk       (clk),
+        .enable    (error_ready | ~run),
+        .scan_en   (scan_en),
+        .gated_clk (line_clk)
+    );
+
+    always @(posedge line_clk or negedge rst_n) begin
+        if (!rst_n) begin
+            entry_newer <= 7'd0;
+            entry_older <= 7'd0;
+        end else if (!run) begin
+            entry_newer[6] <= 1'b0;
+            entry_older[6] <= 1'b0;
+        end else begin
+            entry_newer <= entry;
+            entry_older <= entry_newer;
+        end
+    end
+
+    // In cycle -1 of slot m the previous slot is in its cycle 8 or later. Its error enters the line at
+    // the end of its cycle 14, so until then the newer entry is symbol m - 2's, and the older one after.
+    // A previous slot without a decision comes only before the run's first output, with the line empty.
+    wire       error_pending = previous_open | error_ready;
+    wire [6:0] apply_entry = error_pending ? entry_newer : entry_older;
+
+    // load the apply register at the end of cycle -1 of each accepted slot
+    wire apply_clk;
+
+    dfe_clock_gate u_apply_gate (
+        .clk       (clk),
+        .enable    (slot_accept | ~run),
+        .scan_en   (scan_en),
+        .gated_clk (apply_clk)
+    );
+
+    always @(posedge apply_clk or negedge rst_n) begin
+        if (!rst_n) begin
+            apply_enable <= 1'b0;
+            apply_sign <= 1'b0;
+            apply_shift <= 5'd0;
+        end else if (!run) begin
+            apply_enable <= 1'b0;
+        end else begin
+            apply_enable <= apply_entry[6];
+            apply_sign <= apply_entry[5];
+            apply_shift <= apply_entry[4:0];
+        end
+    end
+
+endmodule
diff -ruN a/rtl/mangaba_dfe.v b/rtl/mangaba_dfe.v
--- a/rtl/mangaba_dfe.v
+++ b/rtl/mangaba_dfe.v
@@ -52,10 +52,9 @@
     wire core_rst_n;
     wire apb_rst_n;
 
-    // Keep unit outputs that only tests and the final revision read
+    // Keep unit outputs that only tests read
     // verilator lint_off UNUSEDSIGNAL
     wire        table_valid;
-    wire [3:0]  track_step;
     wire [9:0]  symbol_sample;
     wire        symbol_seg_start;
     wire        buffer_valid;
@@ -67,9 +66,11 @@
     wire        start;
     wire [10:0] seg_length;
     wire [3:0]  train_step;
+    wire [3:0]  track_step;
 
     // Framer results
     wire        slot_start;
+    wire        slot_accept;
     wire [23:0] symbol_index;
     wire        symbol_group_start;
     wire [23:0] group_index;
@@ -182,6 +183,7 @@
         .start               (start),
         .seg_length          (seg_length),
         .slot_start          (slot_start),
+        .slot_accept         (slot_accept),
         .symbol_sample       (symbol_sample),
         .symbol_index        (symbol_index),
         .symbol_seg_start    (symbol_seg_start),
@@ -380,6 +382,8 @@
         .scan_en          (scan_en),
         .run              (run),
         .start            (start),
+        .track_step       (track_step),
+        .slot_accept      (slot_accept),
         .slot_valid       (slot_valid),
         .slot_sample      (slot_sample),
         .slot_output      (slot_output),

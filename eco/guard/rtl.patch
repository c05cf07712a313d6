diff -ruN -x __pycache__ a/rtl/dfe_tracking.v b/rtl/dfe_tracking.v
--- a/rtl/dfe_tracking.v
+++ b/rtl/dfe_tracking.v
@@ -45,10 +45,17 @@
         end
     end
 
+    // drop an error at the impulse guard
+    // An error of 2^TRACK_GUARD or more lies far beyond the outer levels, so it comes from impulse
+    // noise and not from the channel. Its entry is left invalid and moves no tap.
+    localparam [3:0] TRACK_GUARD = 4'd6;
+
+    wire below_guard = exponent < TRACK_GUARD;
+
     // code each entry as the lanes use it
     // The lanes take the regressor 8 places up and shift it right by TRACK_STEP + 7 - m, which is
     // 2^m / 2^(TRACK_STEP - 1) times the regressor. A zero error or a step of 0 gives no nudge.
-    wire       entry_enable = (track_step != 4'd0) & (error_magnitude != 10'd0);
+    wire       entry_enable = (track_step != 4'd0) & (error_magnitude != 10'd0) & below_guard;
     wire [4:0] entry_shift = {1'b0, track_step} + 5'd7 - {1'b0, exponent};
     wire [6:0] entry = {entry_enable, error_sign, entry_shift};
 

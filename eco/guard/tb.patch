diff -ruN a/design.json b/design.json
--- a/design.json	2026-12-23 07:24:34.513735340 +0000
+++ b/design.json	2026-12-23 07:24:34.590371677 +0000
@@ -47,7 +47,7 @@
     "timescale": "1ns/1ps",
     "plusargs": ["+test=track_workload", "+test=base_cases", "+test=track_slots", "+test=track_gaps",
                  "+test=track_halves", "+test=track_chain", "+test=track_register", "+test=track_drift",
-                 "+test=track_step_limits", "+test=track_pending", "+test=track_saturate",
+                 "+test=track_step_limits", "+test=track_pending", "+test=track_guard",
                  "+test=base_directed"]
   },
   "spec": "doc/specification.rst",
diff -ruN a/tb/dfe_tracking_tb.sv b/tb/dfe_tracking_tb.sv
--- a/tb/dfe_tracking_tb.sv	2026-12-23 07:24:34.516305392 +0000
+++ b/tb/dfe_tracking_tb.sv	2026-12-23 07:24:34.591196370 +0000
@@ -36,6 +36,12 @@
     localparam int TRACK_STEP_MAX = 10;
     localparam real TRACKING_MSE_RATIO_MAX = 0.8;
 
+    // Impulse guard: an error of this magnitude or more nudges no tap
+    localparam int GUARD_EXPONENT = 6;
+    localparam int GUARD_ERROR = 1 << GUARD_EXPONENT;
+    localparam real IMPULSE_GUARD_RATIO_MAX = 0.5;
+    localparam int GUARD_CASE_OUTPUTS = 20;
+
     // A decision is registered in cycle 13 of its slot. With the next slot this many cycles later
     // or more, the error of symbol n + 1 enters the error line before the slot of n + 2 starts.
     localparam int EARLY_ERROR_SPACING = 14;
@@ -146,13 +152,17 @@
     );
 
     // Failure reporting
+    // Mismatches past the first five of a case are counted alone, so they print nothing and leave
+    // room for the checks that follow them.
     int error_count = 0;
+    int printed_count = 0;
 
     function automatic void fail(string message);
         error_count++;
-        if (error_count <= 20)
+        printed_count++;
+        if (printed_count <= 20)
             $display("BENCH FAIL %t: %s", $realtime, message);
-        if (error_count == 20)
+        if (printed_count == 20)
             $display("tb: further failures are counted, not printed");
     endfunction
 
@@ -171,6 +181,7 @@
     logic [63:0] case_table     [0:511];
     logic [19:0] case_input     [0:MAX_SYMBOLS-1];
     logic [15:0] case_expected  [0:MAX_SYMBOLS-1];
+    logic [1:0]  case_impulse   [0:MAX_SYMBOLS-1];
 
     string case_name = "";
     int    case_seg_length;
@@ -205,6 +216,7 @@
     longint error_square_sum = 0;
     int     error_count_outputs = 0;
     int     last_error [0:1];
+    int     output_error [0:MAX_SYMBOLS-1];
 
     function automatic int slicer_error(input logic [9:0] soft_value, input logic [2:0] decision);
         return int'($signed(soft_value)) - 16 * (2 * int'(decision) - 7);
@@ -279,6 +291,7 @@
                 last_out_cycle = cycle;
 
                 slot_error = slicer_error(out_soft, out_decision);
+                output_error[out_count] = slot_error;
                 error_square_sum += longint'(slot_error * slot_error);
                 error_count_outputs++;
                 last_error[1] = last_error[0];
@@ -1142,6 +1155,183 @@
         end
     endtask
 
+    // Model figures of a case, one name and value a line
+    real case_figures [string];
+
+    task automatic load_case_figures();
+        string path;
+        string line;
+        string name;
+        real value;
+        int file;
+
+        case_figures.delete();
+        path = {case_root, "/", case_name, "/figures.txt"};
+        file = $fopen(path, "r");
+        if (file == 0) begin
+            fail($sformatf("case %s: no figures.txt in %s", case_name, path));
+            return;
+        end
+        while ($fgets(line, file) > 0) begin
+            if (line.substr(0, 1) == "//")
+                continue;
+            if ($sscanf(line, "%s %f", name, value) == 2)
+                case_figures[name] = value;
+            else
+                fail($sformatf("case %s: unread line in figures.txt: %s", case_name, line));
+        end
+        $fclose(file);
+    endtask
+
+    function automatic real case_figure(input string name);
+        if (!case_figures.exists(name)) begin
+            fail($sformatf("case %s: figures.txt has no %s", case_name, name));
+            return 0.0;
+        end
+        return case_figures[name];
+    endfunction
+
+    // Count the compared outputs at or beyond the guard
+    function automatic int guarded_outputs();
+        int count;
+        count = 0;
+        for (int i = 0; i < error_count_outputs; i++)
+            if (output_error[i] >= GUARD_ERROR || output_error[i] <= -GUARD_ERROR)
+                count++;
+        return count;
+    endfunction
+
+    // track_impulse: slicer error away from the bursts, against the model without the guard
+    task automatic test_track_impulse();
+        real figure_step;
+        real figure_guard;
+        real figure_outputs;
+        real figure_clean;
+        int clean_outputs;
+        int unread;
+        longint clean_sum;
+        real model_clean_sum;
+        real clean_mean;
+        real unguarded_mean;
+        real ratio;
+
+        load_case(case_for("track_impulse"));
+        expect_tracking(TRACK_STEP_MIN, TRACK_STEP_MAX);
+        load_case_figures();
+        figure_step = case_figure("track_step");
+        figure_guard = case_figure("track_guard");
+        figure_outputs = case_figure("outputs");
+        figure_clean = case_figure("clean_outputs");
+        if (figure_step != case_track_step || figure_guard != GUARD_EXPONENT)
+            fail($sformatf("case %s: figures at TRACK_STEP %0.0f and guard %0.0f, the run needs %0d and %0d",
+                           case_name, figure_step, figure_guard, case_track_step, GUARD_EXPONENT));
+        if (figure_outputs != case_outputs)
+            fail($sformatf("case %s: figures over %0.0f outputs, the case has %0d", case_name, figure_outputs, case_outputs));
+
+        // Read the burst mask, in which outputs that no burst reaches are marked 0. Every entry is
+        // set to 2 first, because a two-state simulator holds no unknown value to show a short file.
+        for (int i = 0; i < case_outputs; i++)
+            case_impulse[i] = 2'd2;
+        $readmemh({case_root, "/", case_name, "/impulse.hex"}, case_impulse);
+        clean_outputs = 0;
+        unread = 0;
+        for (int i = 0; i < case_outputs; i++)
+            if (case_impulse[i] === 2'd0)
+                clean_outputs++;
+            else if (case_impulse[i] !== 2'd1)
+                unread++;
+        if (unread != 0)
+            fail($sformatf("case %s: impulse.hex gives no 0 or 1 for %0d of its %0d outputs", case_name, unread, case_outputs));
+        $display("tb: case %s, %0d of %0d outputs outside the reach of a burst", case_name, clean_outputs, case_outputs);
+        if (clean_outputs != figure_clean || clean_outputs == 0)
+            fail($sformatf("case %s: impulse.hex marks %0d outputs clean, figures.txt %0.0f",
+                           case_name, clean_outputs, figure_clean));
+
+        setup_case(1'b0);
+        drive_symbols(0, case_inputs);
+        finish_case();
+        stop_datapath();
+
+        // Form the ratio over the clean outputs, with the model's mean without the guard
+        clean_sum = 0;
+        for (int i = 0; i < error_count_outputs; i++)
+            if (case_impulse[i] === 2'd0)
+                clean_sum += longint'(output_error[i] * output_error[i]);
+        unguarded_mean = case_figure("mse_clean_unguarded");
+        if (error_count_outputs != case_outputs || clean_outputs == 0 || unguarded_mean <= 0.0) begin
+            fail($sformatf("track_impulse: %0d of %0d outputs and a model mean of %0.4f, no ratio to form",
+                           error_count_outputs, case_outputs, unguarded_mean));
+        end else begin
+            clean_mean = real'(clean_sum) / real'(clean_outputs);
+            ratio = clean_mean / unguarded_mean;
+            $display("tb: mean squared slicer error %0.4f over the clean outputs, the model gives %0.4f with the guard, %0.4f without it and %0.4f with tracking off",
+                     clean_mean, case_figure("mse_clean_guarded"), unguarded_mean, case_figure("mse_clean_off"));
+            $display("tb: %0d outputs at or beyond the guard, mean squared slicer error %0.4f over every output",
+                     guarded_outputs(), mean_square_error);
+            $display("FIGURE impulse_guard_ratio %0.4f", ratio);
+
+            // A mask read one output off would change the sum, even where every output matched
+            model_clean_sum = case_figure("error_squares_clean_guarded");
+            if (clean_sum != longint'(model_clean_sum))
+                fail($sformatf("track_impulse: squared error sum %0d over the clean outputs, the model gives %0.0f",
+                               clean_sum, model_clean_sum));
+            if (!(ratio <= IMPULSE_GUARD_RATIO_MAX))
+                fail($sformatf("track_impulse: the guard gives %0.4f times the squared error of the model without it, the limit is %0.2f",
+                               ratio, IMPULSE_GUARD_RATIO_MAX));
+        end
+    endtask
+
+    // track_guard: errors at the guard's boundary on held taps
+    task automatic test_track_guard(input string name, input int step);
+        int guarded_values [0:5];
+        int guarded_counts [0:5];
+        int kept_values [0:5];
+        int kept_counts [0:5];
+        int count;
+        int guarded;
+
+        guarded_values = '{399, -400, GUARD_ERROR, -GUARD_ERROR, GUARD_ERROR + 1, -GUARD_ERROR - 1};
+        guarded_counts = '{1, 1, 7, 7, 2, 2};
+        kept_values = '{GUARD_ERROR - 1, -GUARD_ERROR + 1, 40, -40, 20, -20};
+        kept_counts = '{7, 7, 4, 4, 4, 4};
+
+        load_case(case_for(name));
+        expect_tracking(step, step);
+        find_brackets();
+        if (bracket_loads != 0 || case_seq_count != 0)
+            fail($sformatf("case %s: %0d bracket loads and SEQ_COUNT %0d, the run needs taps that only nudges move",
+                           case_name, bracket_loads, case_seq_count));
+        expect_spacing(15, 15, 8, "scenes 15 cycles apart");
+        expect_spacing(16, 16, 8, "scenes 16 cycles apart");
+        expect_spacing(40, 40, 8, "scenes 40 cycles apart");
+
+        setup_case(1'b0);
+        drive_symbols(0, case_inputs);
+        finish_case();
+        stop_datapath();
+
+        // Count the errors at the guard and beside it
+        guarded = guarded_outputs();
+        $display("tb: case %s, %0d outputs at or beyond the guard of %0d", case_name, guarded, GUARD_ERROR);
+        if (guarded != GUARD_CASE_OUTPUTS)
+            fail($sformatf("case %s: %0d outputs with an error of %0d or more in magnitude, expected %0d",
+                           case_name, guarded, GUARD_ERROR, GUARD_CASE_OUTPUTS));
+        for (int k = 0; k < 6; k++) begin
+            count = 0;
+            for (int i = 0; i < error_count_outputs; i++)
+                if (output_error[i] == guarded_values[k])
+                    count++;
+            if (count != guarded_counts[k])
+                fail($sformatf("case %s: error %0d on %0d outputs, expected %0d", case_name, guarded_values[k], count, guarded_counts[k]));
+            count = 0;
+            for (int i = 0; i < error_count_outputs; i++)
+                if (output_error[i] == kept_values[k])
+                    count++;
+            if (count < kept_counts[k])
+                fail($sformatf("case %s: error %0d on %0d outputs, expected %0d or more", case_name, kept_values[k], count, kept_counts[k]));
+        end
+    endtask
+
     // Register reset values
     task automatic check_reset_values(input string what);
         apb_expect(ADDR_ID, ID_VALUE, what);
@@ -2257,6 +2447,8 @@
     function automatic void list_sequences();
         case (test_name)
             "base_directed": sequences = '{"core_reset", "apb_reset", "apb_core_reset", "table", "bist", "bist_entry", "settings"};
+            "track_drift":   sequences = '{"track_drift", "track_impulse"};
+            "track_guard":   sequences = '{"track_guard", "track_saturate"};
             default:         sequences = '{test_name};
         endcase
     endfunction
@@ -2282,7 +2474,15 @@
                 run_case(case_name);
             end
             "track_pending":  test_track_pending();
-            "track_saturate": run_tracking_case(case_for("track_saturate"));
+            "track_saturate": begin
+                run_tracking_case(case_for("track_saturate"));
+                $display("tb: case %s, %0d of %0d outputs at or beyond the guard", case_name, guarded_outputs(), out_count);
+            end
+            "track_impulse":  test_track_impulse();
+            "track_guard": begin
+                test_track_guard("track_guard6", TRACK_STEP_MIN);
+                test_track_guard("track_guard10", TRACK_STEP_MAX);
+            end
             "track_workload": test_track_workload();
             "core_reset":     test_core_reset();
             "apb_reset":      test_apb_reset();
@@ -2321,6 +2521,7 @@
             "base_cases":     return 1000000 + 10 * in_service_symbols;
             "track_register": return 200000;
             "track_drift":    return 200000;
+            "track_impulse":  return 150000;
             "track_pending":  return 200000;
             "track_workload": return 400000;
             "core_reset":     return 250000;

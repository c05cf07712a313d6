diff -ruN -x __pycache__ a/model/Makefile b/model/Makefile
--- a/model/Makefile
+++ b/model/Makefile
@@ -14,4 +14,8 @@
 track-range:
 	$(PYTHON) track_range.py
 
-.PHONY: cases test track-range
+# Compare impulse guards on the drift, impulse and other inputs
+impulse-guard:
+	$(PYTHON) impulse_guard.py
+
+.PHONY: cases test track-range impulse-guard
diff -ruN -x __pycache__ a/model/dfe_model.py b/model/dfe_model.py
--- a/model/dfe_model.py
+++ b/model/dfe_model.py
@@ -10,6 +10,7 @@
 LEVELS_PER_WORD = 21
 TRACK_STEP_MIN = 6
 TRACK_STEP_MAX = 10
+TRACK_GUARD = 6
 
 
 def sat(value, bits):
@@ -36,6 +37,13 @@
     return magnitude if error > 0 else -magnitude
 
 
+def guarded(q, guard):
+    """Impulse guard: no nudge from an error of 2^guard or more; a guard of None drops nothing."""
+    if guard is not None and abs(q) >= 1 << guard:
+        return 0
+    return q
+
+
 def nudge(q, regressor, step):
     """Tracking nudge of taps with the given regressors, rounded half up."""
     return (q * regressor + (1 << (step - 1))) >> step
@@ -77,7 +85,7 @@
     """Runs one datapath start on a list of accepted symbols."""
 
     def __init__(self, seg_length, fb_taps=96, train_step=11, table=None, log=None, capacity=1 << 20,
-                 track_step=0, track_range=(TRACK_STEP_MIN, TRACK_STEP_MAX)):
+                 track_step=0, track_range=(TRACK_STEP_MIN, TRACK_STEP_MAX), track_guard=TRACK_GUARD):
         if not 6 <= seg_length <= 1024:
             raise ValueError("seg_length must be 6 to 1024")
         if not 72 <= fb_taps <= 104:
@@ -90,6 +98,7 @@
         self.fb_taps = fb_taps
         self.mu = train_step
         self.track_step = track_step
+        self.track_guard = track_guard
         self.table = list(table or []) + [0] * (TABLE_WORDS - len(table or []))
         self.log = log or (lambda text: None)
         self.fill = 24 * seg_length
@@ -130,6 +139,7 @@
         self.error_squares = 0
         self.outputs = 0
         self.nudges = 0
+        self.guarded_errors = 0
         self.moved_taps = 0
         self.nudged_taps = 0
         self.largest_delta = 0
@@ -586,7 +596,9 @@
         self.error_squares += error * error
         self.outputs += 1
         if self.track_step:
-            self.codes[decided] = power_of_two(error)
+            q = power_of_two(error)
+            self.codes[decided] = guarded(q, self.track_guard)
+            self.guarded_errors += q != self.codes[decided]
         delta_ff, delta_fb = self.tracking_nudge(decided)
         self.update_lanes(decided, delta_ff, delta_fb)
         seg_flag, group_flag = self.stored_flags(decided)
@@ -600,7 +612,8 @@
     def tracking_figures(self):
         return {"outputs": self.outputs, "error_squares": self.error_squares,
                 "mse": self.error_squares / self.outputs if self.outputs else 0.0,
-                "nudges": self.nudges, "moved_fraction": self.moved_taps / self.nudged_taps if self.nudged_taps else 0.0,
+                "nudges": self.nudges, "guarded": self.guarded_errors,
+                "moved_fraction": self.moved_taps / self.nudged_taps if self.nudged_taps else 0.0,
                 "largest_delta": self.largest_delta, "saturations": self.saturations,
                 "saturated_taps": len(self.saturated_taps), "sum_checks": self.sum_checks,
                 "closed_brackets": self.closed_brackets, "finished_brackets": self.finished_brackets}
@@ -628,11 +641,11 @@
 
 
 def run(stream, seg_length, fb_taps=96, train_step=11, table=None, log=None, progress=None, track_step=0,
-        track_range=(TRACK_STEP_MIN, TRACK_STEP_MAX)):
+        track_range=(TRACK_STEP_MIN, TRACK_STEP_MAX), track_guard=TRACK_GUARD):
     """Return the expected outputs and the final SEQ_COUNT and STATUS bits for a stream."""
     accepted, spacing_error = accept(stream)
     model = DfeModel(seg_length, fb_taps, train_step, table, log, capacity=len(accepted),
-                     track_step=track_step, track_range=track_range)
+                     track_step=track_step, track_range=track_range, track_guard=track_guard)
     outputs = []
     for index, (sample, seg_sync, group_start) in enumerate(accepted):
         result = model.slot(index, sample, seg_sync, group_start)
diff -ruN -x __pycache__ a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -25,7 +25,7 @@
 class Case:
     def __init__(self, name, purpose, seg_length, groups, sequences, preroll=0, train_step=11,
                  channel=None, noise=1.0, spacing="fixed", errors=(), seed=1, track_step=None,
-                 drift=None, figures=False):
+                 drift=None, figures=False, impulses=None, targets=None):
         self.name = name
         self.purpose = purpose
         self.seg_length = seg_length
@@ -41,6 +41,8 @@
         self.track_step = track_step
         self.drift = drift
         self.figures = figures
+        self.impulses = impulses
+        self.targets = targets
 
 
 CASE_LIST = [
@@ -87,6 +89,18 @@
                  ("misplaced_sync", 2, 25, 3): None}, seed=17),
 ]
 
+# impulse guard: slicer errors of each scene and the spacing of its output slots
+GUARD_SCENES = [
+    ([399], 9), ([-400], 9), ([64], 9), ([-64], 9), ([65], 9), ([-65], 9), ([63], 9), ([-63], 9),
+    ([40, -20, 64, 20, -40], 9), ([-63, -64, 63], 9),
+    ([40, -20, 64, 20, -40], 15), ([-63, -64, 63], 15),
+    ([40, -20, 64, 20, -40], 16), ([-63, -64, 63], 16),
+    ([40, -20, 64, 20, -40], 40), ([-63, -64, 63], 40),
+    ([64], 9), ([-64], 9), ([65], 9), ([-65], 9), ([63], 9), ([-63], 9),
+    ([64], 9), ([-64], 9), ([63], 9), ([-63], 9),
+]
+GUARD_TARGETS = (GUARD_SCENES, 30, 24)
+
 # final revision: decision-directed tracking
 TRACK_CHANNEL = {-2: 0.1, 0: 1.0, 4: 0.2, 9: -0.1}
 TRACK_SEQUENCES = [(0, 8, 142), (16, 8, 142)]
@@ -148,10 +162,29 @@
          drift=(3, 0.1, 16), spacing="random", seed=38, track_step=10),
     Case("track_saturate",
          "A hot input (main path 3, samples clipped) trained at TRAIN_STEP 4 leaves estimates at "
-         "the 14-bit limits, and nudges at step 6 push f_18 past the top and b_1, b_2, f_8, f_9 "
-         "and f_11 past the bottom of the 18-bit range.",
+         "the 14-bit limits. Under the impulse guard most of its errors give no nudge, and the "
+         "nudges of the rest push b_53, f_2, f_3, f_7 and f_14 past the top and b_20, b_21, f_8, "
+         "f_13 and f_21 past the bottom of the 18-bit range.",
          seg_length=64, groups=[42], train_step=4, sequences=TRACK_SEQUENCES,
-         channel={-1: 0.5, 0: 3.0, 2: 1.0}, noise=0.5, spacing="random", seed=41, track_step=6),
+         channel={-1: 0.5, 0: 3.0, 2: 1.0}, noise=0.5, spacing="random", seed=16, track_step=6),
+    Case("track_impulse",
+         "The input of track_drift_on with bursts of impulse noise, 1 to 4 samples each moved by 200 "
+         "to 500 either way, every 300 to 900 symbols, at step 6. Under the guard no error of 64 or "
+         "more nudges a tap. impulse.hex marks the outputs that a burst reaches, and figures.txt "
+         "gives their complement's mean squared slicer error with and without the guard.",
+         seg_length=128, groups=[58], train_step=7, sequences=[(0, 8, 300), (16, 8, 300), (32, 8, 300)],
+         channel={-2: 0.1, 0: 1.0, 5: 0.15}, drift=(3, 0.1, 16), spacing="random", seed=36,
+         track_step=6, impulses=((300, 900), 4, 200, 500)),
+    Case("track_guard6",
+         "Slicer errors set exactly at the impulse guard on held taps at step 6: 399, -400, +-64 "
+         "and +-65, which give no nudge, and +-63, which do, each among ordinary symbols, and a "
+         "guarded symbol between valid ones with output slots 9, 15, 16 and 40 cycles apart.",
+         seg_length=16, groups=[100], sequences=[], noise=0.0, spacing=9, seed=42, track_step=6,
+         targets=GUARD_TARGETS),
+    Case("track_guard10",
+         "The errors of track_guard6 at step 10.",
+         seg_length=16, groups=[100], sequences=[], noise=0.0, spacing=9, seed=42, track_step=10,
+         targets=GUARD_TARGETS),
     Case("track_workload",
          "The in-service segment length 832 at exactly one symbol per 9 cycles with tracking at "
          "step 8, over the held start taps and one bracket.",
@@ -248,6 +281,21 @@
     return gain * np.cos(phase)
 
 
+def impulse_noise(case, count):
+    """Bursts of impulses in sample units, drawn apart from the channel so the rest of the input stays."""
+    noise = np.zeros(count)
+    if not case.impulses:
+        return noise
+    spacing, longest, lowest, highest = case.impulses
+    rng = random.Random(case.seed + 1000)
+    position = rng.randint(spacing[0], spacing[1])
+    while position < count:
+        for index in range(position, min(count, position + rng.randint(1, longest))):
+            noise[index] = rng.choice((-1, 1)) * rng.uniform(lowest, highest)
+        position += rng.randint(spacing[0], spacing[1])
+    return noise
+
+
 def apply_channel(case, codes, rng, reference=0):
     levels = np.array([2 * code - 7 for code in codes], dtype=np.float64)
     received = np.zeros(len(levels))
@@ -258,7 +306,7 @@
     if case.drift:
         received += drift_gain(case, len(levels), reference) * shift_levels(levels, case.drift[0])
     noise = np.array([rng.gauss(0.0, case.noise) for _ in range(len(levels))])
-    samples = np.rint(16.0 * received + noise).astype(np.int64)
+    samples = np.rint(16.0 * received + noise + impulse_noise(case, len(levels))).astype(np.int64)
     return [int(value) for value in np.clip(samples, -512, 511)]
 
 
@@ -303,9 +351,54 @@
         spacings = [rng.choice((9, 10)) for _ in samples]
     apply_errors(case, seg_flags, group_starts, spacings)
     stream = list(zip(samples, seg_flags, group_flags, spacings))
+    if case.targets:
+        stream = set_errors(case, table, stream)
     return table, codes, stream
 
 
+def target_errors(case):
+    """Output number and slicer error of every target, and the spacing of the slots around it."""
+    scenes, gap, first = case.targets
+    targets = []
+    output = first
+    for errors, spacing in scenes:
+        for error in errors:
+            targets.append((output, error, spacing))
+            output += 1
+        output += gap
+    return targets
+
+
+def set_errors(case, table, stream):
+    """Move the samples of the target outputs until the model gives their slicer errors exactly."""
+    fill = 24 * case.seg_length
+    targets = target_errors(case)
+    if fill + targets[-1][0] + 40 > len(stream):
+        raise SystemExit("%s: the targets run past the end of the input" % case.name)
+    stream = [list(item) for item in stream]
+
+    # space the slots of each scene and two on either side
+    for output, _, spacing in targets:
+        for index in range(fill + output - 3, fill + output + 3):
+            stream[index][3] = spacing
+
+    # take the outer level of the error's sign and aim the soft output beyond it
+    for attempt in range(40):
+        outputs, _, _ = dfe_model.run([tuple(item) for item in stream], case.seg_length, FB_TAPS,
+                                      case.train_step, table, track_step=case.track_step)
+        missed = 0
+        for output, error, _ in targets:
+            goal = (112 if error > 0 else -112) + error
+            soft = outputs[output][0]
+            if soft != goal:
+                missed += 1
+                stream[output][0] = max(-512, min(511, stream[output][0] + goal - soft))
+        if not missed:
+            print("  %d target errors set after %d passes" % (len(targets), attempt + 1))
+            return [tuple(item) for item in stream]
+    raise SystemExit("%s: %d target errors still missed" % (case.name, missed))
+
+
 def decision_errors(codes, stream, outputs):
     kept = [code for code, kept in zip(codes, dfe_model.accepted_mask(stream)) if kept]
     return sum(1 for number, result in enumerate(outputs) if result[1] != kept[number])
@@ -330,6 +423,53 @@
     return ratio
 
 
+def impulse_reach(case, stream):
+    """For each output, whether a sample of its feedforward sum, x[n - 13] to x[n + 18], is in a burst."""
+    hit = [flag for flag, take in zip(impulse_noise(case, len(stream)) != 0, dfe_model.accepted_mask(stream))
+           if take]
+    return [any(hit[max(0, n - 13):n + 19]) for n in range(len(hit) - 24 * case.seg_length)]
+
+
+def clean_squares(outputs, reach):
+    errors = [soft - 16 * dfe_model.level(decision) for soft, decision, _, _, _ in outputs]
+    return sum(error * error for error, reached in zip(errors, reach) if not reached)
+
+
+def write_impulse_figures(case, folder, table, codes, stream, outputs, model):
+    reach = impulse_reach(case, stream)
+    clean = reach.count(False)
+    runs = {"guarded": outputs}
+    for name, step in (("unguarded", case.track_step), ("off", 0)):
+        runs[name], _, _ = dfe_model.run(stream, case.seg_length, FB_TAPS, case.train_step, table, track_step=step,
+                                         track_guard=None)
+    squares = {name: clean_squares(result, reach) for name, result in runs.items()}
+    ratio = squares["guarded"] / squares["unguarded"]
+    print("  %d of %d outputs out of the bursts' reach, mean squared slicer error there %.3f with the "
+          "guard, %.3f without, %.3f with tracking off, ratio %.4f"
+          % (clean, len(outputs), squares["guarded"] / clean, squares["unguarded"] / clean,
+             squares["off"] / clean, ratio))
+    with open(os.path.join(folder, "impulse.hex"), "w") as handle:
+        handle.write(BANNER % case.name + "\n")
+        for reached in reach:
+            handle.write("%d\n" % reached)
+    with open(os.path.join(folder, "figures.txt"), "w") as handle:
+        handle.write(BANNER % case.name + "\n")
+        handle.write("// Slicer error e = out_soft - 16 * (2 * out_decision - 7) over the outputs marked 0 in impulse.hex\n")
+        handle.write("outputs %d\n" % len(outputs))
+        handle.write("clean_outputs %d\n" % clean)
+        handle.write("track_step %d\n" % case.track_step)
+        handle.write("track_guard %d\n" % dfe_model.TRACK_GUARD)
+        for name in ("guarded", "unguarded", "off"):
+            handle.write("error_squares_clean_%s %d\n" % (name, squares[name]))
+        for name in ("guarded", "unguarded", "off"):
+            handle.write("mse_clean_%s %.4f\n" % (name, squares[name] / clean))
+        handle.write("impulse_guard_ratio %.4f\n" % ratio)
+        for name in ("guarded", "unguarded", "off"):
+            handle.write("decision_errors_%s %d\n" % (name, decision_errors(codes, stream, runs[name])))
+        handle.write("guarded_errors %d\n" % model.tracking_figures()["guarded"])
+    return ratio
+
+
 def generate(case):
     print("case %s: seg_length %d, %d groups" % (case.name, case.seg_length, len(case.groups)))
     table, codes, stream = build_stream(case)
@@ -361,10 +501,11 @@
     print("  decision errors %d of %d" % (errors, len(outputs)))
     if case.track_step is not None:
         figures = model.tracking_figures()
-        print("  tracking step %d: %d nudges, %.3f of tap nudges move a tap, largest %d, "
+        print("  tracking step %d: %d nudges, %d errors at the guard, %.3f of tap nudges move a tap, largest %d, "
               "%d sum checks, brackets %d closed by a load and %d by an add"
-              % (case.track_step, figures["nudges"], figures["moved_fraction"], figures["largest_delta"],
-                 figures["sum_checks"], figures["closed_brackets"], figures["finished_brackets"]))
+              % (case.track_step, figures["nudges"], figures["guarded"], figures["moved_fraction"],
+                 figures["largest_delta"], figures["sum_checks"], figures["closed_brackets"],
+                 figures["finished_brackets"]))
         if figures["saturations"]:
             names = ["%s_%d %s" % (kind, index + 1 if kind == "b" else index, "high" if high else "low")
                      for kind, index, high in sorted(model.saturated_taps)]
@@ -381,6 +522,8 @@
         outputs_off, _, model_off = dfe_model.run(stream, case.seg_length, FB_TAPS, case.train_step, table)
         case.ratio = write_figures(case, folder, model.tracking_figures(), model_off.tracking_figures(),
                                    errors, decision_errors(codes, stream, outputs_off))
+    if case.impulses:
+        case.ratio = write_impulse_figures(case, folder, table, codes, stream, outputs, model)
     sequence_count = (status["lost"] << 16) | status["trained"]
     status_bits = (status["spacing_error"] << 1) | status["sync_error"]
     params = [case.seg_length, FB_TAPS, len(stream), len(outputs), len(table), len(registers),
diff -ruN -x __pycache__ a/model/impulse_guard.py b/model/impulse_guard.py
--- a/model/impulse_guard.py
+++ b/model/impulse_guard.py
@@ -0,0 +1,82 @@
+#!/usr/bin/env python3
+"""Mangaba-DFE impulse guard study."""
+
+import copy
+import sys
+
+import dfe_model
+import gen_cases
+
+GUARDS = [None, 4, 5, 6, 7, 8]
+
+
+def guard_name(guard):
+    return "none" if guard is None else "%d" % guard
+
+
+def mean_square(outputs, reach=None):
+    errors = [soft - 16 * dfe_model.level(decision) for soft, decision, _, _, _ in outputs]
+    kept = [error for number, error in enumerate(errors) if reach is None or not reach[number]]
+    return sum(error * error for error in kept) / len(kept)
+
+
+def study(case, step, reach=None):
+    """Mean squared slicer error of one input at each guard, over the outputs that reach leaves out."""
+    table, codes, stream = gen_cases.build_stream(case)
+    print("input %s at step %d: %d symbols, segment length %d" % (case.name, step, len(stream), case.seg_length))
+    figures = {}
+    whole = {}
+    for guard in GUARDS:
+        outputs, _, model = dfe_model.run(stream, case.seg_length, gen_cases.FB_TAPS, case.train_step, table,
+                                          track_step=step, track_guard=guard)
+        figures[guard] = mean_square(outputs, reach)
+        whole[guard] = mean_square(outputs)
+        print("  guard %4s: mean squared slicer error %8.3f, %.4f of no guard, decision errors %5d, "
+              "%4d errors at the guard" % (guard_name(guard), figures[guard], figures[guard] / figures[None],
+                                           gen_cases.decision_errors(codes, stream, outputs),
+                                           model.tracking_figures()["guarded"]))
+        if reach is not None:
+            print("             over every output %8.3f, %.4f of no guard" % (whole[guard], whole[guard] / whole[None]))
+        sys.stdout.flush()
+    if reach is not None:
+        outputs, _, _ = dfe_model.run(stream, case.seg_length, gen_cases.FB_TAPS, case.train_step, table)
+        print("  tracking off: mean squared slicer error %.3f, over every output %.3f, decision errors %d"
+              % (mean_square(outputs, reach), mean_square(outputs), gen_cases.decision_errors(codes, stream, outputs)))
+    return figures
+
+
+def main():
+    cases = {case.name: case for case in gen_cases.CASE_LIST}
+
+    # drift figure against tracking off
+    drift_off = cases["track_drift_off"]
+    table, _, stream = gen_cases.build_stream(drift_off)
+    outputs, _, _ = dfe_model.run(stream, drift_off.seg_length, gen_cases.FB_TAPS, drift_off.train_step, table)
+    off = mean_square(outputs)
+    drift = study(cases["track_drift_on"], 6)
+    print("  tracking_mse_ratio: " + ", ".join("%s: %.4f" % (guard_name(guard), figure / off)
+                                               for guard, figure in drift.items()))
+
+    # impulse case over the outputs out of the bursts' reach
+    impulse = cases["track_impulse"]
+    _, _, stream = gen_cases.build_stream(impulse)
+    reach = gen_cases.impulse_reach(impulse, stream)
+    print("%d of %d outputs of %s are out of the bursts' reach" % (reach.count(False), len(reach), impulse.name))
+    figures = study(impulse, 6, reach)
+    print("  impulse_guard_ratio: " + ", ".join("%s: %.4f" % (guard_name(guard), figure / figures[None])
+                                                for guard, figure in figures.items()))
+
+    # inputs without impulses, where the guard should change nothing
+    service = copy.copy(cases["in_service"])
+    service.name = "in_service, first two groups"
+    service.groups = service.groups[:2]
+    still = copy.copy(cases["track_drift_on"])
+    still.name = "track_drift_on without the drift"
+    still.drift = None
+    for case, step in ((still, 6), (cases["short_preecho"], 6), (cases["track_halves"], 8),
+                       (cases["track_workload"], 8), (service, 7), (service, 8)):
+        study(case, step)
+
+
+if __name__ == "__main__":
+    main()
diff -ruN -x __pycache__ a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -146,7 +146,7 @@
     check("tracking steps taken: %s" % taken, taken == [0] + list(range(6, 11)))
 
 
-def held_reference(samples, step, fb_taps=72):
+def held_reference(samples, step, fb_taps=72, guard_limit=1 << dfe_model.TRACK_GUARD):
     """Outputs of a run whose taps only take nudges, written apart from the model."""
     live_ff = [0] * 32
     live_ff[18] = 2048 << 4
@@ -169,6 +169,8 @@
         decisions[n] = decision
         error = soft - 16 * (2 * decision - 7)
         codes[n] = 0 if error == 0 else (1 << (abs(error).bit_length() - 1)) * (1 if error > 0 else -1)
+        if guard_limit is not None and abs(error) >= guard_limit:
+            codes[n] = 0
         outputs.append(soft)
 
         # apply the nudge of symbol n - 2 after symbol n has used the taps
@@ -207,6 +209,104 @@
     check("first output changed by tracking is symbol 3 or later (%d)" % first, first >= 3)
 
 
+def test_guard():
+    # check the guard's rounding and the model against the plain loop on a stream with impulses
+    pairs = [(31, 16), (-63, -32), (64, 0), (-64, 0), (399, 0), (-400, 0)]
+    check("errors of 64 or more give no nudge",
+          all(dfe_model.guarded(dfe_model.power_of_two(error), 6) == q for error, q in pairs))
+    check("no guard keeps every error", dfe_model.guarded(-256, None) == -256)
+    seg_length = 16
+    rng = gen_cases.random.Random(7)
+    levels = [2 * rng.randrange(8) - 7 for _ in range(24 * seg_length + 600)]
+    samples = [int(round(16 * (levels[i] + 0.3 * (levels[i - 2] if i >= 2 else 0)) + rng.gauss(0, 1)))
+               for i in range(len(levels))]
+    for position in range(24 * seg_length + 20, len(samples), 97):
+        samples[position] = 400 if rng.random() < 0.5 else -400
+    stream = stream_of(samples, seg_length)
+    outputs, _, model = dfe_model.run(stream, seg_length, 72, 11, [0], track_step=6)
+    soft = [result[0] for result in outputs]
+    guarded = model.tracking_figures()["guarded"]
+    check("impulses reach the guard (%d errors)" % guarded, guarded > 0)
+    check("guarded nudges match a plain loop", soft == held_reference(samples, 6))
+    check("the plain loop without the guard differs from the model",
+          soft != held_reference(samples, 6, guard_limit=None))
+    outputs, _, _ = dfe_model.run(stream, seg_length, 72, 11, [0], track_step=6, track_guard=None)
+    check("the model without the guard matches the plain loop without it",
+          [result[0] for result in outputs] == held_reference(samples, 6, guard_limit=None))
+
+
+def guard_variant_outputs(case, table, stream, variant):
+    """Outputs of a case under one wrong form of the guard."""
+    errors = []
+    dropped = []
+    power, guard = dfe_model.power_of_two, dfe_model.guarded
+
+    def recorded_power(error):
+        errors.append(error)
+        return power(error)
+
+    def variant_guard(q, limit):
+        error = errors[-1]
+        if variant == "errors above 64":
+            kept = q if abs(error) <= 64 else 0
+        elif variant == "negative errors less one":
+            kept = q if (abs(error) - (error < 0)) < 64 else 0
+        else:
+            kept = guard(q, limit)
+        dropped.append(kept != q)
+        return kept
+
+    class Neighbour(dfe_model.DfeModel):
+        def tracking_nudge(self, decided):
+            source = decided - 2
+            if not hasattr(self, "history"):
+                self.history = {}
+            self.history.update(self.codes)
+            if self.track_step and source >= 1:
+                if variant == "older entry in its place" and dropped[source]:
+                    self.codes[source] = self.history[source - 1]
+                if variant == "newer entry in its place" and dropped[source]:
+                    self.codes[source] = self.codes[source + 1]
+                if variant == "next nudge cancelled" and dropped[source - 1]:
+                    self.codes[source] = 0
+                if variant == "previous nudge cancelled" and dropped[source + 1]:
+                    self.codes[source] = 0
+            return super().tracking_nudge(decided)
+
+    limits = {"no guard": None, "guard 5": 5, "guard 7": 7}
+    original = dfe_model.DfeModel
+    dfe_model.power_of_two, dfe_model.guarded, dfe_model.DfeModel = recorded_power, variant_guard, Neighbour
+    try:
+        outputs, _, _ = dfe_model.run(stream, case.seg_length, gen_cases.FB_TAPS, case.train_step, table,
+                                      track_step=case.track_step,
+                                      track_guard=limits.get(variant, dfe_model.TRACK_GUARD))
+    finally:
+        dfe_model.power_of_two, dfe_model.guarded, dfe_model.DfeModel = power, guard, original
+    return outputs
+
+
+def test_guard_boundary():
+    # check that the boundary cases hit their errors and that every wrong guard changes their output
+    cases = {case.name: case for case in gen_cases.CASE_LIST}
+    variants = ["no guard", "guard 5", "guard 7", "errors above 64", "negative errors less one",
+                "older entry in its place", "newer entry in its place", "next nudge cancelled",
+                "previous nudge cancelled"]
+    for name in ("track_guard6", "track_guard10"):
+        case = cases[name]
+        table, _, stream = gen_cases.build_stream(case)
+        outputs, _, _ = dfe_model.run(stream, case.seg_length, gen_cases.FB_TAPS, case.train_step, table,
+                                      track_step=case.track_step)
+        made = [soft - 16 * dfe_model.level(decision) for soft, decision, _, _, _ in outputs]
+        targets = gen_cases.target_errors(case)
+        check("%s: %d outputs carry their target errors" % (name, len(targets)),
+              all(made[output] == error for output, error, _ in targets))
+        for variant in variants:
+            changed = [number for number, (good, bad) in enumerate(zip(outputs, guard_variant_outputs(
+                case, table, stream, variant))) if good != bad]
+            first = changed[0] if changed else None
+            check("%s: %s changes %d outputs, first %s" % (name, variant, len(changed), first), bool(changed))
+
+
 def case_outputs(case, model_class=None):
     table, _, stream = gen_cases.build_stream(case)
     original = dfe_model.DfeModel
@@ -290,13 +390,33 @@
     check("drift: mean squared slicer error ratio %.4f is below 0.5" % ratio, ratio < 0.5)
 
 
+def test_impulse_figures():
+    # check that the guard keeps the drift figure and lowers the impulse case's clean error
+    cases = {case.name: case for case in gen_cases.CASE_LIST}
+    drift = cases["track_drift_on"]
+    table, _, stream = gen_cases.build_stream(drift)
+    _, _, guarded = dfe_model.run(stream, drift.seg_length, gen_cases.FB_TAPS, drift.train_step, table,
+                                  track_step=drift.track_step)
+    _, _, unguarded = dfe_model.run(stream, drift.seg_length, gen_cases.FB_TAPS, drift.train_step, table,
+                                    track_step=drift.track_step, track_guard=None)
+    change = guarded.error_squares / unguarded.error_squares - 1
+    check("drift: the guard moves the squared error by %.4f%%, within 1%%" % (100 * change), abs(change) <= 0.01)
+    with open(os.path.join(gen_cases.CASES, "track_impulse", "figures.txt")) as handle:
+        figures = dict(line.split() for line in handle if not line.startswith("//"))
+    ratio = float(figures["impulse_guard_ratio"])
+    check("impulse: clean squared error with the guard is %.4f of that without, below 0.5" % ratio, ratio < 0.5)
+
+
 def main():
     test_power_of_two()
     test_track_range()
     test_held_nudges()
+    test_guard()
     test_chain_checks()
     test_saturation()
     test_drift_figure()
+    test_impulse_figures()
+    test_guard_boundary()
     test_cases_current()
     test_unity()
     test_limits()

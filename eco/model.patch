diff -ruN -x __pycache__ a/model/Makefile b/model/Makefile
--- a/model/Makefile
+++ b/model/Makefile
@@ -10,4 +10,8 @@
 test:
 	$(PYTHON) test_model.py
 
-.PHONY: cases test
+# Compare tracking steps on the drift, short and in-service inputs
+track-range:
+	$(PYTHON) track_range.py
+
+.PHONY: cases test track-range
diff -ruN -x __pycache__ a/model/dfe_model.py b/model/dfe_model.py
--- a/model/dfe_model.py
+++ b/model/dfe_model.py
@@ -8,6 +8,8 @@
 READY_MARGIN = 23
 TABLE_WORDS = 512
 LEVELS_PER_WORD = 21
+TRACK_STEP_MIN = 6
+TRACK_STEP_MAX = 10
 
 
 def sat(value, bits):
@@ -26,6 +28,19 @@
     return 2 * code - 7
 
 
+def power_of_two(error):
+    """Round a slicer error toward zero to a signed power of two."""
+    if error == 0:
+        return 0
+    magnitude = 1 << (abs(error).bit_length() - 1)
+    return magnitude if error > 0 else -magnitude
+
+
+def nudge(q, regressor, step):
+    """Tracking nudge of taps with the given regressors, rounded half up."""
+    return (q * regressor + (1 << (step - 1))) >> step
+
+
 def below(index, reference):
     """True when index lies before reference, modulo 2^24."""
     distance = (reference - index) & INDEX_MASK
@@ -61,16 +76,20 @@
 class DfeModel:
     """Runs one datapath start on a list of accepted symbols."""
 
-    def __init__(self, seg_length, fb_taps=96, train_step=11, table=None, log=None, capacity=1 << 20):
+    def __init__(self, seg_length, fb_taps=96, train_step=11, table=None, log=None, capacity=1 << 20,
+                 track_step=0, track_range=(TRACK_STEP_MIN, TRACK_STEP_MAX)):
         if not 6 <= seg_length <= 1024:
             raise ValueError("seg_length must be 6 to 1024")
         if not 72 <= fb_taps <= 104:
             raise ValueError("FB_TAPS must be 72 to 104")
         if not 4 <= train_step <= 15:
             raise ValueError("train_step must be 4 to 15")
+        if track_step != 0 and not track_range[0] <= track_step <= track_range[1]:
+            raise ValueError("track_step must be 0 or %d to %d" % track_range)
         self.seg_length = seg_length
         self.fb_taps = fb_taps
         self.mu = train_step
+        self.track_step = track_step
         self.table = list(table or []) + [0] * (TABLE_WORDS - len(table or []))
         self.log = log or (lambda text: None)
         self.fill = 24 * seg_length
@@ -100,6 +119,24 @@
         self.live_fb = np.zeros(fb_taps, dtype=np.int64)
         self.feedback = np.full(capacity + 2 * self.offset, 16 * level(0), dtype=np.int64)
 
+        # interpolated value and tracking sum of each live tap, kept apart
+        self.interp_ff = self.live_ff.copy()
+        self.interp_fb = self.live_fb.copy()
+        self.track_ff = np.zeros(32, dtype=np.int64)
+        self.track_fb = np.zeros(fb_taps, dtype=np.int64)
+        self.clean_ff = np.ones(32, dtype=bool)
+        self.clean_fb = np.ones(fb_taps, dtype=bool)
+        self.codes = {}
+        self.error_squares = 0
+        self.outputs = 0
+        self.nudges = 0
+        self.moved_taps = 0
+        self.nudged_taps = 0
+        self.largest_delta = 0
+        self.saturations = 0
+        self.saturated_taps = set()
+        self.sum_checks = 0
+
         # tap banks by tap identity
         self.work_ff = np.zeros(32, dtype=np.int64)
         self.work_ff[18] = 8192
@@ -140,6 +177,9 @@
         self.step_set = 0
         self.closing = {}
         self.closed_brackets = 0
+        self.finishing = {}
+        self.finished_brackets = 0
+        self.bracket_target = None
 
     # stored flags of the output side
 
@@ -395,6 +435,7 @@
                 self.bracket_active = True
                 self.adds_left = 16
                 self.step_set = choice
+                self.bracket_target = (self.est_ff[1 - choice].copy(), self.est_fb[1 - choice].copy())
                 break
         else:
             if self.bracket_active:
@@ -402,6 +443,7 @@
                 self.adds_left -= 1
                 if self.adds_left == 0:
                     self.bracket_active = False
+                    self.finishing[first] = self.bracket_target
         if action[0] == "load":
             chosen = action[1]
             values = (self.est_ff[chosen].copy(), self.est_fb[chosen].copy())
@@ -412,36 +454,105 @@
             values = None
         self.actions[first] = (action[0], values)
 
-    def update_lanes(self, first, half):
-        kind, values = self.actions[first]
-        if kind == "hold":
-            return
-        ff, fb = values
+    def half_taps(self, half):
+        """Slices of the feedforward and feedback taps that the interpolator writes in one half."""
         split = self.half0_fb
+        if half == 0:
+            return slice(0, 32), slice(0, split)
+        return slice(0, 0), slice(split, self.fb_taps)
 
-        # check that a load closing a bracket equals its sixteenth add
+    def write_half(self, half, kind, values, delta_ff, delta_fb):
+        """Write the live taps of one half: interpolator load or add, and the nudge."""
+        ff_part, fb_part = self.half_taps(half)
+        for live, interp, track, clean, delta, part, value in (
+                (self.live_ff, self.interp_ff, self.track_ff, self.clean_ff, delta_ff, ff_part,
+                 values[0] if values else None),
+                (self.live_fb, self.interp_fb, self.track_fb, self.clean_fb, delta_fb, fb_part,
+                 values[1] if values else None)):
+            if part.stop <= part.start:
+                continue
+            if kind == "load":
+                live[part] = value[part] << 4
+                interp[part] = value[part] << 4
+                track[part] = 0
+                clean[part] = True
+                continue
+            step = value[part] if kind == "add" else 0
+            if kind == "add":
+                interp[part] += step
+            if delta is None:
+                live[part] += step
+                continue
+            raw = live[part] + step - delta[part]
+            written = sat(raw, 18)
+            clipped = raw != written
+            if clipped.any():
+                self.saturations += int(clipped.sum())
+                for offset in np.nonzero(clipped)[0]:
+                    high = bool(raw[offset] > 0)
+                    self.saturated_taps.add(("b" if live is self.live_fb else "f", part.start + int(offset), high))
+            live[part] = written
+            track[part] -= delta[part]
+            clean[part] &= ~clipped
+
+    def check_bracket_end(self, first, half, kind, values):
+        """Check the last step of a bracket on the interpolated value alone."""
+        ff_part, fb_part = self.half_taps(half)
         if kind == "load" and first in self.closing:
             step_ff, step_fb = self.closing[first]
-            if half == 0:
-                assert np.array_equal(self.live_ff + step_ff, ff << 4)
-                assert np.array_equal(self.live_fb[:split] + step_fb[:split], fb[:split] << 4)
-            else:
-                assert np.array_equal(self.live_fb[split:] + step_fb[split:], fb[split:] << 4)
+            ff, fb = values
+            assert np.array_equal(self.interp_ff[ff_part] + step_ff[ff_part], ff[ff_part] << 4)
+            assert np.array_equal(self.interp_fb[fb_part] + step_fb[fb_part], fb[fb_part] << 4)
+            if half == 1:
                 del self.closing[first]
                 self.closed_brackets += 1
-        if half == 0:
-            if kind == "load":
-                self.live_ff = ff << 4
-                self.live_fb[:split] = fb[:split] << 4
+        if kind == "add" and first in self.finishing:
+            target_ff, target_fb = self.finishing[first]
+            assert np.array_equal(self.interp_ff[ff_part], target_ff[ff_part] << 4)
+            assert np.array_equal(self.interp_fb[fb_part], target_fb[fb_part] << 4)
+            if half == 1:
+                del self.finishing[first]
+                self.finished_brackets += 1
+
+    def update_lanes(self, decided, delta_ff, delta_fb):
+        """Write the live taps after the slot that decides symbol decided."""
+        for half, first in ((0, decided), (1, decided - 1)):
+            if self.is_open(first):
+                kind, values = self.actions[first]
             else:
-                self.live_ff = self.live_ff + ff
-                self.live_fb[:split] = self.live_fb[:split] + fb[:split]
-        else:
+                kind, values = "hold", None
+            if kind == "hold" and delta_ff is None:
+                continue
             if kind == "load":
-                self.live_fb[split:] = fb[split:] << 4
-            else:
-                self.live_fb[split:] = self.live_fb[split:] + fb[split:]
-            del self.actions[first]
+                self.check_bracket_end(first, half, kind, values)
+            self.write_half(half, kind, values, delta_ff, delta_fb)
+            if kind == "add":
+                self.check_bracket_end(first, half, kind, values)
+            if half == 1 and self.is_open(first):
+                del self.actions[first]
+
+        # check that the interpolated value plus the tracking sum is the live tap
+        for live, interp, track, clean in ((self.live_ff, self.interp_ff, self.track_ff, self.clean_ff),
+                                           (self.live_fb, self.interp_fb, self.track_fb, self.clean_fb)):
+            assert np.array_equal(live[clean], interp[clean] + track[clean])
+        self.sum_checks += 1
+
+    def tracking_nudge(self, decided):
+        """Nudges of symbol decided - 2, or None when no nudge is applied in this slot."""
+        source = decided - 2
+        if self.track_step == 0 or source < 0:
+            return None, None
+        q = self.codes.pop(source)
+        top = source + self.offset
+        regressor_ff = self.window(source + 18)
+        regressor_fb = self.feedback[top - self.fb_taps:top][::-1]
+        delta_ff = nudge(q, regressor_ff, self.track_step)
+        delta_fb = nudge(q, regressor_fb, self.track_step)
+        self.nudges += 1
+        self.nudged_taps += 32 + self.fb_taps
+        self.moved_taps += int(np.count_nonzero(delta_ff)) + int(np.count_nonzero(delta_fb))
+        self.largest_delta = max(self.largest_delta, int(np.abs(delta_ff).max()), int(np.abs(delta_fb).max()))
+        return delta_ff, delta_fb
 
     def training_flag(self, decided):
         for record in self.records:
@@ -480,10 +591,13 @@
         if decided < 0:
             return None
         soft, decision = self.equalize(decided)
-        if self.is_open(decided):
-            self.update_lanes(decided, 0)
-        if self.is_open(decided - 1):
-            self.update_lanes(decided - 1, 1)
+        error = soft - 16 * level(decision)
+        self.error_squares += error * error
+        self.outputs += 1
+        if self.track_step:
+            self.codes[decided] = power_of_two(error)
+        delta_ff, delta_fb = self.tracking_nudge(decided)
+        self.update_lanes(decided, delta_ff, delta_fb)
         seg_flag, group_flag = self.stored_flags(decided)
         training = self.training_flag(decided)
         return soft, decision, int(seg_flag), int(group_flag), training
@@ -492,6 +606,14 @@
         return {"trained": self.trained & 0xFFFF, "lost": self.lost & 0xFFFF,
                 "sync_error": 1 if self.sync_errors else 0}
 
+    def tracking_figures(self):
+        return {"outputs": self.outputs, "error_squares": self.error_squares,
+                "mse": self.error_squares / self.outputs if self.outputs else 0.0,
+                "nudges": self.nudges, "moved_fraction": self.moved_taps / self.nudged_taps if self.nudged_taps else 0.0,
+                "largest_delta": self.largest_delta, "saturations": self.saturations,
+                "saturated_taps": len(self.saturated_taps), "sum_checks": self.sum_checks,
+                "closed_brackets": self.closed_brackets, "finished_brackets": self.finished_brackets}
+
 
 def accepted_mask(stream):
     """For each (sample, seg_sync, group_start, spacing), whether the block accepts it."""
@@ -514,10 +636,12 @@
     return accepted, 0 if all(mask) else 1
 
 
-def run(stream, seg_length, fb_taps=96, train_step=11, table=None, log=None, progress=None):
+def run(stream, seg_length, fb_taps=96, train_step=11, table=None, log=None, progress=None, track_step=0,
+        track_range=(TRACK_STEP_MIN, TRACK_STEP_MAX)):
     """Return the expected outputs and the final SEQ_COUNT and STATUS bits for a stream."""
     accepted, spacing_error = accept(stream)
-    model = DfeModel(seg_length, fb_taps, train_step, table, log, capacity=len(accepted))
+    model = DfeModel(seg_length, fb_taps, train_step, table, log, capacity=len(accepted),
+                     track_step=track_step, track_range=track_range)
     outputs = []
     for index, (sample, seg_sync, group_start) in enumerate(accepted):
         result = model.slot(index, sample, seg_sync, group_start)
diff -ruN -x __pycache__ a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -18,11 +18,14 @@
 
 REG_SEG_LENGTH = 0x00C
 REG_TRAIN_STEP = 0x010
+REG_TRACK_STEP = 0x014
+GAP_SPACINGS = [9] * 8 + [10] * 4 + list(range(11, 21)) + [37, 64, 128, 255]
 
 
 class Case:
     def __init__(self, name, purpose, seg_length, groups, sequences, preroll=0, train_step=11,
-                 channel=None, noise=1.0, spacing="fixed", errors=(), seed=1):
+                 channel=None, noise=1.0, spacing="fixed", errors=(), seed=1, track_step=None,
+                 drift=None, figures=False):
         self.name = name
         self.purpose = purpose
         self.seg_length = seg_length
@@ -35,6 +38,9 @@
         self.spacing = spacing
         self.errors = dict(errors)
         self.seed = seed
+        self.track_step = track_step
+        self.drift = drift
+        self.figures = figures
 
 
 CASE_LIST = [
@@ -96,6 +102,79 @@
                  ("misplaced_sync", 2, 25, 3): None}, seed=17),
 ]
 
+# final revision: decision-directed tracking
+TRACK_CHANNEL = {-2: 0.1, 0: 1.0, 4: 0.2, 9: -0.1}
+TRACK_SEQUENCES = [(0, 8, 142), (16, 8, 142)]
+
+CASE_LIST += [
+    Case("track_off",
+         "The input of track_slots9 with TRACK_STEP written as 0, so the output is the base "
+         "revision's. A write of 8 while it runs takes effect at the next start, which then gives "
+         "the output of track_slots9.",
+         seg_length=64, groups=[44], train_step=7, sequences=TRACK_SEQUENCES, channel=TRACK_CHANNEL,
+         drift=(3, 0.08, 16), spacing=9, seed=31, track_step=0),
+    Case("track_slots9",
+         "Tracking at step 8 with slots exactly 9 cycles apart, through a bracket's load and adds "
+         "and the held taps after it, so the error of the next symbol arrives during the slot.",
+         seg_length=64, groups=[44], train_step=7, sequences=TRACK_SEQUENCES, channel=TRACK_CHANNEL,
+         drift=(3, 0.08, 16), spacing=9, seed=31, track_step=8),
+    Case("track_slots10",
+         "Tracking at step 8 with slots exactly 10 cycles apart.",
+         seg_length=64, groups=[44], train_step=7, sequences=TRACK_SEQUENCES, channel=TRACK_CHANNEL,
+         drift=(3, 0.08, 16), spacing=10, seed=32, track_step=8),
+    Case("track_gaps",
+         "Tracking at step 8 with slots 9 to 20 cycles apart and gaps of up to 255 cycles, so the "
+         "error of the symbol before arrives in the slot or well before it.",
+         seg_length=64, groups=[44], train_step=7, sequences=TRACK_SEQUENCES, channel=TRACK_CHANNEL,
+         drift=(3, 0.08, 16), spacing="gaps", seed=33, track_step=8),
+    Case("track_halves",
+         "Tracking at step 8 across the loads and adds of two brackets, with a drifting echo 45 "
+         "symbols late held by lanes 8 to 15 and a pre-echo held by lanes 0 to 3, so that both "
+         "halves take nudges beside the other half's interpolator writes.",
+         seg_length=64, groups=[58], train_step=7, sequences=[(0, 8, 142), (16, 8, 142), (32, 8, 142)],
+         channel={-3: 0.15, 0: 1.0, 2: 0.2}, drift=(45, 0.15, 16), spacing="random", seed=34,
+         track_step=8),
+    Case("track_chain",
+         "Three chained brackets of one group with tracking at step 8: the loads at segments 16 "
+         "and 32 each close a bracket, and the last bracket ends on its sixteenth add.",
+         seg_length=64, groups=[74], train_step=7,
+         sequences=[(0, 8, 142), (16, 8, 142), (32, 8, 142), (48, 8, 142)], channel=TRACK_CHANNEL,
+         drift=(3, 0.08, 16), spacing="random", seed=35, track_step=8),
+    Case("track_drift_off",
+         "An echo 3 symbols late whose phase turns once per bracket, as from a moving vehicle, at "
+         "its peak at every training sequence, so the interpolated line stays flat while the echo "
+         "swings. Tracking off.",
+         seg_length=128, groups=[58], train_step=7, sequences=[(0, 8, 300), (16, 8, 300), (32, 8, 300)],
+         channel={-2: 0.1, 0: 1.0, 5: 0.15}, drift=(3, 0.1, 16), spacing="random", seed=36,
+         track_step=0),
+    Case("track_drift_on",
+         "The input of track_drift_off with tracking at step 6. figures.txt gives the mean squared "
+         "slicer error of both and their ratio.",
+         seg_length=128, groups=[58], train_step=7, sequences=[(0, 8, 300), (16, 8, 300), (32, 8, 300)],
+         channel={-2: 0.1, 0: 1.0, 5: 0.15}, drift=(3, 0.1, 16), spacing="random", seed=36,
+         track_step=6, figures=True),
+    Case("track_step_min",
+         "Tracking at the smallest legal step number, 6, the largest nudges.",
+         seg_length=64, groups=[44], train_step=7, sequences=TRACK_SEQUENCES, channel=TRACK_CHANNEL,
+         drift=(3, 0.1, 16), spacing="random", seed=37, track_step=6),
+    Case("track_step_max",
+         "Tracking at the largest legal step number, 10, where most nudges round to 0.",
+         seg_length=64, groups=[44], train_step=7, sequences=TRACK_SEQUENCES, channel=TRACK_CHANNEL,
+         drift=(3, 0.1, 16), spacing="random", seed=38, track_step=10),
+    Case("track_saturate",
+         "A hot input (main path 3, samples clipped) trained at TRAIN_STEP 4 leaves estimates at "
+         "the 14-bit limits, and nudges at step 6 push f_18 past the top and b_1, b_2, f_8, f_9 "
+         "and f_11 past the bottom of the 18-bit range.",
+         seg_length=64, groups=[42], train_step=4, sequences=TRACK_SEQUENCES,
+         channel={-1: 0.5, 0: 3.0, 2: 1.0}, noise=0.5, spacing="random", seed=41, track_step=6),
+    Case("track_workload",
+         "The in-service segment length 832 at exactly one symbol per 9 cycles with tracking at "
+         "step 8, over the held start taps and one bracket.",
+         seg_length=832, groups=[42], sequences=[(1, 50, 1400), (17, 50, 1400)],
+         channel={-5: 0.1, 0: 1.0, 4: 0.25, 11: -0.1}, noise=1.5, spacing="fixed", seed=39,
+         track_step=8),
+]
+
 
 def legal_count(seg_length, first):
     """Largest count that the table limits allow for a sequence starting at symbol first."""
@@ -168,16 +247,31 @@
     return codes, seg_flags, group_flags, group_starts
 
 
-def apply_channel(case, codes, rng):
+def shift_levels(levels, delay):
+    shifted = np.zeros(len(levels))
+    if delay >= 0:
+        shifted[delay:] = levels[:len(levels) - delay]
+    else:
+        shifted[:delay] = levels[-delay:]
+    return shifted
+
+
+def drift_gain(case, count, reference):
+    """Gain of the drifting echo for every symbol, at its peak in the middle of each sequence."""
+    _, gain, period = case.drift
+    phase = 2.0 * np.pi * (np.arange(count) - reference) / (period * case.seg_length)
+    return gain * np.cos(phase)
+
+
+def apply_channel(case, codes, rng, reference=0):
     levels = np.array([2 * code - 7 for code in codes], dtype=np.float64)
     received = np.zeros(len(levels))
     for delay, gain in case.channel.items():
-        shifted = np.zeros(len(levels))
-        if delay >= 0:
-            shifted[delay:] = levels[:len(levels) - delay]
-        else:
-            shifted[:delay] = levels[-delay:]
-        received += gain * shifted
+        received += gain * shift_levels(levels, delay)
+
+    # add an echo whose phase turns as the receiver moves
+    if case.drift:
+        received += drift_gain(case, len(levels), reference) * shift_levels(levels, case.drift[0])
     noise = np.array([rng.gauss(0.0, case.noise) for _ in range(len(levels))])
     samples = np.rint(16.0 * received + noise).astype(np.int64)
     return [int(value) for value in np.clip(samples, -512, 511)]
@@ -204,18 +298,56 @@
             handle.write("%0*x\n" % (digits, value & ((1 << width) - 1)))
 
 
-def generate(case):
-    print("case %s: seg_length %d, %d groups" % (case.name, case.seg_length, len(case.groups)))
+def build_stream(case):
+    """Table, transmitted codes and input stream of a case, from its seed."""
     rng = random.Random(case.seed)
     table, known = make_table(case, rng)
     codes, seg_flags, group_flags, group_starts = make_stream(case, rng, known)
-    samples = apply_channel(case, codes, rng)
+    reference = 0
+    if case.sequences and group_starts:
+        segment, first, count = case.sequences[0]
+        reference = group_starts[0] + segment * case.seg_length + first + count // 2
+    samples = apply_channel(case, codes, rng, reference)
     if case.spacing == "fixed":
         spacings = [9] * len(samples)
+    elif case.spacing == "gaps":
+        spacings = [rng.choice(GAP_SPACINGS) for _ in samples]
+    elif isinstance(case.spacing, int):
+        spacings = [case.spacing] * len(samples)
     else:
         spacings = [rng.choice((9, 10)) for _ in samples]
     apply_errors(case, seg_flags, group_starts, spacings)
     stream = list(zip(samples, seg_flags, group_flags, spacings))
+    return table, codes, stream
+
+
+def decision_errors(codes, stream, outputs):
+    kept = [code for code, kept in zip(codes, dfe_model.accepted_mask(stream)) if kept]
+    return sum(1 for number, result in enumerate(outputs) if result[1] != kept[number])
+
+
+def write_figures(case, folder, figures_on, figures_off, errors_on, errors_off):
+    ratio = figures_on["error_squares"] / figures_off["error_squares"]
+    print("  mean squared slicer error %.3f with tracking off, %.3f on, ratio %.4f"
+          % (figures_off["mse"], figures_on["mse"], ratio))
+    with open(os.path.join(folder, "figures.txt"), "w") as handle:
+        handle.write(BANNER % case.name + "\n")
+        handle.write("// Slicer error e = out_soft - 16 * (2 * out_decision - 7) over every output\n")
+        handle.write("outputs %d\n" % figures_on["outputs"])
+        handle.write("track_step %d\n" % case.track_step)
+        handle.write("error_squares_off %d\n" % figures_off["error_squares"])
+        handle.write("error_squares_on %d\n" % figures_on["error_squares"])
+        handle.write("mse_off %.4f\n" % figures_off["mse"])
+        handle.write("mse_on %.4f\n" % figures_on["mse"])
+        handle.write("tracking_mse_ratio %.4f\n" % ratio)
+        handle.write("decision_errors_off %d\n" % errors_off)
+        handle.write("decision_errors_on %d\n" % errors_on)
+    return ratio
+
+
+def generate(case):
+    print("case %s: seg_length %d, %d groups" % (case.name, case.seg_length, len(case.groups)))
+    table, codes, stream = build_stream(case)
     print("  %d symbols, %d table words, running the model" % (len(stream), len(table)))
 
     started = time.time()
@@ -224,7 +356,7 @@
         print("  slot %d of %d" % (index, total))
 
     outputs, status, model = dfe_model.run(stream, case.seg_length, FB_TAPS, case.train_step, table,
-                                           progress=progress)
+                                           progress=progress, track_step=case.track_step or 0)
     print("  %d outputs in %.1f s, trained %d, lost %d, sync_error %d, spacing_error %d"
           % (len(outputs), time.time() - started, status["trained"], status["lost"],
              status["sync_error"], status["spacing_error"]))
@@ -240,13 +372,30 @@
             raise SystemExit("%s: an estimate came too late for its bracket" % case.name)
 
     # count decision errors against the transmitted levels, for information
-    kept = [code for code, kept in zip(codes, dfe_model.accepted_mask(stream)) if kept]
-    errors = sum(1 for number, result in enumerate(outputs) if result[1] != kept[number])
+    errors = decision_errors(codes, stream, outputs)
     print("  decision errors %d of %d" % (errors, len(outputs)))
+    if case.track_step is not None:
+        figures = model.tracking_figures()
+        print("  tracking step %d: %d nudges, %.3f of tap nudges move a tap, largest %d, "
+              "%d sum checks, brackets %d closed by a load and %d by an add"
+              % (case.track_step, figures["nudges"], figures["moved_fraction"], figures["largest_delta"],
+                 figures["sum_checks"], figures["closed_brackets"], figures["finished_brackets"]))
+        if figures["saturations"]:
+            names = ["%s_%d %s" % (kind, index + 1 if kind == "b" else index, "high" if high else "low")
+                     for kind, index, high in sorted(model.saturated_taps)]
+            print("  %d saturated writes: %s" % (figures["saturations"], ", ".join(names)))
 
     folder = os.path.join(CASES, case.name)
     os.makedirs(folder, exist_ok=True)
     registers = [(REG_SEG_LENGTH << 32) | case.seg_length, (REG_TRAIN_STEP << 32) | case.train_step]
+    if case.track_step is not None:
+        registers.append((REG_TRACK_STEP << 32) | case.track_step)
+
+    # run the same input with tracking off for the figures
+    if case.figures:
+        outputs_off, _, model_off = dfe_model.run(stream, case.seg_length, FB_TAPS, case.train_step, table)
+        case.ratio = write_figures(case, folder, model.tracking_figures(), model_off.tracking_figures(),
+                                   errors, decision_errors(codes, stream, outputs_off))
     sequence_count = (status["lost"] << 16) | status["trained"]
     status_bits = (status["spacing_error"] << 1) | status["sync_error"]
     params = [case.seg_length, FB_TAPS, len(stream), len(outputs), len(table), len(registers),
@@ -268,13 +417,14 @@
     with open(path, "w") as handle:
         handle.write(".. Generated by model/gen_cases.py\n\n")
         handle.write("Case index\n==========\n\n")
-        handle.write(".. list-table::\n   :header-rows: 1\n   :widths: 16 8 8 8 8 52\n\n")
+        handle.write(".. list-table::\n   :header-rows: 1\n   :widths: 16 8 8 8 8 8 44\n\n")
         handle.write("   * - Case\n     - Segment length\n     - Symbols\n     - Outputs\n"
-                     "     - Trained, lost\n     - Purpose\n")
+                     "     - Trained, lost\n     - ``TRACK_STEP``\n     - Purpose\n")
         for case, symbols, outputs, status, _ in results:
-            handle.write("   * - ``%s``\n     - %d\n     - %d\n     - %d\n     - %d, %d\n     - %s\n"
+            track = "-" if case.track_step is None else "%d" % case.track_step
+            handle.write("   * - ``%s``\n     - %d\n     - %d\n     - %d\n     - %d, %d\n     - %s\n     - %s\n"
                          % (case.name, case.seg_length, symbols, outputs, status["trained"],
-                            status["lost"], case.purpose))
+                            status["lost"], track, case.purpose))
 
 
 def main():
diff -ruN -x __pycache__ a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -1,8 +1,11 @@
 #!/usr/bin/env python3
 """Mangaba-DFE reference model checks."""
 
+import os
 import sys
 
+import numpy as np
+
 import dfe_model
 import gen_cases
 
@@ -143,7 +146,180 @@
     check("with outputs running too (worst margin %d slots)" % worst, worst >= 0)
 
 
+def test_power_of_two():
+    # check the rounding of the error and of the nudge
+    pairs = [(0, 0), (1, 1), (-1, -1), (-3, -2), (15, 8), (16, 16), (-17, -16), (399, 256), (-400, -256)]
+    check("error rounds toward zero to a power of two",
+          all(dfe_model.power_of_two(error) == q for error, q in pairs))
+    regressors = np.array([32, -32, -33, 31, -512, 511])
+    check("nudge rounds half up", list(dfe_model.nudge(1, regressors, 6)) == [1, 0, -1, 0, -8, 8])
+    check("largest nudge at step 6 is 2048", int(dfe_model.nudge(-256, np.array([-512]), 6)[0]) == 2048)
+
+
+def test_track_range():
+    # check that only 0 and the legal steps are taken
+    taken = []
+    for step in range(16):
+        try:
+            dfe_model.DfeModel(64, 72, 7, track_step=step, capacity=16)
+            taken.append(step)
+        except ValueError:
+            pass
+    check("tracking steps taken: %s" % taken, taken == [0] + list(range(6, 11)))
+
+
+def held_reference(samples, step, fb_taps=72):
+    """Outputs of a run whose taps only take nudges, written apart from the model."""
+    live_ff = [0] * 32
+    live_ff[18] = 2048 << 4
+    live_fb = [0] * fb_taps
+    decisions = {}
+    codes = {}
+    outputs = []
+    count = len(samples) - 24 * 16
+    for n in range(count):
+        def sample(index):
+            return samples[index] if 0 <= index < len(samples) else 0
+
+        def decided(index):
+            return decisions[index] if index >= 0 else 0
+
+        acc = sum((live_ff[k] >> 4) * sample(n + 18 - k) for k in range(32))
+        acc += sum((live_fb[j - 1] >> 4) * 16 * (2 * decided(n - j) - 7) for j in range(1, fb_taps + 1))
+        soft = max(-512, min(511, (acc + 1024) >> 11))
+        decision = max(0, min(7, (soft >> 5) + 4))
+        decisions[n] = decision
+        error = soft - 16 * (2 * decision - 7)
+        codes[n] = 0 if error == 0 else (1 << (abs(error).bit_length() - 1)) * (1 if error > 0 else -1)
+        outputs.append(soft)
+
+        # apply the nudge of symbol n - 2 after symbol n has used the taps
+        source = n - 2
+        if source >= 0:
+            q = codes[source]
+            for k in range(32):
+                value = live_ff[k] - ((q * sample(source + 18 - k) + (1 << (step - 1))) >> step)
+                live_ff[k] = max(-(1 << 17), min((1 << 17) - 1, value))
+            for j in range(1, fb_taps + 1):
+                regressor = 16 * (2 * decided(source - j) - 7)
+                value = live_fb[j - 1] - ((q * regressor + (1 << (step - 1))) >> step)
+                live_fb[j - 1] = max(-(1 << 17), min((1 << 17) - 1, value))
+    return outputs
+
+
+def test_held_nudges():
+    # check the model against a plain loop on a stream without training, with an echo to track
+    seg_length = 16
+    rng = gen_cases.random.Random(5)
+    levels = [2 * rng.randrange(8) - 7 for _ in range(24 * seg_length + 400)]
+    samples = [int(round(16 * (levels[i] + 0.3 * (levels[i - 2] if i >= 2 else 0)) + rng.gauss(0, 1)))
+               for i in range(len(levels))]
+    stream = stream_of(samples, seg_length)
+    for step in (6, 10):
+        outputs, _, model = dfe_model.run(stream, seg_length, 72, 11, [0], track_step=step)
+        expected = held_reference(samples, step)
+        check("nudges on held taps match a plain loop at step %d" % step,
+              [result[0] for result in outputs] == expected)
+    outputs, _, _ = dfe_model.run(stream, seg_length, 72, 11, [0], track_step=7)
+    check("the plain loop at step 6 differs from the model at step 7",
+          [result[0] for result in outputs] != held_reference(samples, 6))
+    off, _, _ = dfe_model.run(stream, seg_length, 72, 11, [0])
+    on, _, _ = dfe_model.run(stream, seg_length, 72, 11, [0], track_step=6)
+    first = next(index for index, (a, b) in enumerate(zip(off, on)) if a != b)
+    check("first output changed by tracking is symbol 3 or later (%d)" % first, first >= 3)
+
+
+def case_outputs(case, model_class=None):
+    table, _, stream = gen_cases.build_stream(case)
+    original = dfe_model.DfeModel
+    if model_class:
+        dfe_model.DfeModel = model_class
+    try:
+        return dfe_model.run(stream, case.seg_length, gen_cases.FB_TAPS, case.train_step, table,
+                             track_step=case.track_step or 0)
+    finally:
+        dfe_model.DfeModel = original
+
+
+def test_chain_checks():
+    # check that three chained brackets pass the checks on the interpolated value and the sum
+    cases = {case.name: case for case in gen_cases.CASE_LIST}
+    _, _, model = case_outputs(cases["track_chain"])
+    figures = model.tracking_figures()
+    check("chain: two brackets closed by a load, one by its last add",
+          figures["closed_brackets"] == 2 and figures["finished_brackets"] == 1)
+    check("chain: interpolated value plus tracking sum equals the live tap in every slot",
+          figures["sum_checks"] == figures["outputs"])
+
+    # check that a live tap off by one is caught
+    class Drifting(dfe_model.DfeModel):
+        def write_half(self, half, kind, values, delta_ff, delta_fb):
+            super().write_half(half, kind, values, delta_ff, delta_fb)
+            if kind == "add" and half == 0:
+                self.live_ff[18] += 1
+
+    try:
+        case_outputs(cases["track_chain"], Drifting)
+        caught = False
+    except AssertionError:
+        caught = True
+    check("chain: a live tap off by one fails the sum check", caught)
+
+    # check that a nudge leaking into the interpolated value is caught at the bracket's end
+    class Leaking(dfe_model.DfeModel):
+        def write_half(self, half, kind, values, delta_ff, delta_fb):
+            super().write_half(half, kind, values, delta_ff, delta_fb)
+            if kind == "add" and delta_fb is not None and half == 1:
+                self.interp_fb[40] -= delta_fb[40]
+                self.track_fb[40] += delta_fb[40]
+
+    try:
+        case_outputs(cases["track_chain"], Leaking)
+        caught = False
+    except AssertionError:
+        caught = True
+    check("chain: a nudge counted as interpolation fails the bracket end check", caught)
+
+
+def test_saturation():
+    # check that the saturation case clamps taps at both ends
+    cases = {case.name: case for case in gen_cases.CASE_LIST}
+    _, _, model = case_outputs(cases["track_saturate"])
+    highs = sorted((kind, index) for kind, index, high in model.saturated_taps if high)
+    lows = sorted((kind, index) for kind, index, high in model.saturated_taps if not high)
+    print("  clamped high %s, low %s, %d writes" % (highs, lows, model.saturations))
+    check("saturation case clamps taps at the top and the bottom", bool(highs) and bool(lows))
+
+
+def test_cases_current():
+    # check that every committed case is what the generator and model give now
+    for case in gen_cases.CASE_LIST:
+        path = os.path.join(gen_cases.CASES, case.name, "expected.hex")
+        with open(path) as handle:
+            committed = [int(line, 16) for line in handle if not line.startswith("//")]
+        outputs, _, _ = case_outputs(case)
+        made = [(soft & 0x3FF) | (decision << 10) | (seg << 13) | (group << 14) | (training << 15)
+                for soft, decision, seg, group, training in outputs]
+        check("case %s matches its expected file" % case.name, made == committed)
+
+
+def test_drift_figure():
+    # check that tracking lowers the slicer error of the drifting echo
+    cases = {case.name: case for case in gen_cases.CASE_LIST}
+    _, _, on = case_outputs(cases["track_drift_on"])
+    _, _, off = case_outputs(cases["track_drift_off"])
+    ratio = on.error_squares / off.error_squares
+    check("drift: mean squared slicer error ratio %.4f is below 0.5" % ratio, ratio < 0.5)
+
+
 def main():
+    test_power_of_two()
+    test_track_range()
+    test_held_nudges()
+    test_chain_checks()
+    test_saturation()
+    test_drift_figure()
+    test_cases_current()
     test_unity()
     test_limits()
     test_spacing()
diff -ruN -x __pycache__ a/model/track_range.py b/model/track_range.py
--- a/model/track_range.py
+++ b/model/track_range.py
@@ -0,0 +1,68 @@
+#!/usr/bin/env python3
+"""Mangaba-DFE tracking step study."""
+
+import copy
+import sys
+
+import dfe_model
+import gen_cases
+
+STEPS = range(3, 13)
+
+
+def study(case, steps=STEPS):
+    table, codes, stream = gen_cases.build_stream(case)
+    print("input %s: %d symbols, segment length %d" % (case.name, len(stream), case.seg_length))
+    rows = []
+    for step in [0] + list(steps):
+        outputs, _, model = dfe_model.run(stream, case.seg_length, gen_cases.FB_TAPS, case.train_step, table,
+                                          track_step=step, track_range=(1, 15))
+        figures = model.tracking_figures()
+        errors = gen_cases.decision_errors(codes, stream, outputs)
+        rows.append((step, figures, errors))
+        print("  step %2d: mse %8.2f, decision errors %6d of %d, moved %.3f, largest nudge %5d, saturated writes %d"
+              % (step, figures["mse"], errors, figures["outputs"], figures["moved_fraction"],
+                 figures["largest_delta"], figures["saturations"]))
+        sys.stdout.flush()
+    return rows
+
+
+def segment_errors(case, steps):
+    table, codes, stream = gen_cases.build_stream(case)
+    kept = [code for code, take in zip(codes, dfe_model.accepted_mask(stream)) if take]
+    print("decision error rate per output segment of %s" % case.name)
+    for step in steps:
+        outputs, _, _ = dfe_model.run(stream, case.seg_length, gen_cases.FB_TAPS, case.train_step, table,
+                                      track_step=step, track_range=(1, 15))
+        rates = []
+        for start in range(0, len(outputs) - case.seg_length + 1, case.seg_length):
+            wrong = sum(1 for number in range(start, start + case.seg_length)
+                        if outputs[number][1] != kept[number])
+            rates.append("%.2f" % (wrong / case.seg_length))
+        print("  step %2d: %s" % (step, " ".join(rates)))
+
+
+def main():
+    # bound of the largest nudge against unity gain and the 18-bit range
+    print("step  largest nudge  of unity  of range")
+    for step in STEPS:
+        largest = (256 * 512) >> step
+        print("%4d  %13d  %8.4f  %8.4f" % (step, largest, largest / 32768, largest / 262144))
+
+    cases = {case.name: case for case in gen_cases.CASE_LIST}
+    service = copy.copy(cases["in_service"])
+    service.name = "in_service, first two groups"
+    service.groups = service.groups[:2]
+    still = copy.copy(cases["track_drift_on"])
+    still.name = "track_drift_on without the drift"
+    still.drift = None
+    for case in (cases["track_drift_on"], still, cases["short_preecho"], cases["track_workload"], service):
+        rows = study(case)
+        baseline = rows[0][1]["error_squares"]
+        print("  ratio of mean squared slicer error to tracking off: "
+              + ", ".join("%d: %.3f" % (step, figures["error_squares"] / baseline) for step, figures, _ in rows[1:]))
+    segment_errors(service, (0, 7, 8))
+
+
+if __name__ == "__main__":
+    main()

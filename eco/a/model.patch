diff --git a/model/gen_cases.py b/model/gen_cases.py
index 49acd09..60aeed9 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -85,8 +85,11 @@ def read_back_track(rng, length, period, drift, phase, amplitude=AMPLITUDE, nois
 
 
 def unlockable(rng, length):
-    """Samples that no loop can lock on: magnitudes jump between zero and near full scale."""
-    return rng.choice([0.0, 110.0, -110.0], length)
+    """Samples that no loop can lock on: magnitudes jump between near full scale and 30.
+
+    The stretch holds no zeros, because a slicer input under an eighth of full scale gives no timing error and
+    a stretch that holds them can lock."""
+    return rng.choice([127.0, 30.0], length)
 
 
 def quantize(signal):
@@ -598,6 +601,124 @@ def build_wrap(build):
     return run
 
 
+# Every track of a dropout turnaround carries a read-back signal at a low peak over the newest DROPOUT_LENGTH
+# samples before the rise, where the backward pass starts. Each track's peak is raised in small steps until the
+# largest slicer input over the backward steps of the dropout is exactly its target, 15, 16 or 17, and one of
+# the symbols at the target gives a timing error before the zeroing.
+DROPOUT_LENGTH = 192
+DROPOUT_TAIL = 8
+DROPOUT_TARGETS = (15, 16, 17)
+DROPOUT_DEPTH = 640
+
+
+def dropout_steps(newest):
+    """Window bases of the backward steps whose four samples all lie in the dropout."""
+    return range(newest - 2, newest - DROPOUT_LENGTH + 2, -1)
+
+
+def dropout_trace(row, newest, seed, build):
+    loop = model.TrackLoop(4, 10, build.delay)
+    loop.start(seed, 0)
+    trace = []
+    for base in dropout_steps(newest):
+        symbol, _ = loop.step([int(row[tap]) for tap in (base + 1, base, base - 1, base - 2)])
+        if symbol is not None:
+            trace.append((base, symbol, loop.detected, loop.error, loop.period))
+    return trace
+
+
+def dropout_fits(trace, target):
+    largest = max(abs(symbol) for _, symbol, _, _, _ in trace)
+    return largest == target and any(abs(symbol) == target and detected != 0
+                                     for _, symbol, detected, _, _ in trace)
+
+
+def plant_dropout(run, segment, newest, seed, targets):
+    samples = run.segments[segment].samples
+    low = newest - DROPOUT_LENGTH + 1
+    high = newest + DROPOUT_TAIL
+    for track in range(model.TRACKS):
+        track_period = run.segments[segment].period * (1.0 + 0.004 * (track - 3.5) / 3.5)
+        shape = read_back_track(run.rng, high - low, track_period, 0.0, run.rng.uniform(0, 1), 1.0, 0.03)
+        for peak in np.arange(8.0, 32.0, 0.125):
+            samples[track, low:high] = quantize(peak * shape)
+            if dropout_fits(dropout_trace(samples[track], newest, seed, run.build), targets[track]):
+                break
+        else:
+            raise CaseError(f"{run.name}: no dropout peak gives a largest slicer input of {targets[track]} "
+                            f"on track {track}")
+
+
+def dropout_expectation(targets, seed):
+    def check(turn, where):
+        for track in range(model.TRACKS):
+            steps = set(dropout_steps(turn.newest))
+            trace = [entry for entry in turn.backward_trace[track] if entry[0] in steps]
+            if not dropout_fits(trace, targets[track]):
+                raise CaseError(f"{where}: track {track} misses its dropout target {targets[track]}")
+            for base, symbol, detected, error, period in trace:
+                if error != (0 if abs(symbol) < model.DROPOUT_LEVEL else detected):
+                    raise CaseError(f"{where}: track {track} at {base}: symbol {symbol} gives error {error}")
+                if targets[track] < model.DROPOUT_LEVEL and period != seed:
+                    raise CaseError(f"{where}: track {track} period moved to {period:#x} in the dropout")
+            if turn.locked_index[track] is None:
+                raise CaseError(f"{where}: track {track} did not lock")
+    return check
+
+
+def outcome(plan):
+    return [(tuple(result["turn"].locked_index), result["turn"].replay, result["turn"].handoff)
+            for result in plan.results]
+
+
+def dropout_drag(turn, targets):
+    """Largest period excursion over the dropout of a track whose slicer input stays under the level."""
+    steps = set(dropout_steps(turn.newest))
+    drag = 0
+    for track in range(model.TRACKS):
+        if targets[track] < model.DROPOUT_LEVEL:
+            periods = [entry[4] for entry in turn.backward_trace[track] if entry[0] in steps]
+            drag = max(drag, max(abs(period - turn.seed_period) for period in periods))
+    return drag
+
+
+def build_dropout(build):
+    run = Run("dropout", build, 21)
+    segment = run.segment(short_depth(build, 6000, 16000), 1.033)
+    rise = align(1700)
+    run.notes = []
+    for index in range(2):
+        targets = [DROPOUT_TARGETS[(track + index) % 3] for track in range(model.TRACKS)]
+        newest = rise - 1
+        speed = int(round(run.segments[segment].period * (1 + run.rng.uniform(-0.008, 0.008)) * 0x8000))
+        seed = max(speed, model.PERIOD_MIN)
+        plant_dropout(run, segment, newest, seed, targets)
+        plan = add_turn(run, segment, rise, aligned=False, speed=speed, depth=DROPOUT_DEPTH,
+                        expect=dropout_expectation(targets, seed))
+        if plan.rise_at != rise:
+            raise CaseError(f"{run.name}: turnaround {index} moved from its dropout")
+
+        # The level must matter: one step lower or higher changes the replay or the handoff.
+        kept = outcome(plan)
+        expect = plan.expect
+        plan.expect = None
+        for level in (model.DROPOUT_LEVEL - 1, model.DROPOUT_LEVEL + 1, 0):
+            saved = model.DROPOUT_LEVEL
+            model.DROPOUT_LEVEL = level
+            run.solve(len(run.turns) - 1)
+            model.DROPOUT_LEVEL = saved
+            if level == 0:
+                drag = dropout_drag(plan.results[0]["turn"], targets)
+            elif outcome(plan) == kept:
+                raise CaseError(f"{run.name}: turnaround {index} gives the same result with the level at {level}")
+        plan.expect = expect
+        run.solve(len(run.turns) - 1)
+        run.notes.append(f"  turnaround {index}: targets {targets}, period moved by up to {drag} "
+                         f"({100.0 * drag / seed:.2f}%) over the dropout without the zeroing, 0 with it")
+        rise = align(run.next_rise(plan) + 400)
+    return run
+
+
 BUILDERS = {
     "workload": build_workload,
     "idle": build_idle,
@@ -609,6 +730,7 @@ BUILDERS = {
     "dr7_start": build_dr7_start,
     "wrap": build_wrap,
     "lock_edge": build_lock_edge,
+    "dropout": build_dropout,
 }
 
 
@@ -624,7 +746,7 @@ def report(run):
             lines.append(f"  turnaround {index}: N {result['newest']} B0 {turn.base0} steps {result['backward']} "
                          f"last boundary {turn.last_boundary()} locked {turn.locked_index} "
                          f"S0 {turn.forward_start} span {result['span']} worst locked sum {max(sums)}")
-    return lines
+    return lines + getattr(run, "notes", [])
 
 
 def generate(job):
diff --git a/model/tre_model.py b/model/tre_model.py
index cc1b4fe..9dfb108 100644
--- a/model/tre_model.py
+++ b/model/tre_model.py
@@ -8,6 +8,7 @@ LOOP_DELAYS = {8: 5, 4: 3}
 PERIOD_MIN = 0x8000
 PERIOD_MAX = 0xFFFF
 ONE = 0x8000
+DROPOUT_LEVEL = 16     # an eighth of full scale
 
 
 # COEFFICIENT TABLE
@@ -92,13 +93,18 @@ class TrackLoop:
         arrived = self.in_flight.pop(0)
         symbol = None
         error = 0
+        self.detected = 0
         if self.remainder < ONE:
             symbol = interpolate(window, self.remainder)
             decision = 1 if symbol >= 0 else -1
             error = self.previous_decision * symbol - decision * self.previous_symbol
+            self.detected = error
+            if abs(symbol) < DROPOUT_LEVEL:
+                error = 0
             self.previous_symbol = symbol
             self.previous_decision = decision
         self.in_flight.append(error)
+        self.error = error
 
         proportional, integral = self.correct(arrived)
         advance = self.period if self.remainder < ONE else 0
@@ -163,6 +169,7 @@ class Turnaround:
         self.snapshots = [dict() for _ in range(TRACKS)]
         self.locked_index = [None] * TRACKS
         self.backward_symbols = [[] for _ in range(TRACKS)]
+        self.backward_trace = [[] for _ in range(TRACKS)]
         self.lock_sums = [dict() for _ in range(TRACKS)]
         self.lock_errors = [dict() for _ in range(TRACKS)]
         for track in range(TRACKS):
@@ -188,6 +195,7 @@ class Turnaround:
                 errors.append(arrived)
                 if symbol is not None:
                     self.backward_symbols[track].append((base, symbol))
+                    self.backward_trace[track].append((base, symbol, loop.detected, loop.error, loop.period))
 
     def boundary_step(self, index):
         return self.newest - 2 - (self.base0 - CKPT_INTERVAL * index)

diff --git a/model/gen_cases.py b/model/gen_cases.py
index 60aeed9..934f784 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -344,6 +344,9 @@ def write_run(run):
             plan[block + 33] = result["backward"][1]
             last = turn.last_boundary()
             plan[block + 34] = 0xFFFF if last is None else last
+            flag = model.UnlockedFlag()
+            flag.cycle(turn.locked_mask())
+            plan[block + 35] = flag.value
             if not turn.any_locked:
                 continue
             for track in range(model.TRACKS):
@@ -719,6 +722,30 @@ def build_dropout(build):
     return run
 
 
+# Each turnaround keeps the listed tracks unlocked with samples that no loop locks on, so that ECO_FLAG takes the
+# lowest of them, and the bench reads the flag at chosen points.
+FLAG_UNLOCKED = ([5, 6], [3], [4, 6], [], [4, 7])
+
+
+def expect_unlocked(tracks):
+    def check(turn, where):
+        unlocked = [track for track in range(model.TRACKS) if turn.locked_index[track] is None]
+        if unlocked != tracks:
+            raise CaseError(f"{where}: unlocked tracks {unlocked}, wanted {tracks}")
+    return check
+
+
+def build_eco_flag(build):
+    run = Run("eco_flag", build, 22)
+    segment = run.segment(short_depth(build, 9000, 26000), 1.029)
+    rise = align(1600)
+    for tracks in FLAG_UNLOCKED:
+        garble(run, segment, tracks, rise - 700, rise + 40)
+        plan = add_turn(run, segment, rise, aligned=False, depth=384, expect=expect_unlocked(tracks))
+        rise = align(run.next_rise(plan) + 800)
+    return run
+
+
 BUILDERS = {
     "workload": build_workload,
     "idle": build_idle,
@@ -731,6 +758,7 @@ BUILDERS = {
     "wrap": build_wrap,
     "lock_edge": build_lock_edge,
     "dropout": build_dropout,
+    "eco_flag": build_eco_flag,
 }
 
 
diff --git a/model/tre_model.py b/model/tre_model.py
index 9dfb108..ab14ffa 100644
--- a/model/tre_model.py
+++ b/model/tre_model.py
@@ -253,3 +253,23 @@ class Turnaround:
                 if base in wanted:
                     self.handoff[base] = list(self.handoff[base])
                     self.handoff[base][track] = loop.drained()
+
+
+# UNLOCKED FLAG
+
+class UnlockedFlag:
+    """ECO_FLAG: bit 0 set by a backward pass that ends with a track unlocked, bits 6:4 the lowest such track.
+    The first such pass is kept until a read clears the flag, and a set wins over a read in the same cycle."""
+
+    def __init__(self):
+        self.value = 0
+
+    def cycle(self, locked_mask=None, read=False):
+        """One clock cycle: the pass end (its locked mask) and a read may come together. Returns the read data."""
+        data = self.value
+        unlocked = [track for track in range(TRACKS) if locked_mask is not None and not locked_mask >> track & 1]
+        if unlocked and (self.value == 0 or read):
+            self.value = 1 | unlocked[0] << 4
+        elif read:
+            self.value = 0
+        return data

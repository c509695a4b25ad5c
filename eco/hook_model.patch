diff --git a/model/pdu_model.py b/model/pdu_model.py
index 0b41878..ce8c5b0 100644
--- a/model/pdu_model.py
+++ b/model/pdu_model.py
@@ -282,6 +282,7 @@ def decide_round(quadrant, rounds, live, rule_enable):
     cancelled = set()
     space_pairs = []
     time_sites = []
+    hook_pairs = []
 
     for a in candidates:
         if a in cancelled:
@@ -303,15 +304,25 @@ def decide_round(quadrant, rounds, live, rule_enable):
             if is_isolated(rounds, neighbourhood(a), {(1, a), (2, a)}):
                 time_sites.append(a)
                 cancelled.add(a)
+        if a in cancelled:
+            continue
+
+        # hook pair, the south-east neighbour in round t + 1
+        b = (a[0] + 1, a[1] + 1)
+        if rule_enable & RULE_HOOK and b in rounds[2] and is_owned(quadrant, *b):
+            region = set(neighbourhood(a)) | set(neighbourhood(b))
+            if is_isolated(rounds, region, {(1, a), (2, b)}):
+                hook_pairs.append((a, b))
+                cancelled.add(a)
 
     residual = [s for s in candidates if s not in cancelled]
-    return residual, space_pairs, time_sites
+    return residual, space_pairs, time_sites, hook_pairs
 
 
-def local_corrections(quadrant, tag, space_pairs):
+def local_corrections(quadrant, tag, pairs):
     half = quadrant_east(quadrant)
     masks = {}
-    for a, b in space_pairs:
+    for a, b in pairs:
         column, row = data_qubit(a, b)
         key = (row, basis(*a))
         masks[key] = masks.get(key, 0) ^ (1 << (column - 12 * half))
@@ -327,6 +338,7 @@ class QuadRound:
     corrections: list
     space_pairs: list = field(default_factory=list)
     time_sites: list = field(default_factory=list)
+    hook_pairs: list = field(default_factory=list)
 
     def event_beats(self):
         if not self.events:
@@ -379,16 +391,17 @@ class QuadModel:
         decided = None
         if oldest.valid:
             rounds = [self.retired] + [w.events for w in self.window] + [incoming]
-            residual, space_pairs, time_sites = decide_round(self.quadrant, rounds, oldest.live, rule_enable)
-            for site in time_sites:
+            residual, space_pairs, time_sites, hook_pairs = decide_round(self.quadrant, rounds, oldest.live, rule_enable)
+            for site in time_sites + [b for _, b in hook_pairs]:
                 self.window[1].live.discard(site)
             decided = QuadRound(
                 quadrant=self.quadrant,
                 tag=oldest.tag,
                 events=[event_record(oldest.tag, x, y) for x, y in residual],
-                corrections=local_corrections(self.quadrant, oldest.tag, space_pairs),
+                corrections=local_corrections(self.quadrant, oldest.tag, space_pairs + hook_pairs),
                 space_pairs=space_pairs,
                 time_sites=time_sites,
+                hook_pairs=hook_pairs,
             )
 
         self.retired = oldest.events if oldest.valid else frozenset()
diff --git a/model/test_pdu_model.py b/model/test_pdu_model.py
index b1af573..9e90139 100644
--- a/model/test_pdu_model.py
+++ b/model/test_pdu_model.py
@@ -113,6 +113,134 @@ def test_time_pair():
         assert residual[3] == [(7, 3)] and residual[4] == [(7, 3)] and residual[5] == [(7, 3)]
 
 
+def hook_region(a):
+    b = (a[0] + 1, a[1] + 1)
+    return sorted(set(pdu.neighbourhood(a)) | set(pdu.neighbourhood(b)))
+
+
+def test_hook_pair():
+    a, b = (3, 5), (4, 6)
+    for width in (2, 4, 5):
+        events = [set() for _ in range(12)]
+        events[4].add(a)
+        events[5].add(b)
+        for enable in (4, 7):
+            residual, corrections = all_residual(width, events, rule_enable=enable)
+            assert not any(residual.values()), (width, enable, residual)
+            assert corrections[4] == [pdu.correction_record(4, 1, 0, 5, 0, 1 << 3)], corrections
+            assert not any(corrections[n] for n in corrections if n != 4)
+        residual, corrections = all_residual(width, events, rule_enable=3)
+        assert residual[4] == [a] and residual[5] == [b]
+        assert not any(corrections.values())
+
+        # the other three diagonals give no hook pair
+        for later in ((4, 4), (2, 6), (2, 4)):
+            events = [set() for _ in range(12)]
+            events[4].add(a)
+            events[5].add(later)
+            residual, corrections = all_residual(width, events, rule_enable=7)
+            assert residual[4] == [a] and residual[5] == [later], (width, later)
+            assert not any(corrections.values())
+
+    events = [set() for _ in range(12)]
+    events[4].add((14, 15))
+    events[5].add((15, 16))
+    model = system(4, events, control=0x0007)
+    assert pdu.correction_record(4, 1, 1, 15, 1, 1 << 2) in model.south
+    assert not any(m.records for m in model.merged)
+
+
+def test_hook_pair_guard():
+    a, b = (6, 3), (7, 4)
+    for width in (2, 4, 5):
+        for guard in hook_region(a):
+            for offset in range(-2, width + 2):
+                if (guard, offset) in ((a, 0), (b, 1)):
+                    continue
+                events = [set() for _ in range(16)]
+                events[5].add(a)
+                events[6].add(b)
+                events[5 + offset].add(guard)
+                residual, corrections = all_residual(width, events, rule_enable=7)
+                cancelled = a not in residual.get(5, [])
+                assert cancelled == (offset < -1 or offset > width), (width, guard, offset, residual)
+                assert (b in residual.get(6, [])) != cancelled, (width, guard, offset, residual)
+                assert bool(corrections.get(5)) == cancelled
+
+        for outside in ((7, 3), (6, 4), (8, 4), (4, 3), (9, 6)):
+            events = [set() for _ in range(16)]
+            events[5].add(a)
+            events[6].update((b, outside))
+            residual, _ = all_residual(width, events, rule_enable=7)
+            assert a not in residual.get(5, []) and residual[6] == [outside], (width, outside, residual)
+
+
+def test_hook_pair_conflicts():
+    a, b = (9, 2), (10, 3)
+    for width in (2, 5):
+        # with the space-like pair of a and b in round t, or the time-like pair of a
+        for extra in ((b, 0), (a, 1)):
+            events = [set() for _ in range(12)]
+            events[3].add(a)
+            events[4].add(b)
+            events[3 + extra[1]].add(extra[0])
+            residual, corrections = all_residual(width, events, rule_enable=7)
+            assert sorted(residual[3] + residual[4]) == sorted([a, b, extra[0]]), (extra, residual)
+            assert not any(corrections.values())
+
+        # a chain a, b, c in rounds t to t + 2 is guarded at both decisions
+        events = [set() for _ in range(12)]
+        events[3].add(a)
+        events[4].add(b)
+        events[5].add((11, 4))
+        residual, _ = all_residual(width, events, rule_enable=7)
+        assert residual[3] == [a] and residual[4] == [b] and residual[5] == [(11, 4)]
+
+        # the second event of a time-like pair starts no hook pair
+        events = [set() for _ in range(12)]
+        events[3].add(a)
+        events[4].update((a, b))
+        residual, _ = all_residual(width, events, rule_enable=7)
+        assert residual[3] == [a] and sorted(residual[4]) == sorted([a, b])
+
+
+def test_hook_pair_edges():
+    cases = [
+        (((10, 4), (11, 5)), True),
+        (((11, 4), (12, 5)), False),
+        (((12, 4), (13, 5)), True),
+        (((4, 10), (5, 11)), True),
+        (((4, 11), (5, 12)), False),
+        (((4, 12), (5, 13)), True),
+        (((10, 10), (11, 11)), True),
+        (((11, 11), (12, 12)), False),
+        (((12, 12), (13, 13)), True),
+        (((0, 2), (1, 3)), True),
+        (((1, 0), (2, 1)), True),
+        (((21, 22), (22, 23)), True),
+        (((22, 2), (23, 3)), True),
+    ]
+    for width in (2, 5):
+        for (a, b), cancelled in cases:
+            events = [set() for _ in range(12)]
+            events[3].add(a)
+            events[4].add(b)
+            residual, corrections = all_residual(width, events, rule_enable=7)
+            assert (a not in residual[3]) == cancelled and (b not in residual[4]) == cancelled, (a, b, residual)
+            assert bool(corrections.get(3)) == cancelled
+
+        # corner sites of the windows guard the pairs beside them
+        for a, corner in (((10, 10), (12, 12)), ((12, 12), (11, 11))):
+            b = (a[0] + 1, a[1] + 1)
+            for offset in (-1, 1, 2):
+                events = [set() for _ in range(12)]
+                events[3].add(a)
+                events[4].add(b)
+                events[3 + offset].add(corner)
+                residual, _ = all_residual(width, events, rule_enable=7)
+                assert a in residual[3] and b in residual[4], (a, corner, offset)
+
+
 def test_halo_pairs():
     pairs = [((11, 4), (12, 5)), ((3, 11), (4, 12)), ((11, 11), (12, 12)), ((12, 11), (11, 12))]
     for width in (2, 4, 5):

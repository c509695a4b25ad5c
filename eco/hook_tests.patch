diff --git a/tests/quad_model_check.py b/tests/quad_model_check.py
index 1179924..e155448 100755
--- a/tests/quad_model_check.py
+++ b/tests/quad_model_check.py
@@ -144,6 +144,54 @@ def edge_session():
     return directed_session("edges", events, enables=[3, 3, 7, 7, 3, 3, 7, 7, 3, 3, 3, 3])
 
 
+def hook_region(a):
+    b = (a[0] + 1, a[1] + 1)
+    return sorted(set(pdu.neighbourhood(a)) | set(pdu.neighbourhood(b)))
+
+
+def hook_guard_session():
+    # nine pairs a quadrant in each block; block j puts its guards in round t + j - 2, and place k
+    # guards on the k-th site of the pair's region or, at k = 8, on a site beside it
+    events = empty_rounds(90)
+    places = [(x, y) for y in (1, 5, 9) for x in (1, 5, 9)]
+    for j in range(9):
+        t = 10 * j + 3
+        for k, a in enumerate(places):
+            b = (a[0] + 1, a[1] + 1)
+            events[t] |= in_every_quadrant({a})
+            events[t + 1] |= in_every_quadrant({b})
+            guard = hook_region(a)[k] if k < 8 else (a[0] + 1, a[1])
+            if (guard, j - 2) not in ((a, 0), (b, 1)):
+                events[t + j - 2] ^= {s for s in in_every_quadrant({guard}) if pdu.is_present(*s)}
+    return directed_session("hook-guard", events, enables=[7] * 90)
+
+
+def hook_edge_session():
+    # first sites of the pairs, with a guard (site, round from t) where one is given
+    groups = [
+        [((10, 10), None), ((10, 4), None), ((4, 12), None), ((12, 16), None), ((16, 10), None),
+         ((1, 0), None), ((0, 18), None), ((21, 22), None), ((22, 6), None)],
+        [((11, 11), None), ((11, 4), None), ((4, 11), None), ((10, 16), None), ((16, 12), None)],
+        [((12, 12), None), ((12, 4), None)],
+        [((10, 12), ((12, 12), 1))],
+        [((12, 10), ((11, 12), 1))],
+        [((10, 10), ((12, 12), 1))],
+        [((12, 12), ((11, 11), -1))],
+    ]
+    order = [(g, 7) for g in range(len(groups))] + [(0, 3), (1, 4), (2, 5), (3, 6), (5, 4), (0, 0), (6, 7)]
+    events = empty_rounds(8 * len(order))
+    enables = []
+    for j, (g, enable) in enumerate(order):
+        t = 8 * j + 1
+        for a, guard in groups[g]:
+            events[t].add(a)
+            events[t + 1].add((a[0] + 1, a[1] + 1))
+            if guard:
+                events[t + guard[1]] ^= {guard[0]}
+        enables += [enable] * 8
+    return directed_session("hook-edges", events, enables=enables)
+
+
 def dense_session():
     everything = pdu.frame_from_sites(pdu.PRESENT_SITES)
     frames = [0]
@@ -157,17 +205,24 @@ def data_sites(column, row, basis_bit):
     return [s for s in corners if pdu.basis(*s) == basis_bit and pdu.is_present(*s)]
 
 
-def random_session(rng, name, rounds, data_rate, measure_rate, change_every=0, **options):
+def random_session(rng, name, rounds, data_rate, measure_rate, change_every=0, hook_rate=0.0, **options):
     reference = rng.getrandbits(pdu.POSITIONS) & pdu.PRESENT_MASK
     persistent = reference
     frames = [reference]
     for _ in range(rounds):
+        late = 0
         for column in range(23):
             for row in range(23):
                 for basis_bit in (0, 1):
                     if rng.random() < data_rate:
                         persistent ^= pdu.frame_from_sites(data_sites(column, row, basis_bit))
-        measured = persistent
+                # a data error on qubit (column, row) after the gate of (column + 1, row + 1) and before
+                # that of (column, row), which the second site sees one round later
+                if hook_rate and rng.random() < hook_rate:
+                    pair = pdu.frame_from_sites([s for s in ((column, row), (column + 1, row + 1)) if pdu.is_present(*s)])
+                    persistent ^= pair
+                    late ^= pair & (1 << pdu.position(column + 1, row + 1))
+        measured = persistent ^ late
         for site in pdu.PRESENT_SITES:
             if rng.random() < measure_rate:
                 measured ^= 1 << pdu.position(*site)
@@ -201,6 +256,10 @@ def make_sessions(rng):
                        evt_probability=1, cor_probability=1, gap_probability=0.05),
         dense_session(),
         random_session(rng, "wrap", 40, 0.008, 0.004, change_every=7, gap_probability=0.1),
+        hook_guard_session(),
+        hook_edge_session(),
+        random_session(rng, "hook-errors", 40, 0.002, 0.002, change_every=4, hook_rate=0.006,
+                       evt_probability=5, cor_probability=6, gap_probability=0.1),
     ]
 
 
@@ -236,6 +295,18 @@ def expected_rounds(session, quadrant, width):
     return decided
 
 
+def hook_rule_kept(session, quadrant, width):
+    # decisions in which a clear rule_enable[2] kept a pair that the hook rule would cancel
+    model = pdu.QuadModel(quadrant, width)
+    model.push_frame(session.frames[0], session.reference_tag)
+    kept = 0
+    for n, frame in enumerate(session.frames[1:]):
+        result = model.push_frame(frame, session.tags[n], session.enables[n] | pdu.RULE_HOOK)
+        if result is not None and result.hook_pairs and not session.enables[n] & pdu.RULE_HOOK:
+            kept += 1
+    return kept
+
+
 # simulation log
 
 def read_log(path):
@@ -375,7 +446,8 @@ def run_width(width, arguments):
         raise CannotRun("simulation at W=%d exited with %d (%s)" % (width, result.returncode, folder / "sim.log"))
 
     mismatches = []
-    counts = {"rounds": 0, "events": 0, "corrections": 0, "cancelled": 0, "stalls": 0, "bad": 0}
+    counts = {"rounds": 0, "events": 0, "corrections": 0, "cancelled": 0, "hooks": 0, "hooks_kept": 0,
+              "stalls": 0, "bad": 0}
     for quadrant in range(4):
         seen, problems, finished, stalls = read_log(cases / ("out_q%d.txt" % quadrant))
         counts["stalls"] += stalls
@@ -395,7 +467,15 @@ def run_width(width, arguments):
             counts["bad"] += bad
             counts["events"] += sum(len(r.events) for r in results)
             counts["corrections"] += sum(len(r.corrections) for r in results)
-            counts["cancelled"] += sum(2 * len(r.space_pairs) + 2 * len(r.time_sites) for r in results)
+            counts["cancelled"] += sum(2 * len(r.space_pairs) + 2 * len(r.time_sites) + 2 * len(r.hook_pairs)
+                                       for r in results)
+            counts["hooks"] += sum(len(r.hook_pairs) for r in results)
+            counts["hooks_kept"] += hook_rule_kept(session, quadrant, width)
+    # the sessions must show the hook rule both ways
+    if not counts["hooks"] or not counts["hooks_kept"]:
+        mismatches.append("W=%d: %d hook pairs cancelled and %d decisions where a clear enable kept one, "
+                          "so the sessions do not show the hook rule both ways" % (width, counts["hooks"], counts["hooks_kept"]))
+        counts["bad"] += 1
     (folder / "mismatches.txt").write_text("".join(line + "\n" for line in mismatches))
     return counts, mismatches
 
@@ -430,10 +510,10 @@ def main():
             print("  " + line)
         if len(mismatches) > MISMATCH_LIMIT:
             print("  ... %d more in %s" % (len(mismatches) - MISMATCH_LIMIT, arguments.build / ("w%d" % width) / "mismatches.txt"))
-        print("W=%d: %d rounds, %d event records, %d correction records, %d events cancelled, "
-              "%d row stall cycles, %d mismatches" % (
+        print("W=%d: %d rounds, %d event records, %d correction records, %d events cancelled (%d hook pairs, "
+              "%d decisions kept by a clear hook enable), %d row stall cycles, %d mismatches" % (
                   width, counts["rounds"], counts["events"], counts["corrections"], counts["cancelled"],
-                  counts["stalls"], counts["bad"]))
+                  counts["hooks"], counts["hooks_kept"], counts["stalls"], counts["bad"]))
         if counts["bad"]:
             failed += 1
         else:

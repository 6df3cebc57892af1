diff -ruN a/model/me_model.py b/model/me_model.py
--- a/model/me_model.py
+++ b/model/me_model.py
@@ -202,15 +202,41 @@
 # Best candidate of a block
 # ------------------------------------------------------------------
 
+def field_magnitude(value):
+    # Absolute value of an 8-bit two's-complement field, as 8-bit unsigned
+    value &= 0xFF
+    return (-value) & 0xFF if value & 0x80 else value
+
+
+def vector_length(dx, dy):
+    return field_magnitude(dx) + field_magnitude(dy)
+
+
+def rank(score, dx, dy, sequence):
+    # Higher score, then the shorter vector, then the lower sequence number
+    return score, -vector_length(dx, dy), -sequence
+
+
 def best_candidate(scored):
-    # scored: (score, dx, dy) in candidate stream order; ties keep the earlier
+    # scored: (score, dx, dy) in candidate stream order
     best = None
     for sequence, (score, dx, dy) in enumerate(scored):
-        if best is None or score > best[0]:
+        if best is None or rank(score, dx, dy, sequence) > rank(*best):
             best = (score, dx, dy, sequence)
     return best
 
 
+def engine_best(scored):
+    # scored: (score, dx, dy, sequence) of one engine's candidates in stream
+    # order. A later one replaces the best only with a higher score, or with
+    # an equal score and a shorter vector.
+    best = None
+    for candidate in scored:
+        if best is None or rank(*candidate)[:2] > rank(*best)[:2]:
+            best = candidate
+    return best
+
+
 def merge_engine_results(results):
     # results: (score, dx, dy, sequence, count) per engine
     best = None
@@ -219,7 +245,7 @@
         total += count
         if count == 0:
             continue
-        if best is None or score > best[0] or (score == best[0] and sequence < best[3]):
+        if best is None or rank(score, dx, dy, sequence) > rank(*best):
             best = (score, dx, dy, sequence)
     return best, total
 
diff -ruN a/model/test_me_model.py b/model/test_me_model.py
--- a/model/test_me_model.py
+++ b/model/test_me_model.py
@@ -288,6 +288,73 @@
     case.assertEqual(model.merge_engine_results(engines), ((9, 2, 2, 1), 6))
 
 
+def check_tie_rule(case):
+    # Lengths of the 8-bit fields, -128 counting 128
+    case.assertEqual(model.vector_length(-88, -32), 120)
+    case.assertEqual(model.vector_length(88, 32), 120)
+    case.assertEqual(model.vector_length(-1, 1), 2)
+    case.assertEqual(model.vector_length(-128, 0), 128)
+
+    # No variance: every candidate scores 0, and the shortest is fourth
+    scored = [(0, 17, -5), (0, 40, 3), (0, -60, 30), (0, -3, 2), (0, 9, -9)]
+    case.assertEqual(model.best_candidate(scored), (0, -3, 2, 3))
+
+    # Equal lengths go to the lower sequence number
+    scored = [(0, 30, 20), (0, -2, 3), (0, 3, -2), (0, -5, 0), (0, 0, 5)]
+    case.assertEqual(model.best_candidate(scored), (0, -2, 3, 1))
+
+    # Negative components count by their magnitude, and score comes first
+    case.assertEqual(model.best_candidate([(7, -10, -10), (7, 5, 5)]), (7, 5, 5, 1))
+    case.assertEqual(model.best_candidate([(100, 88, 32), (99, 0, 0)]), (100, 88, 32, 0))
+    case.assertEqual(model.best_candidate([(-3, 0, 1), (-2, -88, -32), (-2, 88, 32)]), (-2, -88, -32, 1))
+
+    # Clamp limits: -88 and +88, -32 and +32 are equally long, and an
+    # out-of-range word counts with its clamped vector
+    for words, expected in (
+            ([model.encode_candidate(60, 29), 0x80, model.encode_candidate(88, 0)], (0, -88, 0, 1)),
+            ([model.encode_candidate(60, 29), model.encode_candidate(88, 0), 0x80, 0x7F], (0, 88, 0, 1)),
+            ([model.encode_candidate(0, -32), 0x7F00, 0x8000], (0, 0, -32, 0)),
+            ([model.encode_candidate(20, 13), 0x2800], (0, 0, 32, 1)),
+            ([0x8080, 0x7F7F, model.encode_candidate(-89, -33)], (0, -88, -32, 0))):
+        scored = [(0,) + model.decode_candidate(word)[:2] for word in words]
+        case.assertEqual(model.best_candidate(scored), expected, f"words {words}")
+
+    # An engine keeps its earlier candidate on an equal length
+    case.assertEqual(model.engine_best([(0, 3, 0, 0), (0, 0, 3, 2), (0, 1, 1, 5)]), (0, 1, 1, 5))
+    case.assertEqual(model.engine_best([(0, -3, 0, 1), (0, 0, 3, 2), (0, 2, -1, 6)]), (0, -3, 0, 1))
+
+    # Merge: the shortest vector, in engine 2, beats engine 0's earlier
+    # candidate; equal lengths go to the lower sequence number, in engine 3;
+    # an engine without candidates has zero fields, which never win
+    engines = [(0, 40, 0, 0, 3), (0, -30, 0, 5, 2), (0, 2, -1, 7, 2), (0, 0, 0, 0, 0)]
+    case.assertEqual(model.merge_engine_results(engines), ((0, 2, -1, 7), 7))
+    engines = [(5, 3, 0, 9, 1), (5, 0, -3, 6, 2), (4, 0, 0, 1, 1), (5, -2, 1, 4, 1)]
+    case.assertEqual(model.merge_engine_results(engines), ((5, -2, 1, 4), 5))
+    engines = [(0, 0, 0, 0, 0), (0, 9, 9, 2, 3), (0, 0, 0, 0, 0), (0, 0, 0, 0, 0)]
+    case.assertEqual(model.merge_engine_results(engines), ((0, 9, 9, 2), 3))
+
+
+def check_dealing(case, count=400):
+    # However the candidates are dealt to the engines, the merge of the
+    # engines' bests is the block's best
+    generator = random.Random(7)
+    components = [-88, -87, -3, -2, -1, 0, 1, 2, 3, 87, 88]
+    for _ in range(count):
+        size = generator.randint(1, 24)
+        scored = [(generator.choice((0, 0, 0, 16384, -16384, 5)),
+                   generator.choice(components), model.clamp(generator.choice(components), model.DY_LIMIT))
+                  for _ in range(size)]
+        dealt = [[] for _ in range(model.ENGINES)]
+        for sequence, (score, dx, dy) in enumerate(scored):
+            dealt[generator.randrange(model.ENGINES)].append((score, dx, dy, sequence))
+        results = []
+        for candidates in dealt:
+            best = model.engine_best(candidates)
+            results.append(best + (len(candidates),) if best else (0, 0, 0, 0, 0))
+        case.assertEqual(model.merge_engine_results(results), (model.best_candidate(scored), size),
+                         f"block {scored}, dealt {dealt}")
+
+
 def check_block_sequencer(case):
     sequencer = model.BlockSequencer(3)
     plans = [sequencer.next_block() for _ in range(4)]
@@ -374,6 +441,12 @@
     def test_best_candidate(self):
         check_best_candidate(self)
 
+    def test_tie_rule(self):
+        check_tie_rule(self)
+
+    def test_dealing(self):
+        check_dealing(self)
+
     def test_block_sequencer(self):
         check_block_sequencer(self)
 
@@ -459,6 +532,46 @@
     return best
 
 
+def best_first_on_equal_score(scored):
+    best = None
+    for sequence, (score, dx, dy) in enumerate(scored):
+        if best is None or score > best[0]:
+            best = (score, dx, dy, sequence)
+    return best
+
+
+def merge_by_sequence(results):
+    best = None
+    total = 0
+    for score, dx, dy, sequence, count in results:
+        total += count
+        if count and (best is None or score > best[0] or (score == best[0] and sequence < best[3])):
+            best = (score, dx, dy, sequence)
+    return best, total
+
+
+def merge_with_empty_engines(results):
+    best, _ = ORIGINAL["merge_engine_results"]([result[:4] + (1,) for result in results])
+    return best, sum(result[4] for result in results)
+
+
+def engine_takes_equal_length(scored):
+    best = None
+    for candidate in scored:
+        if best is None or model.rank(*candidate)[:2] >= model.rank(*best)[:2]:
+            best = candidate
+    return best
+
+
+def signed_length(dx, dy):
+    return model.signed8(dx) + model.signed8(dy)
+
+
+def ones_complement_magnitude(value):
+    value &= 0xFF
+    return (~value) & 0xFF if value & 0x80 else value
+
+
 def no_clamp_decode(word):
     return model.signed8(word), model.signed8(word >> 8), (word >> 16) & 1
 
@@ -472,7 +585,7 @@
 
 
 ORIGINAL = {name: getattr(model, name) for name in
-            ("rsqrt_estimate", "normalize", "read_words", "lane_pixels")}
+            ("rsqrt_estimate", "normalize", "read_words", "lane_pixels", "merge_engine_results")}
 
 
 def broken_sequencer_plan(self):
@@ -532,6 +645,20 @@
     def test_ties(self):
         self.assert_caught(check_best_candidate, model, "best_candidate", best_latest)
 
+    def test_tie_rule(self):
+        self.assert_caught(check_tie_rule, model, "best_candidate", best_first_on_equal_score)
+        self.assert_caught(check_tie_rule, model, "merge_engine_results", merge_by_sequence)
+        self.assert_caught(check_tie_rule, model, "merge_engine_results", merge_with_empty_engines)
+        self.assert_caught(check_tie_rule, model, "engine_best", engine_takes_equal_length)
+        self.assert_caught(check_tie_rule, model, "vector_length", signed_length)
+        self.assert_caught(check_tie_rule, model, "field_magnitude", ones_complement_magnitude)
+        self.assert_caught(check_tie_rule, model, "decode_candidate", no_clamp_decode)
+
+    def test_dealing(self):
+        self.assert_caught(check_dealing, model, "engine_best", engine_takes_equal_length)
+        self.assert_caught(check_dealing, model, "merge_engine_results", merge_by_sequence)
+        self.assert_caught(check_dealing, model, "best_candidate", best_first_on_equal_score)
+
     def test_candidate_clamp(self):
         self.assert_caught(check_candidate_words, model, "decode_candidate", no_clamp_decode)
 

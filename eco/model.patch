diff -ru a/model/tas_model.py b/model/tas_model.py
--- a/model/tas_model.py
+++ b/model/tas_model.py
@@ -17,7 +17,8 @@
 SUM_BITS = 28
 HYPOTHESIS_BITS = 6
 OFFSET_BITS = 8
-SNR_LIMIT = 255
+# code 255 is left free, because the MAC reads it as no estimate
+SNR_LIMIT = 254
 
 FINE_COS = (1024, 946, 724, 392)
 FINE_SIN = (0, 392, 724, 946)
@@ -194,7 +195,7 @@
 
 # decision
 
-def decide(sums, definitions, lanes=LANES, offset=0):
+def search(sums, definitions, lanes=LANES):
     rows = []
     for row in range(TILES // TILES_PER_ROW):
         chain_best = None
@@ -216,7 +217,12 @@
     if winner is None:
         return RESERVED_HYPOTHESIS, 0
     hypothesis = winner & ((1 << HYPOTHESIS_BITS) - 1)
-    return hypothesis, apply_offset(hypothesis, effective_snr(winner >> HYPOTHESIS_BITS), offset)
+    return hypothesis, effective_snr(winner >> HYPOTHESIS_BITS)
+
+
+def decide(sums, definitions, lanes=LANES, offset=0):
+    hypothesis, snr = search(sums, definitions, lanes)
+    return hypothesis, apply_offset(hypothesis, snr, offset)
 
 
 def evaluate(words, definitions, offset=0):
@@ -308,7 +314,11 @@
         request = self.waiting
         self.waiting = None
         request.definitions = list(self.definitions)
-        request.sums, request.hypothesis, request.snr = evaluate(request.words, request.definitions)
+
+        # The SNR is kept as the search left it, so that the limit acts once, at the decision.
+        # An SNR of 255 limited here would lose one step under a negative offset.
+        request.sums = [lane_sum(request.words, definition) for definition in request.definitions]
+        request.hypothesis, request.snr = search(request.sums, request.definitions)
         self.reading = request
 
     def finish(self):
diff -ru a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -223,22 +223,23 @@
     # sums from one decision, with the offset written as the register byte
     cases = [
         (0x80, 0, 0), (0x80, 127, 0), (0x80, 128, 0), (0x80, 129, 1), (0x80, 255, 127),
-        (0xFF, 0, 0), (0xFF, 1, 0), (0xFF, 2, 1), (0xFF, 255, 254),
-        (0x00, 0, 0), (0x00, 117, 117), (0x00, 255, 255),
-        (0x01, 0, 1), (0x01, 253, 254), (0x01, 254, 255), (0x01, 255, 255),
-        (0x7F, 0, 127), (0x7F, 127, 254), (0x7F, 128, 255), (0x7F, 129, 255), (0x7F, 255, 255),
-        (0xF6, 9, 0), (0xF6, 10, 0), (0xF6, 11, 1), (0x0A, 244, 254), (0x0A, 245, 255), (0x0A, 246, 255),
+        (0xFF, 0, 0), (0xFF, 1, 0), (0xFF, 2, 1), (0xFF, 255, 254), (0xFE, 255, 253),
+        (0x00, 0, 0), (0x00, 117, 117), (0x00, 254, 254), (0x00, 255, 254),
+        (0x01, 0, 1), (0x01, 252, 253), (0x01, 253, 254), (0x01, 254, 254), (0x01, 255, 254),
+        (0x7F, 0, 127), (0x7F, 126, 253), (0x7F, 127, 254), (0x7F, 128, 254), (0x7F, 255, 254),
+        (0x57, 166, 253), (0x58, 166, 254), (0x59, 166, 254), (0x5A, 166, 254),
+        (0xF6, 9, 0), (0xF6, 10, 0), (0xF6, 11, 1), (0x0A, 244, 254), (0x0A, 245, 254), (0x0A, 246, 254),
     ]
     wrong = [(offset, snr) for offset, snr, expected in cases
              if tas.apply_offset(rng.randrange(tas.HYPOTHESES), snr, offset) != expected]
-    check("offset added and limited to 0 and 255", not wrong, f"wrong {wrong[:6]}")
+    check("offset added and limited to 0 and 254", not wrong, f"wrong {wrong[:6]}")
 
     wrong = []
     for offset in range(-128, 128):
         for snr in range(256):
             result = tas.apply_offset(snr % tas.HYPOTHESES, snr, offset & 0xFF)
             total = snr + offset
-            if result != (0 if total < 0 else 255 if total > 255 else total):
+            if result != (0 if total < 0 else 254 if total > 254 else total):
                 wrong.append((offset, snr))
             if tas.apply_offset(snr % tas.HYPOTHESES, snr, offset) != result:
                 wrong.append((offset, snr))
@@ -246,8 +247,9 @@
 
     check("no offset on the reserved index",
           all(tas.apply_offset(tas.RESERVED_HYPOTHESIS, 0, offset) == 0 for offset in range(256)))
-    check("offset 0 keeps every snr", all(tas.apply_offset(h, snr, 0) == snr
-                                          for h in range(tas.HYPOTHESES) for snr in range(256)))
+    check("offset 0 keeps every snr up to 254", all(tas.apply_offset(h, snr, 0) == snr
+                                                    for h in range(tas.HYPOTHESES) for snr in range(255)))
+    check("offset 0 takes snr 255 to 254", all(tas.apply_offset(h, 255, 0) == 254 for h in range(tas.HYPOTHESES)))
 
     words = gen_cases.channel_words(rng, 700, 110, 6)
     definitions = gen_cases.random_definitions(rng, disabled=0.0)
@@ -354,6 +356,19 @@
     block.core_reset()
     check("core reset clears the offset", block.read_offset() == 0)
 
+    # a winning sum of 0, at snr 255 before the offset
+    words, definitions = gen_cases.step_case(rng, [200] * tas.TONES, 12)
+    block = tas.Block()
+    for tone in range(tas.TONES):
+        block.estimate(6, tone, words[tone])
+    for index, definition in enumerate(definitions):
+        block.define(index, definition)
+    taken = []
+    for offset in (0x00, 0xFF, 0xFE, 0x01, 0x7F, 0x80):
+        block.write_offset(offset)
+        taken.append(block.run(6, offset)[1])
+    check("snr 255 limited once, at the decision", taken == [254, 254, 253, 254, 254, 127], f"snr {taken}")
+
 
 # generated cases
 
@@ -422,7 +437,7 @@
         total_i, total_q = tas.combine(chains, mask, (0, 0, 0, 0), 0)
         power = tas.power(total_i, total_q)
         index = tas.map_index(tas.tone_snr(tas.log_power(power), mask, noise))
-        expected = index if tas.MAP_TABLE[index] else 255
+        expected = index if tas.MAP_TABLE[index] else 254
         rotated = any(delays[chain] for chain in range(1, tas.CHAINS) if mask >> chain & 1)
         if (len(set(words)) != 1 or enabled != [hypothesis] or rotated
                 or sums[hypothesis] != 256 * tas.MAP_TABLE[index] or snr != expected):
@@ -448,7 +463,7 @@
     parser.add_argument("--perturb-map", type=int, metavar="INDEX",
                         help="add 1 to one map table entry, to see the checks fail")
     parser.add_argument("--perturb-limit", type=int, metavar="SNR",
-                        help="limit the offset snr at this value instead of 255, to see the checks fail")
+                        help="limit the offset snr at this value instead of 254, to see the checks fail")
     arguments = parser.parse_args()
     if arguments.perturb_map is not None:
         tas.MAP_TABLE[arguments.perturb_map] += 1

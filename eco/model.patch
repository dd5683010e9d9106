diff -ruN a/model/tas_model.py b/model/tas_model.py
--- a/model/tas_model.py
+++ b/model/tas_model.py
@@ -16,6 +16,8 @@
 RESERVED_HYPOTHESIS = 63
 SUM_BITS = 28
 HYPOTHESIS_BITS = 6
+OFFSET_BITS = 8
+SNR_LIMIT = 255
 
 FINE_COS = (1024, 946, 724, 392)
 FINE_SIN = (0, 392, 724, 946)
@@ -181,9 +183,18 @@
     return low
 
 
+# snr offset
+
+def apply_offset(hypothesis, snr, offset):
+    # the register holds a two's-complement byte in quarter dB
+    if hypothesis == RESERVED_HYPOTHESIS:
+        return snr
+    return min(max(snr + signed(offset, OFFSET_BITS), 0), SNR_LIMIT)
+
+
 # decision
 
-def decide(sums, definitions, lanes=LANES):
+def decide(sums, definitions, lanes=LANES, offset=0):
     rows = []
     for row in range(TILES // TILES_PER_ROW):
         chain_best = None
@@ -205,12 +216,12 @@
     if winner is None:
         return RESERVED_HYPOTHESIS, 0
     hypothesis = winner & ((1 << HYPOTHESIS_BITS) - 1)
-    return hypothesis, effective_snr(winner >> HYPOTHESIS_BITS)
+    return hypothesis, apply_offset(hypothesis, effective_snr(winner >> HYPOTHESIS_BITS), offset)
 
 
-def evaluate(words, definitions):
+def evaluate(words, definitions, offset=0):
     sums = [lane_sum(words, definition) for definition in definitions]
-    hypothesis, snr = decide(sums, definitions)
+    hypothesis, snr = decide(sums, definitions, offset=offset)
     return sums, hypothesis, snr
 
 
@@ -241,12 +252,14 @@
 
     Call estimate() before request() for transfers accepted in the same cycle. A
     request sees every estimate accepted up to its handshake, and the definitions
-    as they stand at start(), its first read.
+    as they stand at start(), its first read. Its decision takes the SNR offset as
+    it stands at decision(), so nothing of the offset travels with the request.
     """
 
     def __init__(self):
         self.memory = [[0] * TONES for _ in range(SLOTS)]
         self.definitions = [0] * HYPOTHESES
+        self.offset = 0
         self.held = []
         self.waiting = None
         self.reading = None
@@ -277,6 +290,12 @@
     def read_definition(self, index):
         return self.definitions[index]
 
+    def write_offset(self, word):
+        self.offset = word & ((1 << OFFSET_BITS) - 1)
+
+    def read_offset(self):
+        return self.offset
+
     def request(self, slot, tag):
         if self.waiting is not None:
             raise ProtocolError("request accepted while another waits to start")
@@ -305,13 +324,14 @@
         if not self.pending or not self.pending[0].finished:
             raise ProtocolError("no decision due")
         request = self.pending.pop(0)
-        return request.hypothesis, request.snr, request.tag
+        return request.hypothesis, apply_offset(request.hypothesis, request.snr, self.offset), request.tag
 
     def core_reset(self):
         # the sram keeps its words and held writes are lost. A write accepted in the
         # last cycles before the reset may land or not, and the model keeps it, so
         # such a tone must be written again before it is checked.
         self.definitions = [0] * HYPOTHESES
+        self.offset = 0
         self.held = []
         self.waiting = None
         self.reading = None
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -217,6 +217,48 @@
     check("disabled hypothesis sums to 256 * E[0]", sums[0] == 256 * tas.MAP_TABLE[0])
 
 
+# snr offset
+
+def test_offset(rng):
+    # sums from one decision, with the offset written as the register byte
+    cases = [
+        (0x80, 0, 0), (0x80, 127, 0), (0x80, 128, 0), (0x80, 129, 1), (0x80, 255, 127),
+        (0xFF, 0, 0), (0xFF, 1, 0), (0xFF, 2, 1), (0xFF, 255, 254),
+        (0x00, 0, 0), (0x00, 117, 117), (0x00, 255, 255),
+        (0x01, 0, 1), (0x01, 253, 254), (0x01, 254, 255), (0x01, 255, 255),
+        (0x7F, 0, 127), (0x7F, 127, 254), (0x7F, 128, 255), (0x7F, 129, 255), (0x7F, 255, 255),
+        (0xF6, 9, 0), (0xF6, 10, 0), (0xF6, 11, 1), (0x0A, 244, 254), (0x0A, 245, 255), (0x0A, 246, 255),
+    ]
+    wrong = [(offset, snr) for offset, snr, expected in cases
+             if tas.apply_offset(rng.randrange(tas.HYPOTHESES), snr, offset) != expected]
+    check("offset added and limited to 0 and 255", not wrong, f"wrong {wrong[:6]}")
+
+    wrong = []
+    for offset in range(-128, 128):
+        for snr in range(256):
+            result = tas.apply_offset(snr % tas.HYPOTHESES, snr, offset & 0xFF)
+            total = snr + offset
+            if result != (0 if total < 0 else 255 if total > 255 else total):
+                wrong.append((offset, snr))
+            if tas.apply_offset(snr % tas.HYPOTHESES, snr, offset) != result:
+                wrong.append((offset, snr))
+    check("every offset on every snr, as a byte and as a number", not wrong, f"{len(wrong)} wrong")
+
+    check("no offset on the reserved index",
+          all(tas.apply_offset(tas.RESERVED_HYPOTHESIS, 0, offset) == 0 for offset in range(256)))
+    check("offset 0 keeps every snr", all(tas.apply_offset(h, snr, 0) == snr
+                                          for h in range(tas.HYPOTHESES) for snr in range(256)))
+
+    words = gen_cases.channel_words(rng, 700, 110, 6)
+    definitions = gen_cases.random_definitions(rng, disabled=0.0)
+    sums, hypothesis, snr = tas.evaluate(words, definitions)
+    changed = [tas.evaluate(words, definitions, offset)[1:] for offset in (0x80, 0xFF, 0x01, 0x7F)]
+    expected = [(hypothesis, tas.apply_offset(hypothesis, snr, offset)) for offset in (0x80, 0xFF, 0x01, 0x7F)]
+    check("offset changes the snr and not the winner", changed == expected, f"snr {snr}")
+    check("all disabled stays index 63 and snr 0 with an offset",
+          tas.decide(sums, [0] * tas.HYPOTHESES, offset=0x7F) == (tas.RESERVED_HYPOTHESIS, 0))
+
+
 # block model
 
 def test_block(rng):
@@ -280,6 +322,38 @@
     check("core reset keeps the sram and drops the held word", block.visible_words(2) == changed)
     check("no enabled hypothesis after a core reset", block.run(2, 12) == (63, 0, 12))
 
+    # the offset register and the decision that takes it
+    block = tas.Block()
+    for tone in range(tas.TONES):
+        block.estimate(1, tone, words[tone])
+        block.estimate(4, tone, other[tone])
+    for index, definition in enumerate(definitions):
+        block.define(index, definition)
+    first_expected = tas.evaluate(words, definitions)
+    second_expected = tas.evaluate(other, definitions)
+    block.write_offset(0xABCD_EF85)
+    check("offset register keeps bits 7:0", block.read_offset() == 0x85)
+    check("offset register leaves the definitions", [block.read_definition(n) for n in range(tas.HYPOTHESES)]
+          == [definition & 0xFFFF for definition in definitions])
+
+    # two in flight, the second accepted and started before either write
+    block.request(1, 20)
+    block.start()
+    block.request(4, 21)
+    block.finish()
+    block.start()
+    block.write_offset(0x05)
+    first = block.decision()
+    block.finish()
+    block.write_offset(0xF0)
+    second = block.decision()
+    check("each decision takes the offset at its own decision",
+          first == (first_expected[1], tas.apply_offset(first_expected[1], first_expected[2], 5), 20)
+          and second == (second_expected[1], tas.apply_offset(second_expected[1], second_expected[2], -16), 21))
+
+    block.core_reset()
+    check("core reset clears the offset", block.read_offset() == 0)
+
 
 # generated cases
 
@@ -373,9 +447,13 @@
     parser = argparse.ArgumentParser()
     parser.add_argument("--perturb-map", type=int, metavar="INDEX",
                         help="add 1 to one map table entry, to see the checks fail")
+    parser.add_argument("--perturb-limit", type=int, metavar="SNR",
+                        help="limit the offset snr at this value instead of 255, to see the checks fail")
     arguments = parser.parse_args()
     if arguments.perturb_map is not None:
         tas.MAP_TABLE[arguments.perturb_map] += 1
+    if arguments.perturb_limit is not None:
+        tas.SNR_LIMIT = arguments.perturb_limit
 
     rng = random.Random(1)
     test_rotation(rng)
@@ -386,6 +464,7 @@
     test_lane_against_float(rng)
     test_conversion(rng)
     test_ties(rng)
+    test_offset(rng)
     test_block(rng)
     test_cases()
 

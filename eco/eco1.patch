ECO 1 on release 1.1 (patch -p1): a header is good when K is 1 or more and no greater than its table's bundle count

--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -281,7 +281,7 @@
             self.symbols[start] = data.symbols
 
     def stray_table(self, word):
-        """Table for a sample read as a header, with a bundle count that its K cannot match."""
+        """Table for a sample read as a header: one bundle, or two where the sample gives K = 1."""
         bundles = 2 if tmd.decode_header(word).bundles == 1 else 1
         self.table_beats([self.rng.getrandbits(128) for _ in range(5 * bundles)])
 
@@ -382,6 +382,41 @@
     return stream
 
 
+def case_tables(rng):
+    stream = Stream(rng)
+
+    def good(bundles, rlast, nsym, table_bundles=tmd.MAX_BUNDLES, beats=None):
+        mask = rng.choice(MASKS)
+        mods = [rng.randint(0, 3) for _ in range(4)]
+        data = realistic_slot(rng, mask, mods, bundles, rlast, nsym)
+        data.bundles += [tmd.decode_bundle([rng.getrandbits(128) for _ in range(5)])
+                         for _ in range(table_bundles - bundles)]
+        if beats is not None:
+            data.samples = data.samples[:beats]
+            data.symbols = data.symbols[:beats]
+        stream.slot(data)
+
+    # 69-bundle tables under K of 1, 4, 68 and 69
+    good(1, 2, 2)
+    good(4, 3, 2)
+    good(68, 4, 1)
+    good(69, 1, 1)
+
+    # A 69-bundle table followed by a short one in table A, and after a table one bundle
+    # short of K, the same in table B
+    good(2, 1, 1)
+    good(2, 4, 1, table_bundles=2)
+    stream.bad_slot(make_header(0b0101, (1, 2, 3, 0), 5, 2, 1), 4, 216)
+    good(3, 2, 1)
+    good(1, 3, 2, table_bundles=1)
+
+    # K = 0 over a 69-bundle table, then a slot that ends early and releases its long table
+    stream.bad_slot(make_header(0b1010, (0, 1, 2, 3), 0, 1, 1), 69, 12)
+    good(3, 1, 2, beats=100)
+    good(2, 2, 1, table_bundles=2)
+    return stream
+
+
 def case_small(rng):
     stream = Stream(rng)
     stream.slot(realistic_slot(rng, 0b0101, (1, 0, 2, 3), 2, 2, 1))
@@ -412,7 +447,7 @@
     stream.idle(30)
     good(1, 2, 1, beats=0)
 
-    # Dropped slots up to 14, then the numbers wrap after slot 15
+    # Slots up to 14, most of them dropped, then the numbers wrap after slot 15
     for bundles, table_bundles, mask, nsym, beats in [(2, 2, 0b1110, 1, 60), (1, 1, 0b0011, 0, 12),
                                                       (3, 2, 0b1001, 1, 5), (1, 1, 0b0110, 15, 0),
                                                       (0, 1, 0b1010, 1, 3), (2, 3, 0b0101, 2, 0),
@@ -457,6 +492,7 @@
     "small": (case_small, 505),
     "random": (case_random, 606),
     "resync": (case_resync, 707),
+    "tables": (case_tables, 808),
 }
 
 
@@ -496,6 +532,8 @@
             continue
         if slot.short:
             counts["short slots"] += 1
+        if table.whole_bundles > slot.header.bundles:
+            counts["longer tables"] += 1
         if slot_index >= tmd.SLOT_NUMBERS and slot.llr_beats:
             counts["slots after a wrap"] += 1
         header = slot.header
@@ -604,7 +642,7 @@
     for key in ("filter saturation", "residual saturation", "filter tie neg", "filter tie pos",
                 "residual tie neg", "residual tie pos", "llr tie neg", "llr tie pos",
                 "wrong decisions", "cancellation changes word", "short slots",
-                "slots after a wrap"):
+                "slots after a wrap", "longer tables"):
         if not totals["counts"][key]:
             missing.append(key)
     return missing
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -122,6 +122,45 @@
     return checks
 
 
+def table_checks(model):
+    """(name, got, expected) for streams of one-symbol slots whose tables hold more or fewer bundles than K."""
+    sample = model.encode_samples([(256, -256), (-256, 256), (256, 256), (-256, -256)])
+
+    # Bundles 0 and 1 give LLRs of 16 and 8, and every later bundle 1
+    gains = [0x1000, 0x800] + [0x100] * 67
+    words = [model.encode_bundle(simple_bundle(model, gain)) for gain in gains]
+
+    def llrs(value):
+        return model.pack_llrs([[value, -value], [-value, value], [value, value], [-value, -value]])
+
+    checks = []
+
+    def check(name, plan, slots, numbers, expected_llrs):
+        coef = []
+        smp = []
+        for bundles, rlast, table_bundles, beats in plan:
+            table = [beat for word in words[:table_bundles] for beat in word]
+            coef += [(int(index == len(table) - 1), data) for index, data in enumerate(table)]
+            header = model.Header(0b0011, (0, 0, 0, 0), bundles, rlast, 1, (0, 0, 0, 0))
+            smp += [(1, model.encode_header(header))] + [(0, sample)] * beats
+        result = model.simulate(coef, smp)
+        got = [(slot.number, slot.first_llr, slot.llr_beats, slot.fault) for slot in result.slots]
+        checks.append((name, (got, result.numbers, result.llr), (slots, numbers, expected_llrs)))
+
+    check("longer table", [(1, 1, 3, 12)],
+          [(0, 0, 12, None)], [0] * 12, [llrs(16)] * 12)
+    check("69-bundle table", [(2, 1, 69, 60)],
+          [(0, 0, 60, None)], [0] * 60, [llrs(16)] * 48 + [llrs(8)] * 12)
+    check("short table after a long one", [(1, 1, 69, 12), (2, 1, 2, 60)],
+          [(0, 0, 12, None), (1, 12, 60, None)], [0] * 12 + [1] * 60,
+          [llrs(16)] * 60 + [llrs(8)] * 12)
+    check("one bundle short", [(3, 1, 2, 108), (1, 1, 1, 12)],
+          [(0, 0, 0, "count"), (1, 0, 12, None)], [1] * 12, [llrs(16)] * 12)
+    check("K = 0", [(0, 1, 69, 12), (1, 1, 1, 12)],
+          [(0, 0, 0, "bundles"), (1, 0, 12, None)], [1] * 12, [llrs(16)] * 12)
+    return checks
+
+
 class HandWorked(unittest.TestCase):
     def test_examples(self):
         for name, got, expected in hand_checks(tmd_model):
@@ -175,13 +214,14 @@
         smp += [(1, model.encode_header(good))] + [(0, sample)] * 12
         smp += [(1, model.encode_header(good))] + [(0, sample)] * 2
         result = model.simulate(coef, smp)
-        # The flagged sample ends the third slot after three beats and is read as a header
+        # The flagged sample ends the third slot after three beats and is read as a header.
+        # The last slot reads bundle 0 of its two-bundle table.
         self.assertEqual([(slot.first_llr, slot.llr_beats, slot.fault) for slot in result.slots],
                          [(0, 12, None), (12, 0, "mask"), (12, 3, None), (15, 0, "mask"),
-                          (15, 0, "table"), (15, 12, None), (27, 0, "count")])
+                          (15, 0, "table"), (15, 12, None), (27, 2, None)])
         self.assertEqual([slot.short for slot in result.slots],
-                         [False, False, True, False, False, False, False])
-        self.assertEqual(result.numbers, [0] * 12 + [2] * 3 + [5] * 12)
+                         [False, False, True, False, False, False, True])
+        self.assertEqual(result.numbers, [0] * 12 + [2] * 3 + [5] * 12 + [6] * 2)
         # Gain 1/16 with exponent 0 turns QPSK at 256 into an LLR of 16
         expected = model.pack_llrs([[16, -16], [-16, 16], [16, 16], [-16, -16]])
         self.assertEqual(set(result.llr), {expected})
@@ -191,6 +231,11 @@
             with self.subTest(name):
                 self.assertEqual(got, expected)
 
+    def test_tables(self):
+        for name, got, expected in table_checks(tmd_model):
+            with self.subTest(name):
+                self.assertEqual(got, expected)
+
     def test_subcarrier(self):
         # Strong layers 1 (16QAM) and 2 (QPSK), weak layers 0 and 3, worked by hand
         model = tmd_model
@@ -314,6 +359,20 @@
         names = [name for name, got, expected in slot_checks(model) if got != expected]
         self.assertIn("wrap", names)
 
+    def test_count_equal_to_k(self):
+        # Release 1.1's rule, under which a table must hold exactly K bundles
+        model = load_model()
+        model.Table.holds = lambda self, bundles: bundles == self.whole_bundles
+        names = [name for name, got, expected in table_checks(model) if got != expected]
+        self.assertIn("longer table", names)
+
+    def test_k_zero_accepted(self):
+        model = load_model()
+        original = model.Header.fault
+        model.Header.fault = lambda self: None if self.bundles == 0 else original(self)
+        names = [name for name, got, expected in table_checks(model) if got != expected]
+        self.assertIn("K = 0", names)
+
     def test_twelve_subcarriers_per_bundle_rb(self):
         model = load_model()
         model.Header.subcarriers = property(lambda self: 48 * self.bundles + 12 * self.rlast)
--- a/model/tmd_model.py
+++ b/model/tmd_model.py
@@ -324,6 +324,10 @@
     def good(self):
         return self.beats % BEATS_PER_BUNDLE == 0 and self.whole_bundles <= MAX_BUNDLES
 
+    def holds(self, bundles):
+        """Whether a good table serves a header of K bundles. The slot reads bundles 0 to K-1 only."""
+        return bundles <= self.whole_bundles
+
 
 def split_tables(coef_beats):
     """Complete tables of a coefficient stream, in order. Beats after the last coef_last are no table."""
@@ -389,7 +393,7 @@
         fault = header.fault()
         if fault is None and not table.good:
             fault = "table"
-        if fault is None and table.whole_bundles != header.bundles:
+        if fault is None and not table.holds(header.bundles):
             fault = "count"
         slot = Slot(index, number, len(llr), 0, header, fault)
         slots.append(slot)
--- a/rtl/tmd_unpacker.sv
+++ b/rtl/tmd_unpacker.sv
@@ -140,8 +140,9 @@
     end
 
     // Header checks
-    // The table's bundle count is at most 69, and a table with none is bad, so
-    // matching K against a good table also keeps K within 1 to 69.
+    // A good table holds at most 69 bundles, so K no greater than its count is
+    // also within 69. The slot reads bundles 0 to K-1 and the rest of the table
+    // is released with it.
     assign mask = head_data[3:0];
     assign bundle_count = head_data[18:12];
     assign rlast = head_data[21:19];
@@ -162,7 +163,8 @@
     assign header_good = mask_good
         && rlast >= 3'd1 && rlast <= 3'd4
         && symbol_count >= 4'd1 && symbol_count <= 4'd14
-        && bundle_count == use_bundles
+        && bundle_count != 7'd0
+        && bundle_count <= use_bundles
         && !use_bad;
 
     // Beats outside a slot are dropped, and a header waits for its table. The
--- a/tb/tomintoul_tb.sv
+++ b/tb/tomintoul_tb.sv
@@ -85,6 +85,7 @@
   int coef_count;
   int smp_count;
   int llr_count;
+  string case_folder;
   string case_name;
   string load_name;
   bit load_pending;
@@ -185,7 +186,7 @@
 
   task automatic load_case(input string name);
     string directory;
-    directory = {"tests/cases/", name, "/"};
+    directory = {case_folder, name, "/"};
     case_name = name;
     foreach (counts[i]) counts[i] = '1;
     if (!file_exists({directory, "count.hex"}) || !file_exists({directory, "coef.hex"}) ||
@@ -326,7 +327,7 @@
         slot_first[slot_count] = next_llr;
         slot_good[slot_count] = $countones(header[3:0]) == 2 && bundles >= 1 && bundles <= MAX_BUNDLES &&
                                 last_rbs >= 1 && last_rbs <= 4 && symbols >= 1 && symbols <= 14 &&
-                                !table_bad[slot_count] && table_bundles[slot_count] == bundles;
+                                !table_bad[slot_count] && bundles <= table_bundles[slot_count];
         slot_full[slot_count] = slot_good[slot_count] ? symbols * (48 * (bundles - 1) + 12 * last_rbs) : 0;
         slot_length[slot_count] = slot_full[slot_count];
         remaining = slot_length[slot_count];
@@ -734,6 +735,11 @@
     reset_block(6, "faults");
     finish_case();
 
+    // tables longer and shorter than K
+    reset_block(6, "tables");
+    finish_case();
+    check_spacing();
+
     // reset in the middle of the first table
     reset_block(5, "small");
     while (coef_taken < 3) wait_cycle();
@@ -848,6 +854,8 @@
     ready_mode = READY_SEGMENTS;
     reset_block(4, "faults");
     finish_case();
+    reset_block(4, "tables");
+    finish_case();
     smp_pace = PACE_RANDOM;
     smp_percent = 70;
     ready_mode = READY_RANDOM;
@@ -915,6 +923,9 @@
     load_pending = 1'b0;
 
     // plusargs
+    case_folder = "tests/cases/";
+    void'($value$plusargs("cases=%s", case_folder));
+    if (case_folder.len() > 0 && case_folder[case_folder.len() - 1] != "/") case_folder = {case_folder, "/"};
     clock_period_ns = 1.0;
     void'($value$plusargs("period_ns=%f", clock_period_ns));
     test_name = "workload";

diff -ruN a/model/nrc_model.py b/model/nrc_model.py
--- a/model/nrc_model.py	2026-12-25 10:52:28.934691045 +0000
+++ b/model/nrc_model.py	2026-12-25 10:52:28.943747187 +0000
@@ -476,9 +476,25 @@
     return clamp(dev, DEVIATION_MIN, DEVIATION_MAX) & 0xFFFFFFFF
 
 
-def plan_end_register(count, frame, by_control):
+def plan_end_count(ended):
+    """PLAN_END bits 15:0 after `ended` plan ends since rst_n.
+
+    The count is 0 only until the first plan end, and then runs from 1 to 65,535
+    and wraps to 1.
+    """
+    return (ended - 1) % 0xFFFF + 1 if ended > 0 else 0
+
+
+def plans_between(earlier, later):
+    """Plan ends between two PLAN_END counts, read fewer than 65,535 plan ends apart."""
+    if earlier == 0:
+        return later
+    return (later - earlier) % 0xFFFF
+
+
+def plan_end_register(ended, frame, by_control):
     """PLAN_END as read: the count of ended plans, the frame number and the release kind."""
-    return int(by_control) << 18 | (frame & 3) << 16 | (count & 0xFFFF)
+    return int(by_control) << 18 | (frame & 3) << 16 | plan_end_count(ended)
 
 
 @dataclass
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py	2026-12-25 10:52:28.934738744 +0000
+++ b/model/test_model.py	2026-12-25 10:52:28.943793534 +0000
@@ -306,14 +306,36 @@
         self.assertEqual(corrector.stale, 4)
         self.assertEqual(before, (100, 1 << 16 | 1))
 
-    def test_count_wraps_and_reset_clears(self):
+    def test_count_wraps_to_one_and_reset_clears(self):
         corrector = model.Corrector(ended=0xFFFF)
         corrector.load(small_plan([30], [1000], frame=0))
         corrector.release()
-        self.assertEqual(corrector.plan_end, 1 << 18)
+        self.assertEqual(corrector.plan_end, 1 << 18 | 1)
+        corrector.load(small_plan([30], [1000], frame=1))
+        corrector.release()
+        self.assertEqual(corrector.plan_end, 1 << 18 | 1 << 16 | 2)
         corrector.reset()
         self.assertEqual((corrector.deviation, corrector.plan_end, corrector.ended), (0, 0, 0))
 
+    def test_count_never_returns_to_zero(self):
+        counts = {0: 0, 1: 1, 2: 2, 0xFFFE: 0xFFFE, 0xFFFF: 0xFFFF, 0x10000: 1, 0x10001: 2,
+                  2 * 0xFFFF: 0xFFFF, 2 * 0xFFFF + 1: 1}
+        for ended, count in counts.items():
+            self.assertEqual(model.plan_end_count(ended), count, ended)
+        self.assertNotIn(0, {model.plan_end_count(ended) for ended in range(1, 3 * 0xFFFF)})
+
+    def test_plans_between_reads(self):
+        rng = random.Random(5)
+        for _ in range(2000):
+            earlier = rng.choice([0, 1, rng.randrange(0xFFF0, 0x10010), rng.randrange(1 << 20)])
+            ended = rng.choice([0, 1, 2, 0xFFFE, rng.randrange(0xFFFF)])
+            first = model.plan_end_count(earlier)
+            second = model.plan_end_count(earlier + ended)
+            self.assertEqual(model.plans_between(first, second), ended, (earlier, ended))
+        # across the wrap a difference modulo 65,536 counts one plan end too many
+        self.assertEqual(model.plans_between(0xFFFF, 1), 1)
+        self.assertEqual((1 - 0xFFFF) % 0x10000, 2)
+
     def test_stale_bits_last_ends_nothing(self):
         plan = small_plan([30] * 4, [1000] * 4)
         with self.assertRaises(ValueError):
diff -ruN a/tb/nrc_tb.sv b/tb/nrc_tb.sv
--- a/tb/nrc_tb.sv	2026-12-25 10:52:28.936137427 +0000
+++ b/tb/nrc_tb.sv	2026-12-25 10:52:28.945050891 +0000
@@ -1066,7 +1066,7 @@
       int later = 0;
       for (int lead = 0; lead < 14; lead++) begin
         release_under_read(lead);
-        if (registers.first_plan_end[15:0] == 16'(score.plan_ends.size())) later++;
+        if (registers.first_plan_end[15:0] == plan_end_count(score.plan_ends.size())) later++;
         else earlier++;
       end
       note($sformatf("first PLAN_END read served before the write in %0d frames, after it in %0d", earlier, later));
diff -ruN a/tb/nrc_tb_pkg.sv b/tb/nrc_tb_pkg.sv
--- a/tb/nrc_tb_pkg.sv	2026-12-25 10:52:28.936215023 +0000
+++ b/tb/nrc_tb_pkg.sv	2026-12-25 10:52:28.945134237 +0000
@@ -506,6 +506,13 @@
     return 32'(dev);
   endfunction
 
+  // PLAN_END bits 15:0 after `ended` plan ends since rst_n: 0 before the first, then 1 to
+  // 65,535 and round again from 1
+  function automatic logic [15:0] plan_end_count(longint ended);
+    if (ended <= 0) return 16'd0;
+    return 16'((ended - 1) % 65535 + 1);
+  endfunction
+
   function automatic int steer(longint dev, longint rem);
     if (dev > 0) begin
       if (dev >= (rem >>> 1)) return 3;
@@ -1185,7 +1192,7 @@
       entry.fall_edge = at;
       entry.written = at > last_update ? at : last_update;
       entry.deviation = deviation_word(final_dev);
-      entry.plan_end = {13'd0, by_control, 2'(plan.frame), 16'(plan_ends.size() + 1)};
+      entry.plan_end = {13'd0, by_control, 2'(plan.frame), plan_end_count(plan_ends.size() + 1)};
       plan_ends.push_back(entry);
       image.set(REG_DEVIATION, entry.written + 1, '1, entry.deviation);
       image.set(REG_PLAN_END, entry.written + 1, '1, entry.plan_end);

diff --git a/model/nrc_model.py b/model/nrc_model.py
index cf7faa0..178e944 100644
--- a/model/nrc_model.py
+++ b/model/nrc_model.py
@@ -6,6 +6,8 @@ from typing import List, Optional, Tuple
 PRED_MAX = (1 << 33) - 1
 DEV_MAX = (1 << 39) - 1
 STALE_MAX = (1 << 16) - 1
+DEVIATION_MIN = -(1 << 31)
+DEVIATION_MAX = (1 << 31) - 1
 
 COST = (4, 24, 36, 44, 52, 56, 60, 64, 68, 72, 76, 78, 80, 82, 84, 86)
 
@@ -469,6 +471,16 @@ def split_frames(blocks):
 
 # corrector
 
+def deviation_register(dev):
+    """DEVIATION as read: dev saturated to 32 bits, two's complement."""
+    return clamp(dev, DEVIATION_MIN, DEVIATION_MAX) & 0xFFFFFFFF
+
+
+def plan_end_register(count, frame, by_control):
+    """PLAN_END as read: the count of ended plans, the frame number and the release kind."""
+    return int(by_control) << 18 | (frame & 3) << 16 | (count & 0xFFFF)
+
+
 @dataclass
 class Corrector:
     fallback_qp: int = 32
@@ -478,6 +490,9 @@ class Corrector:
     delta: int = 0
     stale: int = 0
     released: List[int] = field(default_factory=list)
+    ended: int = 0
+    deviation: int = 0
+    plan_end: int = 0
 
     def load(self, plan):
         self.plan = plan
@@ -485,6 +500,27 @@ class Corrector:
         self.rem = plan.total
         self.delta = 0
 
+    def reset(self):
+        """rst_n: no plan, and every counter and register of the corrector back at 0."""
+        self.plan = None
+        self.dev = self.rem = self.delta = self.stale = 0
+        self.ended = self.deviation = self.plan_end = 0
+
+    def end(self, by_control):
+        self.ended += 1
+        self.deviation = deviation_register(self.dev)
+        self.plan_end = plan_end_register(self.ended, self.plan.frame, by_control)
+        self.released.append(self.plan.frame)
+        self.plan = None
+
+    def release(self):
+        """CONTROL release, after the reports that reached the update before it.
+
+        With no plan loaded it does nothing.
+        """
+        if self.plan is not None:
+            self.end(by_control=True)
+
     def accepts(self, frame, ctu):
         return (self.plan is not None and frame == self.plan.frame
                 and ctu < self.plan.ctu_count)
@@ -500,8 +536,7 @@ class Corrector:
         self.delta = steer(self.dev, self.rem)
 
         if last:
-            self.released.append(self.plan.frame)
-            self.plan = None
+            self.end(by_control=False)
 
     def request(self, frame, ctu):
         """Return (qp, fallback) for a QP request."""
@@ -512,6 +547,28 @@ class Corrector:
         return clamp(plan_qp + self.delta, self.plan.qp_min, self.plan.qp_max), False
 
 
+def plan_end(plan, reports, by_control=False, ended=0):
+    """DEVIATION and PLAN_END after the plan ends, with `ended` plans ended before it.
+
+    `reports` are the (ctu, count) pairs that reach the plan's update, in order. On a
+    release by bits_last the last of them carries bits_last. On a release by CONTROL
+    they are the reports checked before the release, those still in the update
+    pipeline included. A report still in the entry at the release is stale.
+    """
+    if not by_control and not reports:
+        raise ValueError("a bits_last release needs its report")
+    corrector = Corrector(ended=ended)
+    corrector.load(plan)
+    for index, (ctu, count) in enumerate(reports):
+        last = not by_control and index == len(reports) - 1
+        corrector.report(plan.frame, ctu, count, last)
+    if by_control:
+        corrector.release()
+    if corrector.plan is not None:
+        raise ValueError("the plan did not end: a report is stale")
+    return corrector.deviation, corrector.plan_end
+
+
 def steer(dev, rem):
     thresholds = (rem >> 1, rem >> 2, rem >> 3)
     for step, threshold in zip((3, 2, 1), thresholds):
diff --git a/model/test_model.py b/model/test_model.py
index dcfa86d..bc6fdc9 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -236,5 +236,89 @@ class Correction(unittest.TestCase):
         self.assertEqual(corrector.dev, model.DEV_MAX)
 
 
+
+class PlanEnd(unittest.TestCase):
+
+    def test_bits_last_release(self):
+        plan = small_plan([30] * 4, [1000] * 4, frame=2)
+        deviation, plan_end = model.plan_end(plan, [(0, 1200), (1, 700), (3, 1000)])
+        self.assertEqual(deviation, 0xFFFFFF9C)
+        self.assertEqual(plan_end, 2 << 16 | 1)
+
+    def test_saturation_high(self):
+        # 129 reports of 0xFFFFFF bits against 100 take dev just past 2**31
+        plan = small_plan([30], [100])
+        reports = [(0, (1 << 24) - 1)] * 129
+        deviation, _ = model.plan_end(plan, reports)
+        self.assertEqual(deviation, 0x7FFFFFFF)
+        corrector = model.Corrector()
+        corrector.load(plan)
+        for ctu, count in reports:
+            corrector.report(plan.frame, ctu, count)
+        self.assertEqual(corrector.dev, 129 * ((1 << 24) - 101))
+        self.assertGreater(corrector.dev, model.DEVIATION_MAX)
+
+    def test_saturation_low(self):
+        plan = small_plan([30, 30], [915456, 10])
+        deviation, _ = model.plan_end(plan, [(0, 0)] * 2346 + [(1, 10)])
+        self.assertEqual(deviation, 0x80000000)
+
+    def test_register_limits(self):
+        values = {0: 0, -1: 0xFFFFFFFF, (1 << 31) - 1: 0x7FFFFFFF, 1 << 31: 0x7FFFFFFF,
+                  1 << 33: 0x7FFFFFFF, -(1 << 31): 0x80000000, -(1 << 31) + 1: 0x80000001,
+                  -(1 << 31) - 1: 0x80000000, -model.DEV_MAX: 0x80000000}
+        for dev, expected in values.items():
+            self.assertEqual(model.deviation_register(dev), expected, dev)
+
+    def test_control_release(self):
+        plan = small_plan([30] * 4, [1000] * 4, frame=3)
+        deviation, plan_end = model.plan_end(plan, [(0, 1500), (1, 1400)], by_control=True, ended=6)
+        self.assertEqual(deviation, 900)
+        self.assertEqual(plan_end, 1 << 18 | 3 << 16 | 7)
+
+    def test_control_release_drops_later_reports(self):
+        corrector = model.Corrector()
+        corrector.load(small_plan([30] * 4, [1000] * 4))
+        corrector.report(1, 0, 1500)
+        corrector.release()
+        corrector.report(1, 1, 1400)
+        corrector.report(1, 3, 900, last=True)
+        self.assertEqual((corrector.deviation, corrector.plan_end, corrector.stale),
+                         (500, 1 << 18 | 1 << 16 | 1, 2))
+
+    def test_bits_last_then_release_write(self):
+        corrector = model.Corrector()
+        corrector.load(small_plan([30] * 4, [1000] * 4))
+        corrector.report(1, 2, 800, last=True)
+        corrector.release()
+        self.assertEqual((corrector.deviation, corrector.plan_end), (0xFFFFFF38, 1 << 16 | 1))
+
+    def test_fallback_only_frame(self):
+        corrector = model.Corrector()
+        corrector.load(small_plan([30] * 4, [1000] * 4))
+        corrector.report(1, 3, 1100, last=True)
+        before = (corrector.deviation, corrector.plan_end)
+        for ctu in range(4):
+            self.assertEqual(corrector.request(2, ctu), (32, True))
+            corrector.report(2, ctu, 5000, last=ctu == 3)
+        corrector.release()
+        self.assertEqual((corrector.deviation, corrector.plan_end), before)
+        self.assertEqual(corrector.stale, 4)
+        self.assertEqual(before, (100, 1 << 16 | 1))
+
+    def test_count_wraps_and_reset_clears(self):
+        corrector = model.Corrector(ended=0xFFFF)
+        corrector.load(small_plan([30], [1000], frame=0))
+        corrector.release()
+        self.assertEqual(corrector.plan_end, 1 << 18)
+        corrector.reset()
+        self.assertEqual((corrector.deviation, corrector.plan_end, corrector.ended), (0, 0, 0))
+
+    def test_stale_bits_last_ends_nothing(self):
+        plan = small_plan([30] * 4, [1000] * 4)
+        with self.assertRaises(ValueError):
+            model.plan_end(plan, [(0, 1000), (4, 10)])
+
+
 if __name__ == "__main__":
     unittest.main()

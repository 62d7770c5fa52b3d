diff --git a/scripts/bist_svf.py b/scripts/bist_svf.py
index 6871298..ddaecf7 100755
--- a/scripts/bist_svf.py
+++ b/scripts/bist_svf.py
@@ -17,7 +17,7 @@ IR_BIST_STATUS = 0b0011
 
 # Nickeline-RC test, sections IDCODE and BIST status
 IDCODE_LENGTH = 32
-IDCODE = 0x14E52001
+IDCODE = 0x24E52001
 BIST_CONTROL_LENGTH = 1
 BIST_STATUS_LENGTH = 29
 STATUS_DONE = 1 << 0
diff --git a/tests/cases/README.rst b/tests/cases/README.rst
index 283c2c6..f43392a 100644
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -141,6 +141,10 @@ plan has been released. The script of each frame starts when its plan is
 loaded and ends with a report that carries ``bits_last``, so the stream of
 the next frames must run beside it.
 
+The scripts hold no DEVIATION or PLAN_END value. The bench derives both from
+the plans and the reports that it sends, and ``plan_end`` of the model gives
+the same two register values for a plan's reports and its kind of release.
+
 Lane vectors
 ------------
 
@@ -229,4 +233,4 @@ BIST sequence
 ``bist/bist.svf`` is not written by the model's generator. It is the BIST test
 sequence for the tester, written by ``scripts/bist_svf.py`` (``make svf``) from
 the TAP register map of *Nickeline-RC test*, and the bench replays it in its
-svf run.
+svf run. It checks the IDCODE of release 1.2 (0x24E52001, version 2).

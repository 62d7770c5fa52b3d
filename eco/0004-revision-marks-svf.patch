diff -ruN a/scripts/bist_svf.py b/scripts/bist_svf.py
--- a/scripts/bist_svf.py	2026-12-25 10:52:29.024816432 +0000
+++ b/scripts/bist_svf.py	2026-12-25 10:52:29.037432900 +0000
@@ -17,7 +17,7 @@
 
 # Nickeline-RC test, sections IDCODE and BIST status
 IDCODE_LENGTH = 32
-IDCODE = 0x44E52001
+IDCODE = 0x54E52001
 BIST_CONTROL_LENGTH = 1
 BIST_STATUS_LENGTH = 29
 STATUS_DONE = 1 << 0
diff -ruN a/tests/cases/bist/bist.svf b/tests/cases/bist/bist.svf
--- a/tests/cases/bist/bist.svf	2026-12-25 10:52:29.026170802 +0000
+++ b/tests/cases/bist/bist.svf	2026-12-25 10:52:29.038813458 +0000
@@ -14,7 +14,7 @@
 ! TMS high for 5 TCK cycles selects IDCODE
 STATE RESET;
 STATE IDLE;
-SDR 32 TDI (00000000) TDO (44E52001) MASK (FFFFFFFF);
+SDR 32 TDI (00000000) TDO (54E52001) MASK (FFFFFFFF);
 
 ! start on the rising start bit, which the TMS reset cleared
 SIR 4 TDI (2) TDO (5) MASK (F);

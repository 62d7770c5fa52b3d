diff --git a/scripts/bist_svf.py b/scripts/bist_svf.py
index ddaecf7..cdb3cd0 100755
--- a/scripts/bist_svf.py
+++ b/scripts/bist_svf.py
@@ -17,7 +17,7 @@ IR_BIST_STATUS = 0b0011
 
 # Nickeline-RC test, sections IDCODE and BIST status
 IDCODE_LENGTH = 32
-IDCODE = 0x24E52001
+IDCODE = 0x34E52001
 BIST_CONTROL_LENGTH = 1
 BIST_STATUS_LENGTH = 29
 STATUS_DONE = 1 << 0

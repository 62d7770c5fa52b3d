diff -ruN a/rtl/nickeline_rc.sv b/rtl/nickeline_rc.sv
--- a/rtl/nickeline_rc.sv	2026-12-25 10:52:28.877209800 +0000
+++ b/rtl/nickeline_rc.sv	2026-12-25 10:52:28.889805248 +0000
@@ -1,6 +1,6 @@
 module nickeline_rc #(
   parameter int LANES = 2,
-  parameter logic [3:0] IDCODE_VERSION = 4'h4,
+  parameter logic [3:0] IDCODE_VERSION = 4'h5,
   parameter logic [15:0] IDCODE_PART = 16'h4e52,
   parameter logic [10:0] IDCODE_MANUFACTURER = 11'h000
 ) (
diff -ruN a/rtl/nrc_corrector.sv b/rtl/nrc_corrector.sv
--- a/rtl/nrc_corrector.sv	2026-12-25 10:52:28.877529079 +0000
+++ b/rtl/nrc_corrector.sv	2026-12-25 10:52:28.890155545 +0000
@@ -409,10 +409,17 @@
   logic        updates_pending;
   logic        end_capture;
   logic [31:0] dev_saturated;
+  logic [15:0] plan_end_incremented;
+  logic [15:0] plan_end_next;
 
   assign updates_pending = report_checked | report_valid[1] | report_valid[2] | report_valid[3] | update_valid;
   assign end_capture = end_pending & (!updates_pending | plan_load);
 
+  // The count wraps from 65,535 to 1, so that 0 still means that no plan has ended
+  // since rst_n.
+  assign plan_end_incremented = plan_end_count + 16'd1;
+  assign plan_end_next = {plan_end_incremented[15:1], ~plan_end_count[0] | &plan_end_count[15:1]};
+
   always_comb begin
     if (dev[39:31] == 9'h000 || dev[39:31] == 9'h1ff) begin
       dev_saturated = dev[31:0];
@@ -440,7 +447,7 @@
       end
       if (end_capture) begin
         deviation <= dev_saturated;
-        plan_end_count <= plan_end_count + 16'd1;
+        plan_end_count <= plan_end_next;
         plan_end_frame <= qp_plan_frame;
         plan_end_released <= end_by_control;
       end
diff -ruN a/rtl/nrc_regs.sv b/rtl/nrc_regs.sv
--- a/rtl/nrc_regs.sv	2026-12-25 10:52:28.877889084 +0000
+++ b/rtl/nrc_regs.sv	2026-12-25 10:52:28.890552039 +0000
@@ -71,7 +71,7 @@
   localparam logic [9:0] WORD_SLOPE_RANGE = 10'h017;
 
   // the low byte, the minor revision, comes from revision cells
-  localparam logic [31:0] BLOCK_ID = 32'h4e52_0200;
+  localparam logic [31:0] BLOCK_ID = 32'h4e52_0201;
 
   logic        front_reset;
   logic        crossing_reset;
diff -ruN a/rtl/nrc_tap.sv b/rtl/nrc_tap.sv
--- a/rtl/nrc_tap.sv	2026-12-25 10:52:28.878331153 +0000
+++ b/rtl/nrc_tap.sv	2026-12-25 10:52:28.890988136 +0000
@@ -1,5 +1,5 @@
 module nrc_tap #(
-  parameter logic [3:0]  IDCODE_VERSION = 4'h4,
+  parameter logic [3:0]  IDCODE_VERSION = 4'h5,
   parameter logic [15:0] IDCODE_PART = 16'h4e52,
   parameter logic [10:0] IDCODE_MANUFACTURER = 11'h000
 ) (

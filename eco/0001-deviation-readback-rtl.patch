diff --git a/rtl/nickeline_rc.sv b/rtl/nickeline_rc.sv
index 65045b1..b436d98 100644
--- a/rtl/nickeline_rc.sv
+++ b/rtl/nickeline_rc.sv
@@ -1,6 +1,6 @@
 module nickeline_rc #(
   parameter int LANES = 2,
-  parameter logic [3:0] IDCODE_VERSION = 4'h1,
+  parameter logic [3:0] IDCODE_VERSION = 4'h2,
   parameter logic [15:0] IDCODE_PART = 16'h4e52,
   parameter logic [10:0] IDCODE_MANUFACTURER = 11'h000
 ) (
@@ -131,6 +131,10 @@ module nickeline_rc #(
   logic [5:0] last_offset;
   logic [31:0] last_plan_total;
   logic [15:0] stale_count;
+  logic [31:0] deviation;
+  logic [15:0] plan_end_count;
+  logic [1:0] plan_end_frame;
+  logic plan_end_released;
 
   // bank ports of the units
   logic accum_ctu_ce;
@@ -220,6 +224,10 @@ module nickeline_rc #(
     .offset         (last_offset),
     .plan_total     ({12'd0, last_plan_total}),
     .frame_count    (frame_count),
+    .deviation      (deviation),
+    .plan_end_count (plan_end_count),
+    .plan_end_frame (plan_end_frame),
+    .plan_end_released (plan_end_released),
     .ctu_cols       (ctu_cols),
     .ctu_rows       (ctu_rows),
     .probe_shift    (probe_shift),
@@ -402,7 +410,11 @@ module nickeline_rc #(
     .qp_min          (qp_min),
     .qp_max          (qp_max),
     .fallback_qp     (fallback_qp),
-    .stale_count     (stale_count)
+    .stale_count     (stale_count),
+    .deviation       (deviation),
+    .plan_end_count  (plan_end_count),
+    .plan_end_frame  (plan_end_frame),
+    .plan_end_released (plan_end_released)
   );
 
   nrc_seq u_seq (
diff --git a/rtl/nrc_corrector.sv b/rtl/nrc_corrector.sv
index b344f8c..29e4196 100644
--- a/rtl/nrc_corrector.sv
+++ b/rtl/nrc_corrector.sv
@@ -40,7 +40,13 @@ module nrc_corrector (
   input  logic [5:0]  qp_min,
   input  logic [5:0]  qp_max,
   input  logic [5:0]  fallback_qp,
-  output logic [15:0] stale_count
+  output logic [15:0] stale_count,
+
+  // last ended plan
+  output logic [31:0] deviation,
+  output logic [15:0] plan_end_count,
+  output logic [1:0]  plan_end_frame,
+  output logic        plan_end_released
 );
 
   localparam logic signed [39:0] DEV_MAX = 40'sh7f_ffff_ffff;
@@ -395,4 +401,50 @@ module nrc_corrector (
     end
   end
 
+  // final deviation of the last ended plan
+  // A plan released by CONTROL may still have reports between the entry and the update,
+  // so the figure is taken once none is left, or at the next plan load at the latest.
+  logic        end_pending;
+  logic        end_by_control;
+  logic        updates_pending;
+  logic        end_capture;
+  logic [31:0] dev_saturated;
+
+  assign updates_pending = report_checked | report_valid[1] | report_valid[2] | report_valid[3] | update_valid;
+  assign end_capture = end_pending & (!updates_pending | plan_load);
+
+  always_comb begin
+    if (dev[39:31] == 9'h000 || dev[39:31] == 9'h1ff) begin
+      dev_saturated = dev[31:0];
+    end else if (dev[39]) begin
+      dev_saturated = 32'h8000_0000;
+    end else begin
+      dev_saturated = 32'h7fff_ffff;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      end_pending <= 1'b0;
+      end_by_control <= 1'b0;
+      deviation <= 32'd0;
+      plan_end_count <= 16'd0;
+      plan_end_frame <= 2'd0;
+      plan_end_released <= 1'b0;
+    end else begin
+      if (plan_loaded & !plan_load & ending) begin
+        end_pending <= 1'b1;
+        end_by_control <= !(update_valid & update_last);
+      end else if (end_capture) begin
+        end_pending <= 1'b0;
+      end
+      if (end_capture) begin
+        deviation <= dev_saturated;
+        plan_end_count <= plan_end_count + 16'd1;
+        plan_end_frame <= qp_plan_frame;
+        plan_end_released <= end_by_control;
+      end
+    end
+  end
+
 endmodule
diff --git a/rtl/nrc_regs.sv b/rtl/nrc_regs.sv
index 43b1309..dd6a6b2 100644
--- a/rtl/nrc_regs.sv
+++ b/rtl/nrc_regs.sv
@@ -26,6 +26,10 @@ module nrc_regs (
   input  logic [5:0]  offset,
   input  logic [43:0] plan_total,
   input  logic [15:0] frame_count,
+  input  logic [31:0] deviation,
+  input  logic [15:0] plan_end_count,
+  input  logic [1:0]  plan_end_frame,
+  input  logic        plan_end_released,
 
   // working configuration
   output logic [6:0]  ctu_cols,
@@ -55,6 +59,8 @@ module nrc_regs (
   localparam logic [9:0] WORD_OFFSET = 10'h005;
   localparam logic [9:0] WORD_PLAN_TOTAL = 10'h006;
   localparam logic [9:0] WORD_FRAMES = 10'h007;
+  localparam logic [9:0] WORD_DEVIATION = 10'h008;
+  localparam logic [9:0] WORD_PLAN_END = 10'h009;
   localparam logic [9:0] WORD_GEOMETRY = 10'h010;
   localparam logic [9:0] WORD_PROBE = 10'h011;
   localparam logic [9:0] WORD_BUDGET = 10'h012;
@@ -64,7 +70,7 @@ module nrc_regs (
   localparam logic [9:0] WORD_SLOPE = 10'h016;
   localparam logic [9:0] WORD_SLOPE_RANGE = 10'h017;
 
-  localparam logic [31:0] BLOCK_ID = 32'h4e52_0100;
+  localparam logic [31:0] BLOCK_ID = 32'h4e52_0102;
 
   logic        front_reset;
   logic        crossing_reset;
@@ -211,6 +217,8 @@ module nrc_regs (
       WORD_OFFSET: read_value = {{26{offset[5]}}, offset};
       WORD_PLAN_TOTAL: read_value = (plan_total[43:32] != 12'd0) ? 32'hffff_ffff : plan_total[31:0];
       WORD_FRAMES: read_value = {16'd0, frame_count};
+      WORD_DEVIATION: read_value = deviation;
+      WORD_PLAN_END: read_value = {13'd0, plan_end_released, plan_end_frame, plan_end_count};
       WORD_GEOMETRY: read_value = {18'd0, shadow_last_row, 2'd0, shadow_last_column};
       WORD_PROBE: read_value = {29'd0, shadow_probe_shift};
       WORD_BUDGET: read_value = shadow_budget;
diff --git a/rtl/nrc_tap.sv b/rtl/nrc_tap.sv
index fe88dc4..15ba74d 100644
--- a/rtl/nrc_tap.sv
+++ b/rtl/nrc_tap.sv
@@ -1,5 +1,5 @@
 module nrc_tap #(
-  parameter logic [3:0]  IDCODE_VERSION = 4'h1,
+  parameter logic [3:0]  IDCODE_VERSION = 4'h2,
   parameter logic [15:0] IDCODE_PART = 16'h4e52,
   parameter logic [10:0] IDCODE_MANUFACTURER = 11'h000
 ) (

diff --git a/rtl/nickeline_rc.sv b/rtl/nickeline_rc.sv
index b436d98..4b1a24d 100644
--- a/rtl/nickeline_rc.sv
+++ b/rtl/nickeline_rc.sv
@@ -1,6 +1,6 @@
 module nickeline_rc #(
   parameter int LANES = 2,
-  parameter logic [3:0] IDCODE_VERSION = 4'h2,
+  parameter logic [3:0] IDCODE_VERSION = 4'h3,
   parameter logic [15:0] IDCODE_PART = 16'h4e52,
   parameter logic [10:0] IDCODE_MANUFACTURER = 11'h000
 ) (
diff --git a/rtl/nrc_regs.sv b/rtl/nrc_regs.sv
index dd6a6b2..b967bf4 100644
--- a/rtl/nrc_regs.sv
+++ b/rtl/nrc_regs.sv
@@ -70,7 +70,7 @@ module nrc_regs (
   localparam logic [9:0] WORD_SLOPE = 10'h016;
   localparam logic [9:0] WORD_SLOPE_RANGE = 10'h017;
 
-  localparam logic [31:0] BLOCK_ID = 32'h4e52_0102;
+  localparam logic [31:0] BLOCK_ID = 32'h4e52_0103;
 
   logic        front_reset;
   logic        crossing_reset;
@@ -143,14 +143,18 @@ module nrc_regs (
     port_geometry_fits <= (port_ctu_count <= 14'd2048) & (port_region_count <= 12'd512);
   end
 
+  // The request pipeline is left out of the front end's reset. A request that
+  // the host holds through reg_rst_n then stays up at the core end, whose
+  // blocked flag keeps it from being served again until it has fallen.
+  always_ff @(posedge reg_clk) begin
+    port_request <= reg_req;
+    request <= port_request;
+  end
+
   always_ff @(posedge reg_clk) begin
     if (front_reset) begin
-      port_request <= 1'b0;
-      request <= 1'b0;
       reg_ack <= 1'b0;
     end else begin
-      port_request <= reg_req;
-      request <= port_request;
       reg_ack <= acknowledge_sync;
     end
   end
diff --git a/rtl/nrc_tap.sv b/rtl/nrc_tap.sv
index 15ba74d..78a3b83 100644
--- a/rtl/nrc_tap.sv
+++ b/rtl/nrc_tap.sv
@@ -1,5 +1,5 @@
 module nrc_tap #(
-  parameter logic [3:0]  IDCODE_VERSION = 4'h2,
+  parameter logic [3:0]  IDCODE_VERSION = 4'h3,
   parameter logic [15:0] IDCODE_PART = 16'h4e52,
   parameter logic [10:0] IDCODE_MANUFACTURER = 11'h000
 ) (

diff --git a/tb/README.rst b/tb/README.rst
index f079ab5..68c2214 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -22,9 +22,9 @@ file                    contents
 ======================= =====================================================
 ``nrc_port_if.sv``      the port signals, edge counters and input skew
 ``nrc_tb_pkg.sv``       constants, case vectors, settings model, answer
-                        scoreboard, drivers of the stream, encoder, register
-                        port and TAP, macro fault variables, the copy of the
-                        CTU banks and its check
+                        scoreboard with the plan end records, drivers of the
+                        stream, encoder, register port and TAP, macro fault
+                        variables, the copy of the CTU banks and its check
 ``nrc_tb.sv``           clocks, the block, port monitors, resets and the runs
 ``sram/*.v``            models of the three SRAM macros; the CTU bank model
                         also writes the bench's copy of the banks
@@ -48,8 +48,8 @@ Runs
 ----
 
 Each run is selected by ``+test=NAME``. The twelve runs of the sign-off list
-take 5.3 s of simulation together in the sign-off bench check on the RTL, dr1
-(1.0 s), workload (0.9 s) and bist (0.9 s) being the longest.
+take 6.0 s of simulation together in the sign-off bench check on the RTL, dr1
+(1.0 s), bist (0.9 s) and workload (0.9 s) being the longest.
 
 ============ ========== ================================================================
 run          vectors    checks
@@ -69,11 +69,18 @@ regs         geometry   reset values, shadow write and read back (also with addr
                         bits 1:0 set), unmapped addresses, writes to read-only
                         registers, commit at the next frame start, refused geometries
                         (too many regions, too many CTUs) and STATUS bit 8, CONTROL
-                        release and clear, an access in the first cycle after
+                        release and clear (DEVIATION and PLAN_END kept by the clear,
+                        written by the release), an access in the first cycle after
                         ``rst_n``, after ``reg_rst_n`` and after both, a read during
-                        ``rst_n``
+                        ``rst_n``; then frame 1 fourteen times with ``bits_last`` sent
+                        0 to 13 cycles after a ``reg_clk`` edge and the plan end read
+                        from the next one, which moves the write across the edge that
+                        serves the first PLAN_END read one edge at a time (reads from
+                        both sides of the write are required)
 resets       geometry   ``rst_n`` alone, ``reg_rst_n`` alone and a TMS reset alone in
-                        mid-traffic, both resets together, each at its minimum length;
+                        mid-traffic, both resets together, each at its minimum length,
+                        after a plan has ended (PLAN_END and DEVIATION read during
+                        ``rst_n`` read 0, and ``reg_rst_n`` keeps them);
                         ``rst_n`` and ``reg_rst_n`` swept over 49 core cycles of a
                         register read and of a write; ``rst_n`` at each beat of a
                         block with QP requests and reports running; a frame after
@@ -89,15 +96,23 @@ dr3          geometry   ``bits_last`` of frame 0 held 12,000 cycles after frame
                         frame 1 loads
 dr4          dr4        ``rst_n`` during the final pass of frame 0 and the first pass of
                         frame 1, then frames 2 and 3 with their own plans, the stale
-                        reports counted
+                        reports counted; frames coded on fallback answers alone after
+                        ``rst_n`` and after the last plan, and a release write with no
+                        plan loaded, none of which ends a plan
 dr8          geometry   requests and reports in the same cycle, back-to-back reports,
                         stale reports, a stream stalled 40% of cycles; the plan's own
                         QP range and fallback after the next frame has loaded others,
-                        also in the cycles after ``bits_last``
+                        also in the cycles after ``bits_last``; four release writes
+                        among back-to-back reports, which leave the last applied
+                        report 3, 4, 5 and 6 edges before the fall of
+                        ``qp_plan_ready``
 geometry     geometry   small and odd geometries, many blocks per CTU, CTUs out of
                         order and outside the geometry, a refused geometry, the case's
                         corrector script (with a final pass coded exactly to plan and a
-                        deviation of exactly 2**33)
+                        deviation of exactly 2**33); then frame 0 with reports of no
+                        bits against its largest prediction until ``dev`` is below
+                        -2**31, and frame 1 with reports of 0xFFFFFF bits against its
+                        smallest until ``dev`` is above 2**31 - 1
 restart      geometry   a frame-start block during a first pass, after 1 to 8 blocks of
                         the frame that it replaces, then the plan of the new frame;
                         then frame 1 sixteen times with its last four blocks sent
@@ -108,7 +123,8 @@ restart      geometry   a frame-start block during a first pass, after 1 to 8 bl
                         same sixteen frames with the frame end on lane 0
 svf          bist       the BIST file ``tests/cases/bist/bist.svf`` (or ``+svf=PATH``)
                         replayed through the TAP driver, every scan compared under
-                        its mask, then STATUS bit 7
+                        its mask, then STATUS bit 7. The file of release 1.1 fails
+                        on its IDCODE
 ============ ========== ================================================================
 
 ``+test=tap`` runs the TAP checks alone. It is not in the sign-off list, which
@@ -202,6 +218,41 @@ valid and ready are both high as read at that edge.
   acceptance of the frame-end beat to the first edge at which
   ``qp_plan_ready`` is read high. A run fails if a plan is loaded whose
   registers were not read.
+* DEVIATION and PLAN_END are read as software reads them (PLAN_END,
+  DEVIATION, PLAN_END, repeated until both counts agree) after the frames
+  that the bench's encoder codes and releases, in a script after the first
+  report of the next plan, and at the end of every run. See *Plan end registers*
+  below.
+
+Plan end registers
+------------------
+
+The bench keeps a record of every plan end since the last ``rst_n``, with
+the deviation of the corrector model and the edge at which the block must
+write it:
+
+=============================== ==================================================
+release                         registers written at
+=============================== ==================================================
+``bits_last`` report accepted   edge k + 8, the edge after its update, when
+at edge k                       ``qp_plan_ready`` is first read low
+CONTROL, ``qp_plan_ready``      edge f, or eight edges after the last report that
+first read low at edge f        reached the plan if that is later
+=============================== ==================================================
+
+A report reaches a plan released by CONTROL when it is accepted at edge
+f - 3 or earlier. A report accepted at f - 2 or f - 1 is checked only after
+the plan has fallen, so it is dropped and counted as stale. A plan load
+writes a pending plan end at the latest. The deviation is saturated to the
+32 bits of DEVIATION, and PLAN_END carries the count of plan ends, the frame
+number and bit 18 for a release by CONTROL.
+
+A read must show the plan end of some edge between its request and its
+acknowledge, and every plan end written before its request. When the two
+PLAN_END reads agree, DEVIATION must be that of the same plan end. The
+checks after a release wait until the plan end has been written, so that
+the reads must show it. Before the first plan end and after ``rst_n`` both
+registers read 0.
 
 SRAM models
 -----------
@@ -250,10 +301,37 @@ netlist named by ``NRC_XCHECK_NETLIST``, and exits with 1 on failure. With
 Results on the RTL
 ------------------
 
-All twelve runs of the present list, with the CTU bank check and the svf
-run, pass on the RTL in the sign-off command's bench check, and on the
-synthesized and final netlists of layout run 014 in its gate-level check. The
-verification notes give the runs and commits. The workload run gives 8.807 Gsample/s, a gap of 42,024
-cycles and a QP latency of 5 cycles, and the BIST takes 20,484 cycles. The
-four-state check passes on the RTL, on the placed netlist and on the final
-netlist, and fails with ``+no_tap_reset``.
+All twelve runs of the present list, with the CTU bank check, the plan end
+registers and the svf run, pass on the release 1.2 RTL in the sign-off
+command's bench check. No release 1.2 netlist has been simulated. The release
+1.1 list passed on the synthesized and final netlists of layout run 014 in
+the gate-level check, and the verification notes give those runs and
+commits. The workload run gives 8.807 Gsample/s, a gap of 42,024 cycles and a
+QP latency of 5 cycles, and the BIST takes 20,484 cycles, as in release 1.1.
+The four-state check passes on the release 1.2 RTL and fails with
+``+no_tap_reset``. It passed on the placed and final netlists of release
+1.1.
+
+Coverage and mutants on the release 1.2 RTL:
+
+=============================== ==============================================
+check                           result
+=============================== ==============================================
+coverage                        lines 98.4% (1,361 of 1,383), branches 97.6%
+                                (601 of 616)
+mutants, default draw           28 of 30, control 17 of 20, the five
+                                survivors of release 1.1
+mutants, ``--seed 7``           27 of 30 (one proved equivalent), control 17
+                                of 20
+mutants, ``--seed 2``           28 of 30 (one proved equivalent, one set
+                                aside), control 18 of 20 (one proved
+                                equivalent)
+=============================== ==============================================
+
+No mutant of the deviation readback survives in these draws. The survivors
+in the corrector and the register block are the ``reg_rdata`` load while
+``reg_ack`` is high (default draw), which only a host that raises a request
+before ``reg_ack`` falls could show, and ``deferred_valid`` set by the core
+reset (``--seed 2``). The latter only reads the plan map during ``rst_n``,
+and the corrector and the BIST take the map's read data only after a read
+of their own.
diff --git a/tb/nrc_tb.sv b/tb/nrc_tb.sv
index 95dbf8d..2f26f82 100644
--- a/tb/nrc_tb.sv
+++ b/tb/nrc_tb.sv
@@ -339,6 +339,7 @@ module nrc_tb;
         encoder.check_plan_registers();
         encoder.sweep(frame_number[position], ctu_count(case_settings[position]));
         encoder.code_frame(frame_number[position], ctu_count(case_settings[position]), 0, release_plan, 10);
+        if (release_plan) registers.check_plan_end($sformatf("plan end of frame position %0d", position));
       end
     join
   endtask
@@ -348,6 +349,7 @@ module nrc_tb;
     encoder.check_plan_registers();
     encoder.sweep(frame_number[position], ctu_count(case_settings[position]));
     encoder.code_frame(frame_number[position], ctu_count(case_settings[position]), 0, 1'b1, 10);
+    registers.check_plan_end($sformatf("plan end of frame position %0d", position));
   endtask
 
   task automatic require_case(string name);
@@ -455,8 +457,19 @@ module nrc_tb;
         if (data[15:0] !== 16'(score.stale))
           fail($sformatf("STALE reads %0d after the frames coded without a plan, the bench counted %0d", data[15:0], score.stale));
         if (score.stale == 0) fail("no stale report was counted after rst_n");
+        registers.check_plan_end("plan end after rst_n and frames coded on fallback answers");
         finish_frame(2);
         finish_frame(3);
+
+        note("a frame coded on fallback answers alone, and a release write with no plan loaded");
+        step(16);
+        if (score.loaded) fail("a plan is loaded after the last frame");
+        encoder.code_frame(frame_number[0], 64, 0, 1'b1, 0);
+        registers.write(REG_CONTROL, CONTROL_RELEASE);
+        step(16);
+        check_counters();
+        registers.check_plan_end("plan end after a frame coded on fallback answers");
+        if (score.plan_ends.size() != 2) fail($sformatf("%0d plan ends after rst_n, 2 expected", score.plan_ends.size()));
       end
     join
     check_all_planned(3);
@@ -548,6 +561,7 @@ module nrc_tb;
     join
     step(16);
     check_counters();
+    registers.check_plan_end($sformatf("plan end of frame position %0d", position));
   endtask
 
   // requests and reports meet: same cycle, back to back, with the stream stalling
@@ -584,6 +598,54 @@ module nrc_tb;
     join
     step(16);
     check_counters();
+    if (release_plan) registers.check_plan_end($sformatf("plan end of frame position %0d", position));
+  endtask
+
+  // A release write lands while reports run back to back, so reports are still between the
+  // entry and the update. The registers wait for them, and a report still in the entry is stale.
+  task automatic release_under_reports(int lead, ref bit [3:0] phases);
+    int frame = frame_number[1];
+    int count = ctu_count(case_settings[1]);
+    bit stop = 1'b0;
+    longint last_report;
+    registers.program_settings(case_settings[1]);
+    fork
+      stream.send_frame(1);
+      begin
+        encoder.wait_plan(frame);
+        encoder.check_plan_registers();
+        @(posedge reg_clk);
+        fork
+          begin
+            random_source draw = new(40 + lead);
+            longint at;
+            step(lead);
+            for (int c = 0; !stop; c = (c + 1) % count)
+              encoder.report(frame, c, plan_pred(1, c) * longint'(draw.range(0, 300)) / 100, 1'b0, at);
+          end
+          begin
+            registers.write(REG_CONTROL, CONTROL_RELEASE);
+            while (port.qp_plan_ready !== 1'b0) @(posedge clk);
+            step(12);
+            stop = 1'b1;
+          end
+        join
+      end
+    join
+    step(16);
+    check_counters();
+    registers.check_plan_end($sformatf("plan end of a release write among reports, lead %0d", lead));
+    begin
+      plan_end_t last = score.plan_ends[$];
+      last_report = last.written - 8;
+      if (last.plan_end[18] !== 1'b1 || last.written <= last.fall_edge)
+        fail($sformatf("release write at lead %0d: no report left in the update pipeline when the plan fell at edge %0d",
+                       lead, last.fall_edge));
+      else
+        phases[int'(last.fall_edge - last_report) % 4] = 1'b1;
+      note($sformatf("release write at lead %0d: plan fell at edge %0d, last report applied was accepted at edge %0d",
+                     lead, last.fall_edge, last_report));
+    end
   endtask
 
   task automatic run_dr8();
@@ -609,6 +671,13 @@ module nrc_tb;
     join
     check_all_planned(3);
     if (score.reports_applied == 0 || score.reports_stale == 0) fail("the reports did not reach both the plan and the stale count");
+
+    note("release writes among back-to-back reports");
+    begin
+      bit [3:0] phases = '0;
+      for (int lead = 0; lead < 4; lead++) release_under_reports(lead, phases);
+      if (phases != 4'hF) fail($sformatf("release writes met the report pipeline in phases %b only", phases));
+    end
   endtask
 
   task automatic run_regs();
@@ -629,6 +698,8 @@ module nrc_tb;
     registers.expect_value(REG_OFFSET, 32'h0, '1, "OFFSET");
     registers.expect_value(REG_PLAN_TOTAL, 32'h0, '1, "PLAN_TOTAL");
     registers.expect_value(REG_FRAMES, 32'h0, 32'hFFFF, "FRAMES");
+    registers.expect_value(REG_DEVIATION, 32'h0, '1, "DEVIATION");
+    registers.expect_value(REG_PLAN_END, 32'h0, '1, "PLAN_END");
     for (int i = 0; i < SETTINGS; i++)
       registers.expect_value(REG_GEOMETRY + 12'(4 * i), SETTING_DEFAULT[i], SETTING_MASK[i], "setting reset value");
 
@@ -642,7 +713,7 @@ module nrc_tb;
     registers.expect_value(REG_CONTROL, 32'h0, 32'h1, "CONTROL before a commit");
 
     note("unmapped addresses and read-only registers");
-    for (int a = 12'h020; a < 12'h040; a += 4) unmapped.push_back(12'(a));
+    for (int a = 12'h028; a < 12'h040; a += 4) unmapped.push_back(12'(a));
     unmapped.push_back(12'h060);
     unmapped.push_back(12'h0FC);
     unmapped.push_back(12'h100);
@@ -652,13 +723,15 @@ module nrc_tb;
     for (int i = 0; i < 4; i++) unmapped.push_back(12'(random.range(12'h060, 12'hFFF)));
     foreach (unmapped[i]) registers.write(unmapped[i], 32'hFFFF_FFFF);
     foreach (unmapped[i]) registers.expect_value(unmapped[i], 32'h0, '1, "unmapped address");
-    for (int a = 0; a < 12'h020; a += 4)
+    for (int a = 0; a < 12'h028; a += 4)
       if (12'(a) != REG_CONTROL) registers.write(12'(a), 32'hFFFF_FFFF);
     registers.expect_value(REG_ID, ID_VALUE, '1, "ID after a write");
     registers.expect_value(REG_STALE, 32'h0, 32'hFFFF, "STALE after a write");
     registers.expect_value(REG_OFFSET, 32'h0, '1, "OFFSET after a write");
     registers.expect_value(REG_PLAN_TOTAL, 32'h0, '1, "PLAN_TOTAL after a write");
     registers.expect_value(REG_FRAMES, 32'h0, 32'hFFFF, "FRAMES after a write");
+    registers.expect_value(REG_DEVIATION, 32'h0, '1, "DEVIATION after a write");
+    registers.expect_value(REG_PLAN_END, 32'h0, '1, "PLAN_END after a write");
     for (int i = 0; i < SETTINGS; i++)
       registers.expect_value(REG_GEOMETRY + 12'(4 * i), values[i], SETTING_MASK[i], "setting after unmapped writes");
 
@@ -701,10 +774,14 @@ module nrc_tb;
     registers.write(REG_CONTROL, CONTROL_CLEAR);
     registers.expect_value(REG_STALE, 32'h0, 32'hFFFF, "STALE after clear");
     registers.expect_value(REG_FRAMES, 32'h0, 32'hFFFF, "FRAMES after clear");
+    registers.check_plan_end("plan end after clear");
     registers.write(REG_CONTROL, CONTROL_RELEASE);
     step(32);
     if (port.qp_plan_ready !== 1'b0) fail("qp_plan_ready still high after a release write");
     registers.expect_value(REG_STATUS, 32'h0, 32'h1 << STATUS_PLAN_LOADED, "STATUS after a release write");
+    registers.check_plan_end("plan end after a release write");
+    if (score.plan_ends.size() == 0 || score.plan_ends[$].plan_end[18] !== 1'b1)
+      fail("the release write did not end the plan by CONTROL");
     begin
       longint at;
       for (int c = 0; c < 8; c++) encoder.request(frame_number[1], c, at);
@@ -726,6 +803,8 @@ module nrc_tb;
     join
     if (registers.ack_time < rise_time)
       fail($sformatf("a register read issued during rst_n was acknowledged at %0.3f ns, before rst_n rose at %0.3f ns", registers.ack_time, rise_time));
+    registers.expect_value(REG_PLAN_END, 32'h0, '1, "PLAN_END after rst_n");
+    registers.expect_value(REG_DEVIATION, 32'h0, '1, "DEVIATION after rst_n");
 
     note("an access in the first cycle after rst_n");
     registers.write(REG_PROBE, 32'h5);
@@ -749,6 +828,45 @@ module nrc_tb;
     registers.expect_value(REG_BUDGET, SETTING_DEFAULT[2], '1, "BUDGET in the first cycle after both resets");
     registers.expect_value(REG_ID, ID_VALUE, '1, "ID after both resets");
     plain_frame(1, 1'b1);
+
+    note("PLAN_END read in the cycles around its write");
+    begin
+      int earlier = 0;
+      int later = 0;
+      for (int lead = 0; lead < 14; lead++) begin
+        release_under_read(lead);
+        if (registers.first_plan_end[15:0] == 16'(score.plan_ends.size())) later++;
+        else earlier++;
+      end
+      note($sformatf("first PLAN_END read served before the write in %0d frames, after it in %0d", earlier, later));
+      if (earlier == 0 || later == 0) fail("the reads around the PLAN_END write did not fall on both sides of it");
+    end
+  endtask
+
+  // The bits_last report is placed `lead` cycles after a reg_clk edge, and the PLAN_END,
+  // DEVIATION, PLAN_END reads start at the next one. Over the leads the first read is served
+  // from before the write, in the very cycle of the write and after it.
+  task automatic release_under_read(int lead);
+    int frame = frame_number[1];
+    registers.program_settings(case_settings[1]);
+    fork
+      stream.send_frame(1);
+      begin
+        longint at;
+        encoder.wait_plan(frame);
+        encoder.check_plan_registers();
+        encoder.code_frame(frame, ctu_count(case_settings[1]), 0, 1'b0, 0);
+        step(16);
+        @(posedge reg_clk);
+        fork
+          registers.check_plan_end($sformatf("plan end read at lead %0d", lead), 1'b0);
+          begin
+            step(lead);
+            encoder.report(frame, 0, 100, 1'b1, at);
+          end
+        join
+      end
+    join
   endtask
 
   // register access against a reset swept over the core cycles of the access
@@ -871,11 +989,21 @@ module nrc_tb;
     require_case("geometry");
     start_bench(1'b1);
 
-    note("first frame, its plan kept loaded");
+    note("a frame released by its last report, then one with its plan kept loaded");
+    plain_frame(1, 1'b1);
     plain_frame(1, 1'b0);
 
     note("rst_n alone in mid-traffic");
-    cut_traffic(1, 1'b0);
+    fork
+      cut_traffic(1, 1'b0);
+      begin
+        // raised during rst_n, so served in the first cycle after it
+        @(negedge port.rst_n);
+        step(2);
+        registers.expect_value(REG_PLAN_END, 32'h0, '1, "PLAN_END in the first cycle after rst_n");
+        registers.expect_value(REG_DEVIATION, 32'h0, '1, "DEVIATION after rst_n");
+      end
+    join
     plain_frame(1, 1'b1);
 
     note("reg_rst_n alone in mid-traffic");
@@ -897,6 +1025,7 @@ module nrc_tb;
           end
         join
         registers.expect_value(REG_ID, ID_VALUE, '1, "ID in the first cycle after reg_rst_n");
+        registers.check_plan_end("plan end after reg_rst_n");
         for (int i = 0; i < SETTINGS; i++)
           registers.expect_value(REG_GEOMETRY + 12'(4 * i), case_settings[1][i], SETTING_MASK[i], "setting after reg_rst_n");
       end
@@ -1387,6 +1516,35 @@ module nrc_tb;
 
   task automatic run_geometry();
     run_case_test("geometry");
+    note("DEVIATION saturated at both ends");
+    saturate_deviation(0, 1'b0);
+    saturate_deviation(1, 1'b1);
+  endtask
+
+  // dev is driven just past the range of DEVIATION, down with no bits against the largest
+  // prediction of the frame and up with 0xFFFFFF bits against the smallest
+  task automatic saturate_deviation(int position, bit upward);
+    int frame = frame_number[position];
+    int count = ctu_count(case_settings[position]);
+    logic [31:0] limit = upward ? 32'h7FFF_FFFF : 32'h8000_0000;
+    longint bits = upward ? 24'hFFFFFF : 0;
+    int ctu = 0;
+    for (int c = 1; c < count; c++)
+      if (upward ? plan_pred(position, c) < plan_pred(position, ctu) : plan_pred(position, c) > plan_pred(position, ctu)) ctu = c;
+    registers.program_settings(case_settings[position]);
+    fork
+      stream.send_frame(position);
+      begin
+        longint at;
+        encoder.wait_plan(frame);
+        encoder.check_plan_registers();
+        while (upward ? score.dev <= longint'(limit) : score.dev >= -longint'(limit)) encoder.report(frame, ctu, bits, 1'b0, at);
+        encoder.report(frame, ctu, bits, 1'b1, at);
+        registers.check_plan_end($sformatf("plan end of frame position %0d at dev %0d", position, score.dev));
+      end
+    join
+    if (score.plan_ends[$].deviation !== limit)
+      fail($sformatf("frame position %0d ended at DEVIATION 0x%08h, not at the limit", position, score.plan_ends[$].deviation));
   endtask
 
   function automatic real watchdog_us(string name);
@@ -1399,6 +1557,7 @@ module nrc_tb;
       "resets": return 400.0;
       "dr2": return 300.0;
       "restart": return 400.0;
+      "regs": return 400.0;
       default: return 200.0;
     endcase
   endfunction
@@ -1450,6 +1609,7 @@ module nrc_tb;
     if (encoder.plan_checked.size() != score.plans_loaded)
       fail($sformatf("%0d plans loaded, the plan registers were read after %0d of them",
                      score.plans_loaded, encoder.plan_checked.size()));
+    registers.check_plan_end("plan end at the end of the run");
     step(32);
     finish_bench();
   end
diff --git a/tb/nrc_tb_pkg.sv b/tb/nrc_tb_pkg.sv
index 09e9c9a..a6d998c 100644
--- a/tb/nrc_tb_pkg.sv
+++ b/tb/nrc_tb_pkg.sv
@@ -9,6 +9,8 @@ package nrc_tb_pkg;
   localparam logic [11:0] REG_OFFSET      = 12'h014;
   localparam logic [11:0] REG_PLAN_TOTAL  = 12'h018;
   localparam logic [11:0] REG_FRAMES      = 12'h01C;
+  localparam logic [11:0] REG_DEVIATION   = 12'h020;
+  localparam logic [11:0] REG_PLAN_END    = 12'h024;
   localparam logic [11:0] REG_GEOMETRY    = 12'h040;
   localparam logic [11:0] REG_PROBE       = 12'h044;
   localparam logic [11:0] REG_BUDGET      = 12'h048;
@@ -18,7 +20,7 @@ package nrc_tb_pkg;
   localparam logic [11:0] REG_SLOPE       = 12'h058;
   localparam logic [11:0] REG_SLOPE_RANGE = 12'h05C;
 
-  localparam logic [31:0] ID_VALUE = 32'h4E52_0100;
+  localparam logic [31:0] ID_VALUE = 32'h4E52_0102;
 
   localparam logic [31:0] CONTROL_COMMIT  = 32'h1;
   localparam logic [31:0] CONTROL_RELEASE = 32'h2;
@@ -46,7 +48,7 @@ package nrc_tb_pkg;
   localparam logic [3:0] IR_BIST_STATUS  = 4'b0011;
   localparam logic [3:0] IR_BYPASS       = 4'b1111;
   localparam logic [3:0] IR_CAPTURE      = 4'b0101;
-  localparam logic [31:0] IDCODE_VALUE   = 32'h14E5_2001;
+  localparam logic [31:0] IDCODE_VALUE   = 32'h24E5_2001;
   localparam int BIST_STATUS_LENGTH      = 29;
   localparam int BIST_CYCLE_LIMIT        = 25000;
 
@@ -449,6 +451,12 @@ package nrc_tb_pkg;
   // corrector steering
   localparam longint DEV_LIMIT = (longint'(1) << 39) - 1;
 
+  function automatic logic [31:0] deviation_word(longint dev);
+    if (dev > 64'sh7FFF_FFFF) return 32'h7FFF_FFFF;
+    if (dev < -64'sh8000_0000) return 32'h8000_0000;
+    return 32'(dev);
+  endfunction
+
   function automatic int steer(longint dev, longint rem);
     if (dev > 0) begin
       if (dev >= (rem >>> 1)) return 3;
@@ -528,6 +536,14 @@ package nrc_tb_pkg;
 
   typedef enum int {ANSWER_REQUIRED, ANSWER_OPTIONAL, ANSWER_FORBIDDEN} answer_mode_t;
 
+  // a plan end as DEVIATION and PLAN_END record it
+  typedef struct {
+    longint fall_edge;
+    longint written;
+    logic [31:0] deviation;
+    logic [31:0] plan_end;
+  } plan_end_t;
+
   localparam int CHOICE_LIMIT = 16;
   localparam int REQUEST_RING = 16;
 
@@ -576,6 +592,11 @@ package nrc_tb_pkg;
     int answers_checked;
     int latency_max;
 
+    // plan ends since the last rst_n, and the reports that reached the loaded plan
+    plan_end_t plan_ends [$];
+    longint applied_edge [$];
+    longint applied_dev [$];
+
     function new(settings_model settings);
       this.settings = settings;
       trace = $test$plusargs("trace");
@@ -618,6 +639,9 @@ package nrc_tb_pkg;
       frames_planned = 0;
       release_pending = 1'b0;
       register_release = 1'b0;
+      plan_ends.delete();
+      applied_edge.delete();
+      applied_dev.delete();
     endfunction
 
     function void expect_plan(plan_entry_t entry);
@@ -775,6 +799,8 @@ package nrc_tb_pkg;
         if (trace) note($sformatf("report at edge %0d frame %0d CTU %0d count %0d: pred %0d dev %0d rem %0d delta %0d",
                                   at, frame, ctu, count, pred, dev, rem, delta));
         reports_applied++;
+        applied_edge.push_back(at);
+        applied_dev.push_back(dev);
         if (last) begin
           loaded = 1'b0;
           release_pending = 1'b1;
@@ -802,6 +828,9 @@ package nrc_tb_pkg;
             fail($sformatf("qp_plan_frame is %0d at edge %0d, the plan of frame position %0d has frame number %0d",
                            frame, at, plan.position, plan.frame));
           loaded = 1'b1;
+          if (plan_ends.size() > 0 && plan_ends[$].written > at - 1) plan_ends[$].written = at - 1;
+          applied_edge.delete();
+          applied_dev.delete();
           dev = 0;
           rem = longint'(frame_plan_total[plan.position]);
           delta = 0;
@@ -817,12 +846,22 @@ package nrc_tb_pkg;
       end else if (ready !== 1'b1 && previous_ready === 1'b1) begin
         if (in_reset_window(at)) begin
           loaded = 1'b0;
-        end else if (release_pending) begin
+        end else if (release_pending && at == release_edge + 8) begin
           release_pending = 1'b0;
+          register_release = 1'b0;
+          end_plan(at, 1'b0, release_edge);
         end else if (register_release) begin
+          // the write came first, so a report still in the entry is dropped as stale
           register_release = 1'b0;
+          release_pending = 1'b0;
           loaded = 1'b0;
           push_state(at - 16, at + 8);
+          end_plan(at, 1'b1, at - 3);
+        end else if (release_pending) begin
+          fail($sformatf("qp_plan_ready fell at edge %0d, the bits_last report accepted at edge %0d releases at edge %0d",
+                         at, release_edge, release_edge + 8));
+          release_pending = 1'b0;
+          end_plan(at, 1'b0, release_edge);
         end else begin
           fail($sformatf("qp_plan_ready fell at edge %0d with no bits_last report, release write or reset", at));
           loaded = 1'b0;
@@ -838,6 +877,48 @@ package nrc_tb_pkg;
       previous_ready = ready;
     endfunction
 
+    // The plan fell at edge `at`. Reports accepted after `cutoff` never reached it and count as
+    // stale. The registers are written once the last report that did reach it has been applied.
+    function void end_plan(longint at, bit by_control, longint cutoff);
+      plan_end_t entry;
+      string cause = by_control ? "CONTROL" : "bits_last";
+      longint final_dev = 0;
+      longint last_update = -1;
+      while (applied_edge.size() > 0 && applied_edge[$] > cutoff) begin
+        void'(applied_edge.pop_back());
+        void'(applied_dev.pop_back());
+        reports_applied--;
+        reports_stale++;
+        if (stale < 65535) stale++;
+      end
+      if (applied_edge.size() > 0) begin
+        final_dev = applied_dev[$];
+        last_update = applied_edge[$] + 8;
+      end
+      entry.fall_edge = at;
+      entry.written = at > last_update ? at : last_update;
+      entry.deviation = deviation_word(final_dev);
+      entry.plan_end = {13'd0, by_control, 2'(plan.frame), 16'(plan_ends.size() + 1)};
+      plan_ends.push_back(entry);
+      applied_edge.delete();
+      applied_dev.delete();
+      note($sformatf("plan of frame %0d ended at edge %0d by %s: DEVIATION 0x%08h, PLAN_END 0x%08h from edge %0d",
+                     plan.frame, at, cause, entry.deviation, entry.plan_end, entry.written));
+    endfunction
+
+    // plan ends written before edge `limit`
+    function int plan_ends_before(longint limit);
+      int count = 0;
+      foreach (plan_ends[i])
+        if (plan_ends[i].written < limit) count = i + 1;
+      return count;
+    endfunction
+
+    function logic [31:0] plan_end_value(int count, bit deviation);
+      if (count == 0) return 32'h0;
+      return deviation ? plan_ends[count - 1].deviation : plan_ends[count - 1].plan_end;
+    endfunction
+
     // rst_n fell between edge0 and edge0 + 1
     function void core_reset_fall(longint edge0);
       reset_edge = edge0;
@@ -1015,7 +1096,10 @@ package nrc_tb_pkg;
     bit abort;
     int timeout;
     realtime ack_time;
+    longint request_edge;
+    longint ack_edge;
     longint accesses;
+    logic [31:0] first_plan_end;
 
     function new(virtual nrc_port_if port, settings_model settings, answer_scoreboard score);
       this.port = port;
@@ -1039,6 +1123,7 @@ package nrc_tb_pkg;
       port.reg_addr = address;
       port.reg_wdata = data;
       port.reg_req = 1'b1;
+      request_edge = port.cycle;
       if (write && {address[11:2], 2'b00} == REG_CONTROL) begin
         if (data[1] && score.loaded) score.register_release = 1'b1;
         if (data[2]) begin
@@ -1062,6 +1147,7 @@ package nrc_tb_pkg;
       if (done) begin
         rdata = port.reg_rdata;
         ack_time = $realtime;
+        ack_edge = port.cycle;
         accesses++;
         if (write) settings.write(address, data);
         if (score.trace) note($sformatf("register %s 0x%03h: 0x%08h", write ? "write" : "read", address, write ? data : rdata));
@@ -1099,6 +1185,57 @@ package nrc_tb_pkg;
         fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h under mask 0x%08h", what, address, data, value, mask));
     endtask
 
+    // a read of PLAN_END or DEVIATION must show one of the plan ends written before some edge
+    // between its request and its acknowledge, with every end written before the request
+    task read_plan_end(bit deviation, output logic [31:0] data, output int count, input string what);
+      string name = deviation ? "DEVIATION" : "PLAN_END";
+      int low;
+      int high;
+      read(deviation ? REG_DEVIATION : REG_PLAN_END, data);
+      low = score.plan_ends_before(request_edge);
+      high = score.plan_ends_before(ack_edge);
+      count = -1;
+      for (int n = low; n <= high; n++)
+        if (data === score.plan_end_value(n, deviation)) count = n;
+      if (count < 0)
+        fail($sformatf("%s: %s reads 0x%08h, expected 0x%08h after %0d plan ends%s", what,
+                       name, data, score.plan_end_value(high, deviation), high,
+                       high > low ? $sformatf(" or an earlier value from %0d on", low) : ""));
+    endtask
+
+    // PLAN_END, DEVIATION and PLAN_END as software reads them, kept when both counts agree
+    task check_plan_end(string what, bit settle = 1'b1);
+      logic [31:0] first;
+      logic [31:0] deviation;
+      logic [31:0] second;
+      int first_count;
+      int deviation_count;
+      int second_count;
+      int waited = 0;
+
+      // a plan end under way is waited for, so that the reads must show it
+      while (settle && (score.release_pending || score.register_release) && waited < 4000) begin
+        @(posedge port.clk);
+        waited++;
+      end
+      if (waited == 4000) fail($sformatf("%s: no plan end 4000 cycles after its release", what));
+      while (settle && score.plan_ends.size() > 0 && port.cycle <= score.plan_ends[$].written) @(posedge port.clk);
+
+      for (int attempt = 0; attempt < 4; attempt++) begin
+        read_plan_end(1'b0, first, first_count, what);
+        read_plan_end(1'b1, deviation, deviation_count, what);
+        read_plan_end(1'b0, second, second_count, what);
+        if (attempt == 0) first_plan_end = first;
+        if (first[15:0] !== second[15:0]) continue;
+        if (first_count >= 0 && deviation !== score.plan_end_value(first_count, 1'b1))
+          fail($sformatf("%s: DEVIATION reads 0x%08h between two PLAN_END reads of 0x%08h, 0x%08h expected",
+                         what, deviation, first, score.plan_end_value(first_count, 1'b1)));
+        if (score.trace) note($sformatf("%s: PLAN_END 0x%08h DEVIATION 0x%08h", what, first, deviation));
+        return;
+      end
+      fail($sformatf("%s: the PLAN_END count changed between the reads of four attempts", what));
+    endtask
+
     // every setting that differs from the current shadow value, then the commit
     task program_settings(setting_set_t target);
       for (int i = 0; i < SETTINGS; i++)
@@ -1247,6 +1384,7 @@ package nrc_tb_pkg;
     task run_script();
       int section = -1;
       int pace = 0;
+      bit end_due = 1'b0;
       longint at;
       for (int i = 0; i < script_total && !halt; i++) begin
         logic [63:0] w = script_word[i];
@@ -1256,12 +1394,19 @@ package nrc_tb_pkg;
           1: begin
             wait_plan(frame);
             section++;
+            end_due = section > 0;
             pace = section < FRAME_LIMIT ? section_pace[section] : 0;
             if (check_registers_on_wait) check_plan_registers();
             if (sweep_on_wait && score.loaded) sweep(frame, ctu_count(score.plan.settings));
           end
           2: begin
             report(frame, int'(w[42:32]), longint'(w[23:0]), w[52], at);
+            // the previous plan's end, read once the first report of this plan has been applied
+            if (end_due) begin
+              wait_report_spacing();
+              registers.check_plan_end($sformatf("plan end before script event %0d", i));
+              end_due = 1'b0;
+            end
             if (pace > 0) step(pace);
           end
           3: begin
@@ -1282,6 +1427,10 @@ package nrc_tb_pkg;
           default: fail($sformatf("script event %0d has unknown kind %0d", i, kind));
         endcase
       end
+      if (!halt) begin
+        wait_report_spacing();
+        registers.check_plan_end("plan end after the script");
+      end
     endtask
 
     // a final pass of the bench's own: a request and a report for every CTU

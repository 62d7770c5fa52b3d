diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py	2026-12-25 11:04:27.835660744 +0000
+++ b/model/gen_cases.py	2026-12-25 11:17:30.882901583 +0000
@@ -455,6 +455,21 @@
     write_case("dr4", frames, script)
 
 
+def wrap(rng):
+    """Frames at the smallest geometry, frame numbers 0 to 3 at one setting.
+
+    The wrap case has two blocks a frame, and wrap_one the first of them alone.
+    """
+    contents = [ctu_blocks(rng, 0, 0, (rng.randint(200, 800), rng.randint(2, 7)), count=2)
+                for _ in range(4)]
+    config = replace(model.Config(), ctu_rows=1, ctu_cols=1)
+    for name, count in (("wrap", 2), ("wrap_one", 1)):
+        first = plan(Frame(0, contents[0][:count], config, target=0)).config
+        frames = [plan(Frame(number, blocks[:count], first))
+                  for number, blocks in enumerate(contents)]
+        write_case(name, frames)
+
+
 def scattered_blocks(rng, rows, cols, cells, counts, outside_rows=64):
     """CTUs in random order, with blocks outside the geometry between some of them."""
     blocks = []
@@ -570,6 +585,7 @@
     dr4(random.Random(rng.randrange(1 << 32)))
     geometry(random.Random(rng.randrange(1 << 32)))
     lane(random.Random(rng.randrange(1 << 32)))
+    wrap(random.Random(rng.randrange(1 << 32)))
 
 
 if __name__ == "__main__":
diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst	2026-12-25 11:04:27.834669946 +0000
+++ b/tb/README.rst	2026-12-25 11:06:28.660461772 +0000
@@ -8,7 +8,11 @@
 the register host and the tester, and it judges the block at its ports and,
 through its own SRAM models, by the words of the CTU banks. Expected plans,
 offsets, totals, CTU words and corrector answers come from the reference
-model's vectors in ``tests/cases/``, read with ``$readmemh``.
+model's vectors in ``tests/cases/``, read with ``$readmemh``. The bench takes
+that folder from the tree that holds its package, two folders up from the
+path of ``nrc_tb_pkg.sv`` as the simulator is given it, so a patched copy of
+the sources reads its own vectors and BIST file. Where that tree has no
+``tests/cases/README.rst``, the folder is taken from the working folder.
 
 Every run ends with ``BENCH PASS``, or with ``BENCH FAIL`` followed by
 ``$error``. A run also fails on its watchdog, on a vector file that cannot be
@@ -155,6 +159,35 @@
 ``+test=tap`` runs the TAP checks alone. It is not in the sign-off list, which
 allows twelve runs, because the bist run starts with the same checks.
 
+``+test=wrap`` carries the PLAN_END count across its wrap. It is not in the
+sign-off list either, because the list allows twelve runs and repeats each of
+them on the netlists and for every mutant, and this run takes some 38 million
+cycles. It sends the frames of the ``wrap`` case 65,537 times over, each of
+two blocks at the smallest geometry (1 x 1 CTU), and releases every plan with
+one ``bits_last`` report whose bits follow the frame's index, so that
+consecutive plan ends differ in DEVIATION. The frame-end block is sent 64
+cycles after the frame-start block. The drain ends once the accumulator is
+empty, which it still is while a short frame's first result is in the lanes,
+and such a frame would be fitted on a CTU word of zero. At every plan load the
+plan registers are read, the CTU and region banks are compared and one QP
+request is answered. After plan ends 1, 30,000, 60,000 and 65,534 to 65,537
+the pairing read is held to the model, and a host reads PLAN_END and adds the
+difference from its previous read, modulo 65,535 once the count is nonzero.
+The host's sum must equal the bench's count of plan ends, and the count must
+read 65,535, 1 and 2 after plan ends 65,535, 65,536 and 65,537. One more
+pairing read starts before the write of plan end 65,536, so that its PLAN_END
+reads differ and it is repeated. The run prints its length in cycles and
+frames in its last note. ``make wrap`` runs it on a patched copy at the
+grade's clock, through ``tools/wrap_run.sh``.
+
+``+wrap_frames=N`` shortens the run to N frames, and the pairing read and the
+host's count are then also checked after the last plan end. With
+``+wrap_blocks=1`` the run sends the frames of the ``wrap_one`` case, one
+block each, which carries both the frame-start and the frame-end mark. Such a
+frame is fitted on a CTU word of zero by the RTL of releases 2.0.2 and 2.1,
+because the drain ends before the block's result reaches the accumulator.
+``make wrap-one-block`` sends 64 of them, and the run stands as a listed miss.
+
 The svf run reads the statements that the file uses and fails on any other:
 ``TRST OFF``, ``ENDIR IDLE``, ``ENDDR IDLE``, ``HIR``, ``HDR``, ``TIR`` and
 ``TDR`` of 0, ``FREQUENCY``, ``STATE RESET`` (five TCK cycles with TMS high)
@@ -178,6 +211,8 @@
                    state
 ``+svf=PATH``      SVF file of the svf run                                 the BIST
                                                                            file
+``+wrap_frames=N`` frames of the wrap run                                   65537
+``+wrap_blocks=N`` blocks a frame in the wrap run, 1 or 2                  2
 ================== ======================================================= =========
 
 The stream, the encoder, the TAP walk and every process that draws while
@@ -276,8 +311,9 @@
 f - 3 or earlier. A report accepted at f - 2 or f - 1 is checked only after
 the plan has fallen, so it is dropped and counted as stale. A plan load
 writes a pending plan end at the latest. The deviation is saturated to the
-32 bits of DEVIATION, and PLAN_END carries the count of plan ends, the frame
-number and bit 18 for a release by CONTROL.
+32 bits of DEVIATION, and PLAN_END carries the count of plan ends (0 until
+the first, then 1 to 65,535 and round again from 1), the frame number and bit
+18 for a release by CONTROL.
 
 A read must show the plan ends written before one of its two serving edges. When the two
 PLAN_END reads agree, DEVIATION must be that of the same plan end. The
@@ -291,10 +327,11 @@
 The register driver computes each request's serving window when it raises
 ``reg_req``: the third ``clk`` edge after ``reg_clk`` edge 1 and the one
 after it, as *Nickeline-RC interface* gives them, from the times of the two
-clocks' first edges and their periods. A window that falls in a core reset
-moves to edge 4 after the reset's rise. The model keeps every register that
-can change in a frame as a list of changes, each with the first serving edge
-that shows it:
+clocks' first edges and their periods. The times are counted in whole
+picoseconds as 64-bit numbers, so that a run may last beyond 2.1 ms. A window
+that falls in a core reset moves to edge 4 after the reset's rise. The model
+keeps every register that can change in a frame as a list of changes, each
+with the first serving edge that shows it:
 
 =============================== ==================================================
 change                          first shown to a read served at
@@ -468,8 +505,8 @@
 * 65 reports of no bits, 64 of them against the largest prediction that a plan
   word holds, which bring ``dev`` to exactly -2**39. It must saturate at
   -(2**39 - 1), so with ``rem`` at 2**40 the next answer is two QP steps down.
-* 65,539 plans released by CONTROL. The PLAN_END count must wrap from 65,535
-  to 0 and read 3 at the end.
+* 65,539 plans released by CONTROL. The PLAN_END count must go from 65,535
+  to 1, never reading 0 again, and read 4 at the end.
 
 The sign-off runs reach none of these. In the block a plan load follows a
 release only after a plan write of at least 20 cycles (2,059 at the 8K
@@ -477,18 +514,25 @@
 The release and the update of ``bits_last`` meet in one cycle only by
 chance, and the bench cannot tell that cycle from the ports. A planned CTU
 predicts at most 915,456 bits in any case, so -2**39 takes some 600,000
-reports, and the wrap takes 65,536 frames.
+reports, and the wrap takes 65,536 frames, which only the wrap run sends.
 
 The bench runs in the simulator outside the sign-off list, with ``make
 corrector`` (design description ``tb/corrector.json``), which CI and ``make
-signoff`` both run. It simulates 180 µs. It failed, as it must, on four
-copies of the corrector: figures written only once the pipeline is empty, the
-release flag taken from the release input alone, the count held at 65,535,
-and bit 8 of the low deviation read as 1 in the test for -2**39.
+signoff`` both run. ``make eco-corrector`` runs it on a patched copy. It takes
+the clk period from ``+period_ns`` (0.909 ns by default) and simulates 180 µs
+at 0.909 ns. It failed, as it must, on four copies of the corrector: figures
+written only once the pipeline is empty, the release flag taken from the
+release input alone, the count held at 65,535, and bit 8 of the low deviation
+read as 1 in the test for -2**39. It also fails on the corrector of release
+2.0.2, whose count wraps from 65,535 to 0.
 
 Results on the RTL
 ------------------
 
+The bench of release 2.1 is that of release 2.0.2 with the ID reads, the
+IDCODE checks and the SVF replay expecting 0x4E520201 and 0x54E52001, a
+PLAN_END count that wraps from 65,535 to 1, and the wrap run.
+
 The bench of release 2.0 is that of release 1.3, with the ID read, the
 IDCODE and the SVF replay expecting 0x4E520200 and 0x44E52001. Its results on
 the release 2.0 RTL and netlists are recorded in run 038. The figures below
diff -ruN a/tb/nrc_corrector_tb.sv b/tb/nrc_corrector_tb.sv
--- a/tb/nrc_corrector_tb.sv	2026-12-25 11:04:27.835112325 +0000
+++ b/tb/nrc_corrector_tb.sv	2026-12-25 11:04:31.594436595 +0000
@@ -2,8 +2,9 @@
   import nrc_tb_pkg::*;
 
   localparam int CTUS = 8;
-  localparam real PERIOD = 0.909;
-  localparam real SKEW = PERIOD * 0.25;
+
+  real period_ns = 0.909;
+  real skew = 0.909 * 0.25;
 
   bit trace = $test$plusargs("trace");
 
@@ -99,9 +100,13 @@
   );
 
   initial begin
+    real high;
+    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.909;
+    skew = period_ns * 0.25;
+    high = real'($rtoi(period_ns * 500.0 + 0.5)) / 1000.0;
     forever begin
-      #(PERIOD - 0.455) clk = 1'b1;
-      #(0.455) clk = 1'b0;
+      #(period_ns - high) clk = 1'b1;
+      #(high) clk = 1'b0;
     end
   end
 
@@ -111,7 +116,7 @@
 
   task automatic step(int cycles);
     repeat (cycles) @(posedge clk);
-    #(SKEW);
+    #(skew);
   endtask
 
   // CTU 6 has the largest prediction that a plan word holds
@@ -131,7 +136,7 @@
   } plan_end_t;
 
   plan_end_t expected [$];
-  logic [15:0] plan_ends = '0;
+  longint plan_ends = 0;
   logic [1:0] frame = '0;
   logic [15:0] count_seen = '0;
   int ends_seen = 0;
@@ -155,7 +160,7 @@
         if (deviation !== e.deviation)
           fail($sformatf("plan end %0d at edge %0d: DEVIATION 0x%08h, 0x%08h expected", e.count, cycle - 1, deviation, e.deviation));
       end
-      if (count_seen == 16'hFFFF && plan_end_count === 16'h0000) wraps_seen++;
+      if (count_seen == 16'hFFFF && plan_end_count === 16'h0001) wraps_seen++;
       count_seen = plan_end_count;
     end
   end
@@ -163,18 +168,18 @@
   function automatic void expect_end(longint written, bit released, longint dev);
     plan_end_t e;
     e.written = written;
-    e.count = plan_ends + 16'd1;
+    e.count = nrc_tb_pkg::plan_end_count(plan_ends + 1);
     e.frame = frame;
     e.released = released;
     e.deviation = deviation_word(dev);
     expected.push_back(e);
-    plan_ends = e.count;
+    plan_ends++;
   endfunction
 
   task automatic restart();
     reset = 1'b1;
     expected.delete();
-    plan_ends = '0;
+    plan_ends = 0;
     step(4);
     reset = 1'b0;
     step(4);
@@ -187,7 +192,7 @@
     plan_load = 1'b1;
     @(posedge clk);
     at = cycle;
-    #(SKEW);
+    #(skew);
     plan_load = 1'b0;
   endtask
 
@@ -195,7 +200,7 @@
     release_plan = 1'b1;
     @(posedge clk);
     at = cycle;
-    #(SKEW);
+    #(skew);
     release_plan = 1'b0;
   endtask
 
@@ -213,7 +218,7 @@
       waited++;
     end
     if (at < 0) fail($sformatf("report for CTU %0d not taken in 100 cycles", ctu));
-    #(SKEW);
+    #(skew);
     bits_valid = 1'b0;
     bits_last = 1'b0;
   endtask
@@ -241,7 +246,7 @@
     step(4);
     for (int i = 0; i < 3; i++) report(ctus[i], counts[i], 1'b0, at[i]);
     @(posedge clk);
-    #(SKEW);
+    #(skew);
     release_at(fall);
     if (fall != at[2] + 2) fail($sformatf("release at edge %0d, edge %0d expected", fall, at[2] + 2));
     natural = at[2] + 8;
@@ -297,14 +302,14 @@
       if (qp_req_ready === 1'b1) at = cycle;
       waited++;
     end
-    #(SKEW);
+    #(skew);
     qp_req_valid = 1'b0;
     if (at < 0) fail($sformatf("request for CTU %0d not accepted in 100 cycles", ctu));
     while (cycle < at + 6) @(posedge clk);
     if (qp_rsp_valid !== 1'b1) fail($sformatf("no answer to the request for CTU %0d accepted at edge %0d", ctu, at));
     qp = qp_rsp_qp;
     fallback = qp_rsp_fallback;
-    #(SKEW);
+    #(skew);
   endtask
 
   // Reports of no bits, 64 against the largest prediction and one against 64 bits, bring dev
@@ -341,22 +346,28 @@
     load_total = 44'd1_000_000;
   endtask
 
-  // 65,536 plans released by CONTROL, and three more: the count wraps to 0
+  // 65,539 plans released by CONTROL: the count goes from 65,535 to 1, skipping 0, and reads 4
   task automatic wrap_count();
     longint loaded;
     longint fall;
+    logic [15:0] after [int];
+    after[65534] = 16'hFFFE;
+    after[65535] = 16'hFFFF;
+    after[65536] = 16'h0001;
+    after[65537] = 16'h0002;
     restart();
     for (int n = 0; n < 65539; n++) begin
       load(n % 4, loaded);
       expect_end(loaded + 2, 1'b1, 0);
       release_at(fall);
       step(1);
-      if (n == 65535 && plan_end_count !== 16'h0000)
-        fail($sformatf("PLAN_END count %0d after 65,536 plan ends, 0 expected", plan_end_count));
+      if (after.exists(n + 1) && plan_end_count !== after[n + 1])
+        fail($sformatf("PLAN_END count %0d after %0d plan ends, %0d expected", plan_end_count, n + 1, after[n + 1]));
     end
     settle("65,539 plans");
-    if (plan_end_count !== 16'd3 || wraps_seen != 1)
+    if (plan_end_count !== 16'd4 || wraps_seen != 1)
       fail($sformatf("PLAN_END count %0d after 65,539 plan ends, wrapped %0d times", plan_end_count, wraps_seen));
+    note($sformatf("PLAN_END count %0d after 65,539 plan ends, wraps from 65,535 to 1: %0d", plan_end_count, wraps_seen));
   endtask
 
   initial begin
@@ -368,6 +379,8 @@
       end
     join_none
 
+    note($sformatf("corrector bench, clk period %0.3f ns", period_ns));
+
     // plan map, QP 30 in every word
     step(2);
     for (int c = 0; c < CTUS; c++) begin
diff -ruN a/tb/nrc_port_if.sv b/tb/nrc_port_if.sv
--- a/tb/nrc_port_if.sv	2026-12-25 11:04:27.835155667 +0000
+++ b/tb/nrc_port_if.sv	2026-12-25 11:04:31.594760854 +0000
@@ -98,10 +98,11 @@
     return reg_origin + real'(index) * reg_step;
   endfunction
 
-  // the number of the first clk edge later than `at`, counted in whole picoseconds
+  // The number of the first clk edge later than `at`, counted in whole picoseconds. They are
+  // rounded as reals, since $rtoi gives 32 bits, which end at 2.1 ms.
   function automatic longint clk_edge_after(realtime at);
-    longint since = longint'($rtoi((at - clk_origin) * 1000.0 + 0.5));
-    longint step = longint'($rtoi(clk_step * 1000.0 + 0.5));
+    longint since = longint'($floor((at - clk_origin) * 1000.0 + 0.5));
+    longint step = longint'($floor(clk_step * 1000.0 + 0.5));
     if (since < 0) return 0;
     return since / step + 1;
   endfunction
diff -ruN a/tb/nrc_tb.sv b/tb/nrc_tb.sv
--- a/tb/nrc_tb.sv	2026-12-25 11:04:31.573084437 +0000
+++ b/tb/nrc_tb.sv	2026-12-25 11:06:23.298093623 +0000
@@ -2032,7 +2032,7 @@
   endtask
 
   task automatic run_svf();
-    string path = "tests/cases/bist/bist.svf";
+    string path = {cases_folder(), "bist/bist.svf"};
     void'($value$plusargs("svf=%s", path));
     start_bench(1'b0);
     score.image.lose(REG_STATUS, port.cycle, 32'h1 << STATUS_BIST_ACTIVE);
@@ -2074,6 +2074,111 @@
       fail($sformatf("frame position %0d ended at DEVIATION 0x%08h, not at the limit", position, score.plan_ends[$].deviation));
   endtask
 
+  // host's plan end count
+  logic [15:0] host_count = 16'd0;
+  longint host_plans = 0;
+
+  // A host that counts plan ends adds the difference between two PLAN_END counts, modulo
+  // 65,535 once the count is nonzero, because the count skips 0 when it wraps.
+  task automatic host_plan_count(string what);
+    logic [31:0] data;
+    logic [15:0] count;
+    longint counted;
+    registers.read(REG_PLAN_END, data);
+    count = data[15:0];
+    counted = host_count == 0 ? longint'(count) : (longint'(count) - longint'(host_count) + 65535) % 65535;
+    host_plans += counted;
+    if (host_plans != score.plan_ends.size())
+      fail($sformatf("%s: PLAN_END count %0d after %0d gives %0d plan ends in all, the bench counted %0d",
+                     what, count, host_count, host_plans, score.plan_ends.size()));
+    note($sformatf("%s: PLAN_END count %0d, %0d plan ends since the count %0d (%0d modulo 65,536), %0d in all",
+                   what, count, counted, host_count, (longint'(count) - longint'(host_count) + 65536) % 65536, host_plans));
+    host_count = count;
+  endtask
+
+  // a frame of the wrap run; the bits of its bits_last report follow the frame's index
+  task automatic wrap_frame(int index, int frames);
+    int position = index % frame_total;
+    int frame = frame_number[position];
+    int ends = index + 1;
+    longint at;
+    if (ends >= 65533 || ends > frames - 4) quiet = 1'b0;
+    encoder.wait_plan(frame);
+    encoder.check_plan_registers();
+    encoder.sweep(frame, 1);
+    // the first read of this pairing read is served before the write of plan end 65,536
+    if (ends == 65536) begin
+      @(posedge reg_clk);
+      fork
+        registers.check_plan_end("pairing read across the write of plan end 65536", 1'b0);
+        begin
+          step(8);
+          encoder.report(frame, 0, longint'(index % 4096), 1'b1, at);
+        end
+      join
+      note($sformatf("pairing read across the write of plan end 65536: first PLAN_END read 0x%08h", registers.first_plan_end));
+    end else begin
+      encoder.report(frame, 0, longint'(index % 4096), 1'b1, at);
+    end
+    if (ends == 1 || ends == 30000 || ends == 60000 || ends >= 65534 || ends == frames) begin
+      registers.check_plan_end($sformatf("plan end %0d", ends));
+      host_plan_count($sformatf("plan end %0d", ends));
+    end
+    if (ends % 16384 == 0) note($sformatf("%0d plans ended by edge %0d", ends, port.cycle));
+  endtask
+
+  // the PLAN_END count from 65,535 to 1 and 2, outside the sign-off list
+  task automatic run_wrap();
+    int frames = 65537;
+    int blocks = 2;
+    longint first_edge;
+    realtime first_time;
+    void'($value$plusargs("wrap_frames=%d", frames));
+    void'($value$plusargs("wrap_blocks=%d", blocks));
+    if (frames < 1 || (blocks != 1 && blocks != 2)) begin
+      fail($sformatf("wrap run of %0d frames of %0d blocks: 1 or more frames of 1 or 2 blocks expected", frames, blocks));
+      finish_bench();
+    end
+    require_case(blocks == 1 ? "wrap_one" : "wrap");
+    start_bench(1'b1);
+    registers.apply_case_writes(0);
+    host_plan_count("before the first plan end");
+    quiet = 1'b1;
+    first_edge = port.cycle;
+    first_time = $realtime;
+    fork
+      // The frame-end block follows the first by 64 cycles. The drain ends once the
+      // accumulator is empty, which it still is while a short frame's first result is in the
+      // lanes, and the frame would then be fitted on a CTU word of zero. +wrap_blocks=1 sends
+      // such frames, of one block that carries both marks, and fails on the RTL of releases
+      // 2.0.2 and 2.1.
+      begin
+        for (int n = 0; n < frames; n++) begin
+          int position = n % frame_total;
+          if (blocks == 1) begin
+            stream.send_frame(position);
+          end else begin
+            stream.send_blocks(frame_first_block[position], frame_first_block[position], position);
+            step(64);
+            stream.send_blocks(frame_last_block[position], frame_last_block[position], position);
+          end
+        end
+      end
+      begin
+        for (int n = 0; n < frames && !encoder.halt; n++) wrap_frame(n, frames);
+      end
+    join
+    quiet = 1'b0;
+    check_counters();
+    if (score.plan_ends.size() != frames)
+      fail($sformatf("%0d plan ends after %0d frames", score.plan_ends.size(), frames));
+    if (host_plans != frames)
+      fail($sformatf("the host counted %0d plan ends of %0d", host_plans, frames));
+    note($sformatf("wrap run length: %0d cycles, %0d frames, %0d plan ends, %0.1f cycles a frame, %0.1f us",
+                   port.cycle - first_edge, frames, score.plan_ends.size(), real'(port.cycle - first_edge) / real'(frames),
+                   ($realtime - first_time) / 1000.0));
+  endtask
+
   function automatic real watchdog_us(string name);
     case (name)
       "workload": return 700.0;
@@ -2086,6 +2191,7 @@
       "restart": return 400.0;
       "regs": return 400.0;
       "dr8": return 500.0;
+      "wrap": return 60000.0;
       default: return 200.0;
     endcase
   endfunction
@@ -2133,6 +2239,7 @@
       "dr2": run_dr2();
       "restart": run_restart();
       "svf": run_svf();
+      "wrap": run_wrap();
       default: fail($sformatf("unknown test %s", test));
     endcase
     if (encoder.plan_checked.size() != score.plans_loaded)
diff -ruN a/tb/nrc_tb_pkg.sv b/tb/nrc_tb_pkg.sv
--- a/tb/nrc_tb_pkg.sv	2026-12-25 11:04:31.573694712 +0000
+++ b/tb/nrc_tb_pkg.sv	2026-12-25 11:04:31.595763053 +0000
@@ -20,7 +20,7 @@
   localparam logic [11:0] REG_SLOPE       = 12'h058;
   localparam logic [11:0] REG_SLOPE_RANGE = 12'h05C;
 
-  localparam logic [31:0] ID_VALUE = 32'h4E52_0200;
+  localparam logic [31:0] ID_VALUE = 32'h4E52_0201;
 
   // reg_ack is read high at the fifth reg_clk edge after the one that first samples reg_req,
   // and low at the fifth after the one that samples it low
@@ -52,7 +52,7 @@
   localparam logic [3:0] IR_BIST_STATUS  = 4'b0011;
   localparam logic [3:0] IR_BYPASS       = 4'b1111;
   localparam logic [3:0] IR_CAPTURE      = 4'b0101;
-  localparam logic [31:0] IDCODE_VALUE   = 32'h44E5_2001;
+  localparam logic [31:0] IDCODE_VALUE   = 32'h54E5_2001;
   localparam int BIST_STATUS_LENGTH      = 29;
   localparam int BIST_CYCLE_LIMIT        = 25000;
 
@@ -143,6 +143,9 @@
     $display("%0.3f ns %s", $realtime, message);
   endfunction
 
+  // per-frame notes off, in long runs
+  bit quiet = 1'b0;
+
   function automatic void finish_bench();
     if (errors == 0) begin
       $display("BENCH PASS");
@@ -264,6 +267,22 @@
     return 1'b1;
   endfunction
 
+  // The vectors are read from the tree that holds the bench's own sources, as the simulator
+  // was given their path, so a patched copy of the sources reads its own vectors.
+  function automatic string cases_folder();
+    string source = `__FILE__;
+    int cuts = 0;
+    for (int i = source.len() - 1; i >= 0; i--) begin
+      if (source[i] == "/") cuts++;
+      if (cuts == 2) begin
+        string folder = {source.substr(0, i), "tests/cases/"};
+        if (file_exists({folder, "README.rst"})) return folder;
+        break;
+      end
+    end
+    return "tests/cases/";
+  endfunction
+
   function automatic bit read_vectors(string path);
     if (!file_exists(path)) begin
       fail($sformatf("vector file %s cannot be read", path));
@@ -278,7 +297,7 @@
   endfunction
 
   function automatic bit load_case(string name);
-    string folder = {"tests/cases/", name, "/"};
+    string folder = {cases_folder(), name, "/"};
     int position = 0;
     int open = -1;
     setting_set_t shadow = SETTING_DEFAULT;
@@ -420,7 +439,7 @@
                        position, c, seen[63:36], seen[35:16], seen[15:0], expected[63:36], expected[35:16], expected[15:0]));
     end
     if (wrong > 4) fail($sformatf("frame position %0d: %0d of %0d CTU words differ", position, wrong, CTU_LIMIT));
-    if (wrong == 0) note($sformatf("CTU banks of frame position %0d: all %0d words as expected", position, CTU_LIMIT));
+    if (wrong == 0 && !quiet) note($sformatf("CTU banks of frame position %0d: all %0d words as expected", position, CTU_LIMIT));
   endfunction
 
   // the fitted model of every region against the case's, the rest of each word and every
@@ -438,7 +457,7 @@
                        position, r, seen, expected[30:20], $signed(expected[19:0])));
     end
     if (wrong > 4) fail($sformatf("frame position %0d: %0d of %0d region words differ", position, wrong, REGION_LIMIT));
-    if (wrong == 0) note($sformatf("region banks of frame position %0d: all %0d words as expected", position, REGION_LIMIT));
+    if (wrong == 0 && !quiet) note($sformatf("region banks of frame position %0d: all %0d words as expected", position, REGION_LIMIT));
   endfunction
 
   // samples of a block descriptor
@@ -469,7 +488,7 @@
   logic [63:0] lane_expected [4096];
 
   function automatic void check_generator();
-    string folder = "tests/cases/lane/";
+    string folder = {cases_folder(), "lane/"};
     int descriptors = 0;
     int blocks = 0;
     int directed;
@@ -1127,9 +1146,10 @@
           image.set(REG_GAP, at - 1, '1, at - plan.end_edge > 131071 ? 32'd131071 : 32'(at - plan.end_edge));
           image.set(REG_OFFSET, at - 1, '1, 32'(frame_offset[plan.position]));
           image.set(REG_PLAN_TOTAL, at - 1, '1, frame_total_register[plan.position]);
-          image.set(REG_FRAMES, at - 1, '1, 32'(16'(frames_planned)));
-          note($sformatf("plan of frame position %0d (frame %0d) loaded at edge %0d, %0d edges after its frame end",
-                         plan.position, plan.frame, at, at - plan.end_edge));
+          image.set(REG_FRAMES, at - 1, '1, {16'd0, 16'(frames_planned)});
+          if (!quiet)
+            note($sformatf("plan of frame position %0d (frame %0d) loaded at edge %0d, %0d edges after its frame end",
+                           plan.position, plan.frame, at, at - plan.end_edge));
         end
       end else if (ready !== 1'b1 && previous_ready === 1'b1) begin
         if (!in_reset_window(at)) image.set(REG_STATUS, at, 32'h10, '0);
@@ -1198,8 +1218,9 @@
       image.set(REG_PLAN_END, entry.written + 1, '1, entry.plan_end);
       applied_edge.delete();
       applied_dev.delete();
-      note($sformatf("plan of frame %0d ended at edge %0d by %s: DEVIATION 0x%08h, PLAN_END 0x%08h from edge %0d",
-                     plan.frame, at, cause, entry.deviation, entry.plan_end, entry.written));
+      if (!quiet)
+        note($sformatf("plan of frame %0d ended at edge %0d by %s: DEVIATION 0x%08h, PLAN_END 0x%08h from edge %0d",
+                       plan.frame, at, cause, entry.deviation, entry.plan_end, entry.written));
     endfunction
 
     // plan ends written before edge `limit`
diff -ruN a/tests/cases/README.rst b/tests/cases/README.rst
--- a/tests/cases/README.rst	2026-12-25 11:04:27.836066204 +0000
+++ b/tests/cases/README.rst	2026-12-25 11:06:33.419970661 +0000
@@ -224,6 +224,12 @@
                     ``dev`` to exactly 2**33 (delta +3). Region sums of frames 0
                     to 2.
 lane         --     297 blocks at ``probe_shift`` 0, 4 and 7.
+wrap         4      Frame numbers 0 to 3, each of two blocks of CTU 0 at the smallest
+                    geometry (1 x 1), with the budget that places frame 0 at offset 0.
+                    The bench's wrap run sends them over and over.
+wrap_one     4      The first block of each frame of ``wrap`` as a frame of its own,
+                    carrying both marks, with the budget that places frame 0 at
+                    offset 0.
 ============ ====== ================================================================
 
 
@@ -233,4 +239,4 @@
 ``bist/bist.svf`` is not written by the model's generator. It is the BIST test
 sequence for the tester, written by ``scripts/bist_svf.py`` (``make svf``) from
 the TAP register map of *Nickeline-RC test*, and the bench replays it in its
-svf run. It checks the IDCODE of release 2.0 (0x44E52001, version 4).
+svf run. It checks the IDCODE of release 2.1 (0x54E52001, version 5).
diff -ruN a/tests/cases/wrap/blocks.hex b/tests/cases/wrap/blocks.hex
--- a/tests/cases/wrap/blocks.hex	1970-01-01 00:00:00.000000000 +0000
+++ b/tests/cases/wrap/blocks.hex	2026-12-25 11:06:02.928058424 +0000
@@ -0,0 +1,10 @@
+// generated by model/gen_cases.py from the reference model, do not edit
+800085D4FD6E1156
+400085D4150748CF
+9000650CB7CD082F
+5000650C1EBBB0DE
+A000389C1041855F
+6000389C64AD82FA
+B0003BCC34337F8D
+70003BCCCDD9E908
+FFFFFFFFFFFFFFFF
diff -ruN a/tests/cases/wrap/config.hex b/tests/cases/wrap/config.hex
--- a/tests/cases/wrap/config.hex	1970-01-01 00:00:00.000000000 +0000
+++ b/tests/cases/wrap/config.hex	2026-12-25 11:06:02.928257767 +0000
@@ -0,0 +1,5 @@
+// generated by model/gen_cases.py from the reference model, do not edit
+0000004000000000
+00000048000000EB
+0000000400000001
+FFFFFFFFFFFFFFFF
diff -ruN a/tests/cases/wrap/corrector.hex b/tests/cases/wrap/corrector.hex
--- a/tests/cases/wrap/corrector.hex	1970-01-01 00:00:00.000000000 +0000
+++ b/tests/cases/wrap/corrector.hex	2026-12-25 11:06:02.930429339 +0000
@@ -0,0 +1,22 @@
+// generated by model/gen_cases.py from the reference model, do not edit
+1000000000000000
+300000000000001A
+3000000100000120
+20100000000000E0
+3000000000000120
+1100000000000000
+3100000000000015
+3100000100000120
+21100000000000DD
+3100000000000120
+1200000000000000
+3200000000000023
+3200000100000120
+22100000000000DC
+3200000000000120
+1300000000000000
+3300000000000014
+3300000100000120
+23100000000000EA
+3300000000000120
+FFFFFFFFFFFFFFFF
diff -ruN a/tests/cases/wrap/ctu_f0.hex b/tests/cases/wrap/ctu_f0.hex
--- a/tests/cases/wrap/ctu_f0.hex	1970-01-01 00:00:00.000000000 +0000
+++ b/tests/cases/wrap/ctu_f0.hex	2026-12-25 11:06:02.928684928 +0000
@@ -0,0 +1,2 @@
+// generated by model/gen_cases.py from the reference model, do not edit
+0001FB7000B60021
diff -ruN a/tests/cases/wrap/ctu_f1.hex b/tests/cases/wrap/ctu_f1.hex
--- a/tests/cases/wrap/ctu_f1.hex	1970-01-01 00:00:00.000000000 +0000
+++ b/tests/cases/wrap/ctu_f1.hex	2026-12-25 11:06:02.929161031 +0000
@@ -0,0 +1,2 @@
+// generated by model/gen_cases.py from the reference model, do not edit
+0000767000640002
diff -ruN a/tests/cases/wrap/ctu_f2.hex b/tests/cases/wrap/ctu_f2.hex
--- a/tests/cases/wrap/ctu_f2.hex	1970-01-01 00:00:00.000000000 +0000
+++ b/tests/cases/wrap/ctu_f2.hex	2026-12-25 11:06:02.929613710 +0000
@@ -0,0 +1,2 @@
+// generated by model/gen_cases.py from the reference model, do not edit
+0007D8B001E30062
diff -ruN a/tests/cases/wrap/ctu_f3.hex b/tests/cases/wrap/ctu_f3.hex
--- a/tests/cases/wrap/ctu_f3.hex	1970-01-01 00:00:00.000000000 +0000
+++ b/tests/cases/wrap/ctu_f3.hex	2026-12-25 11:06:02.930054086 +0000
@@ -0,0 +1,2 @@
+// generated by model/gen_cases.py from the reference model, do not edit
+0000726000600002
diff -ruN a/tests/cases/wrap/frames.hex b/tests/cases/wrap/frames.hex
--- a/tests/cases/wrap/frames.hex	1970-01-01 00:00:00.000000000 +0000
+++ b/tests/cases/wrap/frames.hex	2026-12-25 11:06:02.930202354 +0000
@@ -0,0 +1,18 @@
+// generated by model/gen_cases.py from the reference model, do not edit
+00000000000000E0
+00000000000000E0
+00000000000000F6
+00000000000000EB
+0001013B000000DD
+00000000000000DD
+00000000000000F2
+00000000000000EB
+00020208000000DC
+00000000000000DC
+00000000000000F1
+00000000000000EB
+0003033A000000EA
+00000000000000EA
+0000000000000100
+00000000000000EB
+FFFFFFFFFFFFFFFF
diff -ruN a/tests/cases/wrap/model_f0.hex b/tests/cases/wrap/model_f0.hex
--- a/tests/cases/wrap/model_f0.hex	1970-01-01 00:00:00.000000000 +0000
+++ b/tests/cases/wrap/model_f0.hex	2026-12-25 11:06:02.928554784 +0000
@@ -0,0 +1,2 @@
+// generated by model/gen_cases.py from the reference model, do not edit
+100FFE71
diff -ruN a/tests/cases/wrap/model_f1.hex b/tests/cases/wrap/model_f1.hex
--- a/tests/cases/wrap/model_f1.hex	1970-01-01 00:00:00.000000000 +0000
+++ b/tests/cases/wrap/model_f1.hex	2026-12-25 11:06:02.929020448 +0000
@@ -0,0 +1,2 @@
+// generated by model/gen_cases.py from the reference model, do not edit
+100FFFB7
diff -ruN a/tests/cases/wrap/model_f2.hex b/tests/cases/wrap/model_f2.hex
--- a/tests/cases/wrap/model_f2.hex	1970-01-01 00:00:00.000000000 +0000
+++ b/tests/cases/wrap/model_f2.hex	2026-12-25 11:06:02.929455584 +0000
@@ -0,0 +1,2 @@
+// generated by model/gen_cases.py from the reference model, do not edit
+100FFDED
diff -ruN a/tests/cases/wrap/model_f3.hex b/tests/cases/wrap/model_f3.hex
--- a/tests/cases/wrap/model_f3.hex	1970-01-01 00:00:00.000000000 +0000
+++ b/tests/cases/wrap/model_f3.hex	2026-12-25 11:06:02.929902251 +0000
@@ -0,0 +1,2 @@
+// generated by model/gen_cases.py from the reference model, do not edit
+100FFFB7
diff -ruN a/tests/cases/wrap/plan_f0.hex b/tests/cases/wrap/plan_f0.hex
--- a/tests/cases/wrap/plan_f0.hex	1970-01-01 00:00:00.000000000 +0000
+++ b/tests/cases/wrap/plan_f0.hex	2026-12-25 11:06:02.928417056 +0000
@@ -0,0 +1,2 @@
+// generated by model/gen_cases.py from the reference model, do not edit
+000000381A
diff -ruN a/tests/cases/wrap/plan_f1.hex b/tests/cases/wrap/plan_f1.hex
--- a/tests/cases/wrap/plan_f1.hex	1970-01-01 00:00:00.000000000 +0000
+++ b/tests/cases/wrap/plan_f1.hex	2026-12-25 11:06:02.928854336 +0000
@@ -0,0 +1,2 @@
+// generated by model/gen_cases.py from the reference model, do not edit
+0000003755
diff -ruN a/tests/cases/wrap/plan_f2.hex b/tests/cases/wrap/plan_f2.hex
--- a/tests/cases/wrap/plan_f2.hex	1970-01-01 00:00:00.000000000 +0000
+++ b/tests/cases/wrap/plan_f2.hex	2026-12-25 11:06:02.929326852 +0000
@@ -0,0 +1,2 @@
+// generated by model/gen_cases.py from the reference model, do not edit
+0000003723
diff -ruN a/tests/cases/wrap/plan_f3.hex b/tests/cases/wrap/plan_f3.hex
--- a/tests/cases/wrap/plan_f3.hex	1970-01-01 00:00:00.000000000 +0000
+++ b/tests/cases/wrap/plan_f3.hex	2026-12-25 11:06:02.929776094 +0000
@@ -0,0 +1,2 @@
+// generated by model/gen_cases.py from the reference model, do not edit
+0000003A94
diff -ruN a/tests/cases/wrap_one/blocks.hex b/tests/cases/wrap_one/blocks.hex
--- a/tests/cases/wrap_one/blocks.hex	1970-01-01 00:00:00.000000000 +0000
+++ b/tests/cases/wrap_one/blocks.hex	2026-12-25 11:06:02.931699631 +0000
@@ -0,0 +1,6 @@
+// generated by model/gen_cases.py from the reference model, do not edit
+C00085D4FD6E1156
+D000650CB7CD082F
+E000389C1041855F
+F0003BCC34337F8D
+FFFFFFFFFFFFFFFF
diff -ruN a/tests/cases/wrap_one/config.hex b/tests/cases/wrap_one/config.hex
--- a/tests/cases/wrap_one/config.hex	1970-01-01 00:00:00.000000000 +0000
+++ b/tests/cases/wrap_one/config.hex	2026-12-25 11:06:02.931829445 +0000
@@ -0,0 +1,5 @@
+// generated by model/gen_cases.py from the reference model, do not edit
+0000004000000000
+0000004800000074
+0000000400000001
+FFFFFFFFFFFFFFFF
diff -ruN a/tests/cases/wrap_one/corrector.hex b/tests/cases/wrap_one/corrector.hex
--- a/tests/cases/wrap_one/corrector.hex	1970-01-01 00:00:00.000000000 +0000
+++ b/tests/cases/wrap_one/corrector.hex	2026-12-25 11:06:02.933098364 +0000
@@ -0,0 +1,22 @@
+// generated by model/gen_cases.py from the reference model, do not edit
+1000000000000000
+300000000000001A
+3000000100000120
+201000000000006F
+3000000000000120
+1100000000000000
+3100000000000015
+3100000100000120
+211000000000006E
+3100000000000120
+1200000000000000
+3200000000000023
+3200000100000120
+2210000000000070
+3200000000000120
+1300000000000000
+3300000000000015
+3300000100000120
+231000000000006A
+3300000000000120
+FFFFFFFFFFFFFFFF
diff -ruN a/tests/cases/wrap_one/ctu_f0.hex b/tests/cases/wrap_one/ctu_f0.hex
--- a/tests/cases/wrap_one/ctu_f0.hex	1970-01-01 00:00:00.000000000 +0000
+++ b/tests/cases/wrap_one/ctu_f0.hex	2026-12-25 11:06:02.932100072 +0000
@@ -0,0 +1,2 @@
+// generated by model/gen_cases.py from the reference model, do not edit
+0000F780005A0010
diff -ruN a/tests/cases/wrap_one/ctu_f1.hex b/tests/cases/wrap_one/ctu_f1.hex
--- a/tests/cases/wrap_one/ctu_f1.hex	1970-01-01 00:00:00.000000000 +0000
+++ b/tests/cases/wrap_one/ctu_f1.hex	2026-12-25 11:06:02.932355020 +0000
@@ -0,0 +1,2 @@
+// generated by model/gen_cases.py from the reference model, do not edit
+00003CF000320001
diff -ruN a/tests/cases/wrap_one/ctu_f2.hex b/tests/cases/wrap_one/ctu_f2.hex
--- a/tests/cases/wrap_one/ctu_f2.hex	1970-01-01 00:00:00.000000000 +0000
+++ b/tests/cases/wrap_one/ctu_f2.hex	2026-12-25 11:06:02.932607634 +0000
@@ -0,0 +1,2 @@
+// generated by model/gen_cases.py from the reference model, do not edit
+0004051000F60031
diff -ruN a/tests/cases/wrap_one/ctu_f3.hex b/tests/cases/wrap_one/ctu_f3.hex
--- a/tests/cases/wrap_one/ctu_f3.hex	1970-01-01 00:00:00.000000000 +0000
+++ b/tests/cases/wrap_one/ctu_f3.hex	2026-12-25 11:06:02.932848666 +0000
@@ -0,0 +1,2 @@
+// generated by model/gen_cases.py from the reference model, do not edit
+0000395000300001
diff -ruN a/tests/cases/wrap_one/frames.hex b/tests/cases/wrap_one/frames.hex
--- a/tests/cases/wrap_one/frames.hex	1970-01-01 00:00:00.000000000 +0000
+++ b/tests/cases/wrap_one/frames.hex	2026-12-25 11:06:02.932963622 +0000
@@ -0,0 +1,18 @@
+// generated by model/gen_cases.py from the reference model, do not edit
+000000000000006F
+000000000000006F
+000000000000007A
+0000000000000074
+0001013B0000006E
+000000000000006E
+0000000000000079
+0000000000000074
+0002020800000070
+0000000000000070
+000000000000007B
+0000000000000074
+0003033B0000006A
+000000000000006A
+0000000000000075
+0000000000000074
+FFFFFFFFFFFFFFFF
diff -ruN a/tests/cases/wrap_one/model_f0.hex b/tests/cases/wrap_one/model_f0.hex
--- a/tests/cases/wrap_one/model_f0.hex	1970-01-01 00:00:00.000000000 +0000
+++ b/tests/cases/wrap_one/model_f0.hex	2026-12-25 11:06:02.932028949 +0000
@@ -0,0 +1,2 @@
+// generated by model/gen_cases.py from the reference model, do not edit
+100FFE79
diff -ruN a/tests/cases/wrap_one/model_f1.hex b/tests/cases/wrap_one/model_f1.hex
--- a/tests/cases/wrap_one/model_f1.hex	1970-01-01 00:00:00.000000000 +0000
+++ b/tests/cases/wrap_one/model_f1.hex	2026-12-25 11:06:02.932271965 +0000
@@ -0,0 +1,2 @@
+// generated by model/gen_cases.py from the reference model, do not edit
+100FFFA9
diff -ruN a/tests/cases/wrap_one/model_f2.hex b/tests/cases/wrap_one/model_f2.hex
--- a/tests/cases/wrap_one/model_f2.hex	1970-01-01 00:00:00.000000000 +0000
+++ b/tests/cases/wrap_one/model_f2.hex	2026-12-25 11:06:02.932539466 +0000
@@ -0,0 +1,2 @@
+// generated by model/gen_cases.py from the reference model, do not edit
+100FFDEB
diff -ruN a/tests/cases/wrap_one/model_f3.hex b/tests/cases/wrap_one/model_f3.hex
--- a/tests/cases/wrap_one/model_f3.hex	1970-01-01 00:00:00.000000000 +0000
+++ b/tests/cases/wrap_one/model_f3.hex	2026-12-25 11:06:02.932770489 +0000
@@ -0,0 +1,2 @@
+// generated by model/gen_cases.py from the reference model, do not edit
+100FFFB6
diff -ruN a/tests/cases/wrap_one/plan_f0.hex b/tests/cases/wrap_one/plan_f0.hex
--- a/tests/cases/wrap_one/plan_f0.hex	1970-01-01 00:00:00.000000000 +0000
+++ b/tests/cases/wrap_one/plan_f0.hex	2026-12-25 11:06:02.931951985 +0000
@@ -0,0 +1,2 @@
+// generated by model/gen_cases.py from the reference model, do not edit
+0000001BDA
diff -ruN a/tests/cases/wrap_one/plan_f1.hex b/tests/cases/wrap_one/plan_f1.hex
--- a/tests/cases/wrap_one/plan_f1.hex	1970-01-01 00:00:00.000000000 +0000
+++ b/tests/cases/wrap_one/plan_f1.hex	2026-12-25 11:06:02.932200310 +0000
@@ -0,0 +1,2 @@
+// generated by model/gen_cases.py from the reference model, do not edit
+0000001B95
diff -ruN a/tests/cases/wrap_one/plan_f2.hex b/tests/cases/wrap_one/plan_f2.hex
--- a/tests/cases/wrap_one/plan_f2.hex	1970-01-01 00:00:00.000000000 +0000
+++ b/tests/cases/wrap_one/plan_f2.hex	2026-12-25 11:06:02.932460668 +0000
@@ -0,0 +1,2 @@
+// generated by model/gen_cases.py from the reference model, do not edit
+0000001C23
diff -ruN a/tests/cases/wrap_one/plan_f3.hex b/tests/cases/wrap_one/plan_f3.hex
--- a/tests/cases/wrap_one/plan_f3.hex	1970-01-01 00:00:00.000000000 +0000
+++ b/tests/cases/wrap_one/plan_f3.hex	2026-12-25 11:06:02.932702632 +0000
@@ -0,0 +1,2 @@
+// generated by model/gen_cases.py from the reference model, do not edit
+0000001A95

diff --git a/tb/README.rst b/tb/README.rst
index 735f736..4d9e00c 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -31,6 +31,8 @@ file                    contents
                         bank models also write the bench's copies of the banks
 ``cells/*.v``           the kit clock gate, for Verilator runs outside sign-off
 ``xcheck_tb.sv``        the four-state check after reset
+``nrc_corrector_tb.sv`` the corrector alone, for plan ends that the block's
+                        ports cannot reach
 ======================= =====================================================
 
 The package must be compiled before ``nrc_tb.sv``. Sign-off reads the SRAM
@@ -49,9 +51,11 @@ Runs
 ----
 
 Each run is selected by ``+test=NAME``. The twelve runs of the sign-off list
-simulate 1,625 µs together, and took 10.8 s in the sign-off bench check on the
-RTL, dr1 (2.1 s), bist (2.0 s) and restart (1.2 s) being the longest. Most of
-dr8's 228 µs go to its stale reports.
+simulate 1,674 µs together, and took 9.6 to 12.3 s in four sign-off bench
+checks of the release 1.3 copy, with four runs at a time. No run took more
+than 2.0 s, and the resets run took 0.6 to 1.1 s. Most of dr8's 228 µs go to
+its stale reports, and 49 µs of the resets run go to the requests cut by
+``reg_rst_n``.
 
 ============ ========== ================================================================
 run          vectors    checks
@@ -86,7 +90,11 @@ resets       geometry   ``rst_n`` alone, ``reg_rst_n`` alone and a TMS reset alo
                         after a plan has ended (PLAN_END and DEVIATION read during
                         ``rst_n`` read 0, and ``reg_rst_n`` keeps them);
                         ``rst_n`` and ``reg_rst_n`` swept over 49 core cycles of a
-                        register read and of a write; ``rst_n`` at each beat of a
+                        register read and of a write; ``reg_rst_n`` at its minimum
+                        length in each ``reg_clk`` cycle of a read and of a counter
+                        clear, with ``reg_req`` held through the reset or dropped at
+                        it, also with ``rst_n`` and from random start states (see
+                        *Requests cut by reg_rst_n*); ``rst_n`` at each beat of a
                         block with QP requests and reports running; a frame after
                         each reset
 dr1          dr1        letterbox, black, colour bar and four-equal-points frames whose
@@ -142,13 +150,6 @@ svf          bist       the BIST file ``tests/cases/bist/bist.svf`` (or ``+svf=P
 ``+test=tap`` runs the TAP checks alone. It is not in the sign-off list, which
 allows twelve runs, because the bist run starts with the same checks.
 
-``+test=held_request`` holds a write request high through ``reg_rst_n``, which
-falls 0 to 11 ``reg_clk`` edges after the request rises, and requires
-``reg_ack`` to stay low for 40 edges after the reset, since a ``reg_req``
-still high when the reset ends must fall before the next request is served
-(*Nickeline-RC interface*, Register port). It is not in the sign-off list
-because it fails on the release 1.2 RTL (see *Results on the RTL*).
-
 The svf run reads the statements that the file uses and fails on any other:
 ``TRST OFF``, ``ENDIR IDLE``, ``ENDDR IDLE``, ``HIR``, ``HDR``, ``TIR`` and
 ``TDR`` of 0, ``FREQUENCY``, ``STATE RESET`` (five TCK cycles with TMS high)
@@ -277,6 +278,43 @@ checks after a release wait until the plan end has been written, so that
 the reads must show it. Before the first plan end and after ``rst_n`` both
 registers read 0.
 
+Requests cut by reg_rst_n
+-------------------------
+
+The resets run cuts register requests with ``reg_rst_n`` at its minimum length
+of four ``reg_clk`` cycles. The reset falls 1 ns after each ``reg_clk`` edge
+from the one that launches ``reg_req`` to the last one before ``reg_ack`` is
+read low again, 12 edges as measured on a read at the start of each sweep.
+Every placement is run for a read of ID and for a write of the clear-counters
+bit of CONTROL, and each of them with two hosts. The first holds ``reg_req``
+through the reset and for 40 edges after it, and the second drops it at the
+reset. The sweep is made with ``reg_rst_n`` alone, with ``rst_n`` falling
+within a ``clk`` cycle of it, and from random start states, 144 requests in
+all. A random start delays the request by 0 to 11 ``clk`` cycles behind up to
+two reads, and it draws whether ``rst_n`` comes too and how long the first
+host holds its request (1 to 40 edges).
+
+Stale reports are sent in every free slot while a case runs, and the bench
+keeps the edge of each. A clear leaves STALE counting only the reports after
+it, so STALE shows whether the write acted and when. After each case the bench
+checks the following:
+
+* ``reg_ack`` does not rise from the fifth edge after ``reg_rst_n`` falls
+  until the next request, whether the host holds its request or drops it.
+* STALE is not above the count of reports since the last clear, and not below
+  the count of reports from eight ``clk`` edges after ``reg_rst_n`` fell. A
+  clear served before the reset acts within a few edges of the pin, so a lower
+  count means that the write acted after the reset.
+* The write is dropped, and STALE counts every report, when ``reg_rst_n`` falls
+  before ``reg_req`` is first sampled, and whenever ``rst_n`` comes with it.
+* A write acknowledged before the reset has acted, so STALE counts no report
+  sent before the request. A read acknowledged before the reset returns ID.
+* The next requests (a write of PROBE and reads of STALE and PROBE, or a read
+  of ID) are acknowledged at the fifth ``reg_clk`` edge after the one that
+  samples ``reg_req``, and ``reg_ack`` is read low at the fifth edge after the
+  one that samples it low. PROBE reads back the written value.
+* A case whose handshake is still open after 120 edges fails the run.
+
 SRAM models
 -----------
 
@@ -326,11 +364,96 @@ are held and after they end. ``tools/xcheck.sh`` runs it on the RTL, or on the
 netlist named by ``NRC_XCHECK_NETLIST``, and exits with 1 on failure. With
 ``+no_tap_reset`` TMS stays low and the check must fail on ``tdo_en``.
 
+Corrector testbench
+-------------------
+
+``nrc_corrector_tb`` drives ``nrc_corrector`` alone, with the plan map wrapper
+and its macro model. It sets ``plan_load`` and ``release_plan`` at any edge,
+and it checks every change of the plan end figures against the edge, count,
+frame, release flag and deviation that it expects. It runs these cases:
+
+* A plan load 1 to 7 edges after a release by CONTROL, while three reports are
+  still in the update pipeline. From 1 to 5 edges the figures are written at
+  the load edge with the updates made before it, and from 6 edges on when the
+  last update has been made.
+* A release 1 to 9 edges after the ``bits_last`` report is accepted. Up to 6
+  edges later it ends the plan by CONTROL, and at 1 edge the report is stale.
+  At 7 edges it falls in the cycle of the report's update, and the plan counts
+  as ended by the report. Later ones end no plan.
+* 65 reports of no bits, 64 of them against the largest prediction that a plan
+  word holds, which bring ``dev`` to exactly -2**39. It must saturate at
+  -(2**39 - 1), so with ``rem`` at 2**40 the next answer is two QP steps down.
+* 65,539 plans released by CONTROL. The PLAN_END count must wrap from 65,535
+  to 0 and read 3 at the end.
+
+The sign-off runs reach none of these. In the block a plan load follows a
+release only after a plan write of at least 20 cycles (2,059 at the 8K
+geometry), while the update pipeline empties within 6 edges of the release.
+The release and the update of ``bits_last`` meet in one cycle only by
+chance, and the bench cannot tell that cycle from the ports. A planned CTU
+predicts at most 915,456 bits in any case, so -2**39 takes some 600,000
+reports, and the wrap takes 65,536 frames.
+
+The bench runs in the simulator outside the sign-off list, with
+``tools/bench_run.sh eco/release-1.3/corrector.json``, and simulates 180 µs.
+It failed, as it must, on four copies of the corrector: figures written only
+once the pipeline is empty, the release flag taken from the release input
+alone, the count held at 65,535, and bit 8 of the low deviation read as 1 in
+the test for -2**39.
+
 Results on the RTL
 ------------------
 
-All twelve runs of the present list, with the CTU and region bank checks, the
-plan end registers and the svf run, pass on the release 1.2 RTL in the
+All twelve runs of the present list pass on the release 1.3 RTL in the
+sign-off command's bench check of the release 1.3 copy. The figures are those
+of release 1.2, and the ID read and the IDCODE give 0x4E520103 and 0x34E52001.
+The corrector testbench passes on the release 1.3 RTL.
+
+The requests cut by ``reg_rst_n`` fail on the release 1.2 front end, which was
+run as the release 1.3 copy with the release 1.2 register block (its ID raised
+to 0x4E520103). Of the 72 cases in which the host holds its request, 70 fail.
+The other two are random starts whose host drops the request 2 and 3 edges
+after the reset, before it crosses again. A held request is served again after the
+reset, as described for release 1.2 below. A held write then clears the
+counters a second time (STALE reads 69 where 79 reports came after the reset
+fell, for example), and with ``rst_n`` a held write acts after the core reset.
+None of the 72 cases in which the host drops its request fails. On the release
+1.2 copy itself every ID read fails as well.
+
+======================================== ==============================================
+check on the release 1.3 copy            result
+======================================== ==============================================
+coverage                                 lines 98.4% (1,360 of 1,382), branches 97.6%
+                                         (601 of 616)
+mutants, patched units, default draw     29 of 30 (one proved equivalent), control 19
+                                         of 20 (one proved equivalent)
+======================================== ==============================================
+
+Mutant 27 of the draw, ``blocked`` cleared in the first cycle after the
+crossing reset, survived on release 1.2 and is now caught by the resets run.
+The request register is no longer reset, so a held request is still up at the
+core end when the crossing reset ends, and only ``blocked`` keeps it from
+being served again. The two survivors:
+
+====== ==================================== ==================================================
+mutant change                               reason
+====== ==================================== ==================================================
+9      ``dev_low[8]`` stuck at 1 in the     The sign-off runs cannot bring ``dev`` to exactly
+       test for a deviation of exactly      -2**39 (see *Corrector testbench*). The corrector
+       -2**39                               testbench does, and it fails on the same change
+                                            (QP 30 answered, 28 expected)
+90     ``reg_rdata`` loaded while           The read data change only when the core serves a
+       ``reg_ack`` is high                  request, and a new request may start only once
+                                            ``reg_ack`` is low. Both resets leave the read
+                                            data as they are, so only a host that breaks the
+                                            handshake could show it. Not proved
+====== ==================================== ==================================================
+
+Release 1.2
+~~~~~~~~~~~
+
+All twelve runs of the release 1.2 list, with the CTU and region bank checks,
+the plan end registers and the svf run, pass on the release 1.2 RTL in the
 sign-off command's bench check. No release 1.2 netlist has been simulated. The
 release 1.1 list passed on the synthesized and final netlists of layout run
 014 in the gate-level check, and the verification notes give those runs and
@@ -340,9 +463,9 @@ The four-state check passes on the release 1.2 RTL and fails with
 ``+no_tap_reset``. It passed on the placed and final netlists of release
 1.1.
 
-The held_request run fails on the release 1.2 RTL. For every placement of the
-reset, ``reg_ack`` rises 9 edges after ``reg_rst_n`` ends while ``reg_req`` is
-still held, so a write served before the reset is served again. The front
+The held_request run of the release 1.2 bench fails on the release 1.2 RTL.
+For every placement of the reset, ``reg_ack`` rises 9 edges after
+``reg_rst_n`` ends while ``reg_req`` is still held, so a write served before the reset is served again. The front
 end's reset clears its request register within four ``reg_clk`` edges, so the
 core end sees the request fall during the reset. Its block on a held request
 is then cleared in the first cycle after the crossing reset, and the held
diff --git a/tb/nrc_corrector_tb.sv b/tb/nrc_corrector_tb.sv
new file mode 100644
index 0000000..10d11b2
--- /dev/null
+++ b/tb/nrc_corrector_tb.sv
@@ -0,0 +1,398 @@
+module nrc_corrector_tb;
+  import nrc_tb_pkg::*;
+
+  localparam int CTUS = 8;
+  localparam real PERIOD = 0.909;
+  localparam real SKEW = PERIOD * 0.25;
+
+  bit trace = $test$plusargs("trace");
+
+  logic clk = 1'b0;
+  logic reset = 1'b1;
+
+  logic        qp_req_valid = 1'b0;
+  logic        qp_req_ready;
+  logic [10:0] qp_req_ctu = '0;
+  logic [1:0]  qp_req_frame = '0;
+  logic        qp_rsp_valid;
+  logic [5:0]  qp_rsp_qp;
+  logic        qp_rsp_fallback;
+  logic        qp_plan_ready;
+  logic [1:0]  qp_plan_frame;
+  logic        bits_valid = 1'b0;
+  logic        bits_ready;
+  logic [10:0] bits_ctu = '0;
+  logic [23:0] bits_count = '0;
+  logic [1:0]  bits_frame = '0;
+  logic        bits_last = 1'b0;
+  logic        plan_load = 1'b0;
+  logic [1:0]  load_frame = '0;
+  logic [43:0] load_total = 44'd1_000_000;
+  logic        plan_released;
+  logic        release_plan = 1'b0;
+  logic [15:0] stale_count;
+  logic [31:0] deviation;
+  logic [15:0] plan_end_count;
+  logic [1:0]  plan_end_frame;
+  logic        plan_end_released;
+
+  logic        corrector_ce;
+  logic [10:0] corrector_addr;
+  logic [38:0] plan_rdata;
+  logic        map_write = 1'b0;
+  logic [10:0] map_addr = '0;
+  logic [38:0] map_wdata = '0;
+
+  nrc_corrector u_corrector (
+    .clk               (clk),
+    .reset             (reset),
+    .qp_req_valid      (qp_req_valid),
+    .qp_req_ready      (qp_req_ready),
+    .qp_req_ctu        (qp_req_ctu),
+    .qp_req_frame      (qp_req_frame),
+    .qp_rsp_valid      (qp_rsp_valid),
+    .qp_rsp_qp         (qp_rsp_qp),
+    .qp_rsp_fallback   (qp_rsp_fallback),
+    .qp_plan_ready     (qp_plan_ready),
+    .qp_plan_frame     (qp_plan_frame),
+    .bits_valid        (bits_valid),
+    .bits_ready        (bits_ready),
+    .bits_ctu          (bits_ctu),
+    .bits_count        (bits_count),
+    .bits_frame        (bits_frame),
+    .bits_last         (bits_last),
+    .plan_ce           (corrector_ce),
+    .plan_addr         (corrector_addr),
+    .plan_rdata        (plan_rdata),
+    .plan_load         (plan_load),
+    .load_frame        (load_frame),
+    .load_total        (load_total),
+    .plan_released     (plan_released),
+    .release_plan      (release_plan),
+    .clear_counters    (1'b0),
+    .ctu_cols          (7'd4),
+    .ctu_rows          (7'd2),
+    .qp_min            (6'd4),
+    .qp_max            (6'd51),
+    .fallback_qp       (6'd32),
+    .stale_count       (stale_count),
+    .deviation         (deviation),
+    .plan_end_count    (plan_end_count),
+    .plan_end_frame    (plan_end_frame),
+    .plan_end_released (plan_end_released)
+  );
+
+  // the plan map as the block has it, written by the bench before the first plan
+  nrc_sram_plan u_plan_ram (
+    .clk        (clk),
+    .scan_mode  (1'b0),
+    .func_ce    (map_write | corrector_ce),
+    .func_we    (map_write),
+    .func_addr  (map_write ? map_addr : corrector_addr),
+    .func_wdata (map_wdata),
+    .bist_sel   (1'b0),
+    .bist_ce    (1'b0),
+    .bist_we    (1'b0),
+    .bist_addr  (11'd0),
+    .bist_wdata (39'd0),
+    .rdata      (plan_rdata)
+  );
+
+  initial begin
+    forever begin
+      #(PERIOD - 0.455) clk = 1'b1;
+      #(0.455) clk = 1'b0;
+    end
+  end
+
+  // read at an edge, the number of earlier edges
+  longint cycle = 0;
+  always @(posedge clk) cycle <= cycle + 1;
+
+  task automatic step(int cycles);
+    repeat (cycles) @(posedge clk);
+    #(SKEW);
+  endtask
+
+  // CTU 6 has the largest prediction that a plan word holds
+  function automatic longint pred(int ctu);
+    if (ctu == 6) return (longint'(1) << 33) - 1;
+    if (ctu == 7) return 64;
+    return longint'(5000 + 1000 * ctu);
+  endfunction
+
+  // plan ends as the registers must show them, each written at its edge
+  typedef struct {
+    longint written;
+    logic [15:0] count;
+    logic [1:0] frame;
+    logic released;
+    logic [31:0] deviation;
+  } plan_end_t;
+
+  plan_end_t expected [$];
+  logic [15:0] plan_ends = '0;
+  logic [1:0] frame = '0;
+  logic [15:0] count_seen = '0;
+  int ends_seen = 0;
+  int wraps_seen = 0;
+
+  always @(posedge clk) begin
+    if (reset) begin
+      count_seen = 16'd0;
+    end else if (plan_end_count !== count_seen) begin
+      plan_end_t e;
+      ends_seen++;
+      if (expected.size() == 0) begin
+        fail($sformatf("PLAN_END count moved to %0d at edge %0d with no plan end due", plan_end_count, cycle - 1));
+      end else begin
+        e = expected.pop_front();
+        if (cycle - 1 != e.written)
+          fail($sformatf("plan end %0d written at edge %0d, edge %0d expected", e.count, cycle - 1, e.written));
+        if (plan_end_count !== e.count || plan_end_frame !== e.frame || plan_end_released !== e.released)
+          fail($sformatf("plan end at edge %0d: count %0d frame %0d released %b, expected %0d, %0d and %b",
+                         cycle - 1, plan_end_count, plan_end_frame, plan_end_released, e.count, e.frame, e.released));
+        if (deviation !== e.deviation)
+          fail($sformatf("plan end %0d at edge %0d: DEVIATION 0x%08h, 0x%08h expected", e.count, cycle - 1, deviation, e.deviation));
+      end
+      if (count_seen == 16'hFFFF && plan_end_count === 16'h0000) wraps_seen++;
+      count_seen = plan_end_count;
+    end
+  end
+
+  function automatic void expect_end(longint written, bit released, longint dev);
+    plan_end_t e;
+    e.written = written;
+    e.count = plan_ends + 16'd1;
+    e.frame = frame;
+    e.released = released;
+    e.deviation = deviation_word(dev);
+    expected.push_back(e);
+    plan_ends = e.count;
+  endfunction
+
+  task automatic restart();
+    reset = 1'b1;
+    expected.delete();
+    plan_ends = '0;
+    step(4);
+    reset = 1'b0;
+    step(4);
+  endtask
+
+  // the input is sampled at the next edge, whose number is returned
+  task automatic load(int number, output longint at);
+    frame = 2'(number);
+    load_frame = frame;
+    plan_load = 1'b1;
+    @(posedge clk);
+    at = cycle;
+    #(SKEW);
+    plan_load = 1'b0;
+  endtask
+
+  task automatic release_at(output longint at);
+    release_plan = 1'b1;
+    @(posedge clk);
+    at = cycle;
+    #(SKEW);
+    release_plan = 1'b0;
+  endtask
+
+  task automatic report(int ctu, longint count, bit last, output longint at);
+    int waited = 0;
+    bits_ctu = 11'(ctu);
+    bits_count = 24'(count);
+    bits_frame = frame;
+    bits_last = last;
+    bits_valid = 1'b1;
+    at = -1;
+    while (at < 0 && waited < 100) begin
+      @(posedge clk);
+      if (bits_ready === 1'b1) at = cycle;
+      waited++;
+    end
+    if (at < 0) fail($sformatf("report for CTU %0d not taken in 100 cycles", ctu));
+    #(SKEW);
+    bits_valid = 1'b0;
+    bits_last = 1'b0;
+  endtask
+
+  task automatic settle(string what);
+    step(24);
+    if (expected.size() != 0)
+      fail($sformatf("%s: %0d plan ends still due, the next one at edge %0d", what, expected.size(), expected[0].written));
+    expected.delete();
+  endtask
+
+  // A report accepted at edge k reaches a plan that falls at edge f when k <= f - 2, and
+  // its update is made at edge k + 7. A plan load writes a pending plan end at its own edge,
+  // with the updates made before it.
+  task automatic capture_at_load(int gap);
+    longint at [3];
+    longint fall;
+    longint loaded;
+    longint dev = 0;
+    longint natural;
+    int ctus [3] = '{1, 4, 5};
+    longint counts [3] = '{9000, 2500, 70000};
+    restart();
+    load(1, loaded);
+    step(4);
+    for (int i = 0; i < 3; i++) report(ctus[i], counts[i], 1'b0, at[i]);
+    @(posedge clk);
+    #(SKEW);
+    release_at(fall);
+    if (fall != at[2] + 2) fail($sformatf("release at edge %0d, edge %0d expected", fall, at[2] + 2));
+    natural = at[2] + 8;
+    for (int i = 0; i < 3; i++)
+      if (at[i] + 7 < fall + gap) dev += counts[i] - pred(ctus[i]);
+    expect_end(fall + gap < natural ? fall + gap : natural, 1'b1, dev);
+    step(gap - 1);
+    load(2, loaded);
+    if (loaded != fall + gap) fail($sformatf("plan load at edge %0d, edge %0d expected", loaded, fall + gap));
+    settle($sformatf("plan load %0d edges after a release", gap));
+    if (trace) note($sformatf("plan load %0d edges after the release: DEVIATION 0x%08h", gap, deviation));
+  endtask
+
+  // The bits_last report is accepted at edge k and its update is made at edge k + 7. A release
+  // sampled at that edge leaves the plan ended by the report.
+  task automatic release_near_last(int lead);
+    longint first;
+    longint last;
+    longint fall;
+    longint loaded;
+    longint dev;
+    int stale_before;
+    restart();
+    load(3, loaded);
+    step(4);
+    report(2, 8000, 1'b0, first);
+    report(3, 20000, 1'b1, last);
+    stale_before = int'(stale_count);
+    if (lead < 7) begin
+      dev = 8000 - pred(2);
+      if (lead >= 2) dev += 20000 - pred(3);
+      expect_end(lead >= 2 ? last + 8 : first + 8, 1'b1, dev);
+    end else begin
+      expect_end(last + 8, 1'b0, 8000 - pred(2) + 20000 - pred(3));
+    end
+    step(lead - 1);
+    release_at(fall);
+    if (fall != last + lead) fail($sformatf("release at edge %0d, edge %0d expected", fall, last + lead));
+    settle($sformatf("release %0d edges after the bits_last report", lead));
+    if (lead < 2 && int'(stale_count) != stale_before + 1)
+      fail($sformatf("release %0d edge after the bits_last report: STALE %0d, the report must be stale", lead, stale_count));
+  endtask
+
+  // the answer to a request, read five edges after the one that accepts it
+  task automatic answer(int ctu, output logic [5:0] qp, output logic fallback);
+    longint at = -1;
+    int waited = 0;
+    qp_req_ctu = 11'(ctu);
+    qp_req_frame = frame;
+    qp_req_valid = 1'b1;
+    while (at < 0 && waited < 100) begin
+      @(posedge clk);
+      if (qp_req_ready === 1'b1) at = cycle;
+      waited++;
+    end
+    #(SKEW);
+    qp_req_valid = 1'b0;
+    if (at < 0) fail($sformatf("request for CTU %0d not accepted in 100 cycles", ctu));
+    while (cycle < at + 6) @(posedge clk);
+    if (qp_rsp_valid !== 1'b1) fail($sformatf("no answer to the request for CTU %0d accepted at edge %0d", ctu, at));
+    qp = qp_rsp_qp;
+    fallback = qp_rsp_fallback;
+    #(SKEW);
+  endtask
+
+  // Reports of no bits, 64 against the largest prediction and one against 64 bits, bring dev
+  // to exactly -2**39, which saturates at -(2**39 - 1). rem is then 2**40, so delta is -2.
+  task automatic deviation_floor();
+    longint loaded;
+    longint fall;
+    longint at;
+    longint dev = 0;
+    longint rem;
+    logic [5:0] qp;
+    logic fallback;
+    int expected;
+    restart();
+    load_total = 44'(3) << 39;
+    rem = longint'(load_total);
+    load(0, loaded);
+    step(4);
+    for (int i = 0; i <= 64; i++) begin
+      int ctu = i < 64 ? 6 : 7;
+      report(ctu, 0, 1'b0, at);
+      dev -= pred(ctu);
+      if (dev < -DEV_LIMIT) dev = -DEV_LIMIT;
+      rem = rem > pred(ctu) ? rem - pred(ctu) : 0;
+    end
+    step(8);
+    answer(0, qp, fallback);
+    expected = clamp(30 + steer(dev, rem), 4, 51);
+    if (fallback !== 1'b0 || int'(qp) != expected)
+      fail($sformatf("dev at -(2**39 - 1) and rem %0d: qp %0d fallback %b, qp %0d expected", rem, qp, fallback, expected));
+    expect_end(cycle + 1, 1'b1, dev);
+    release_at(fall);
+    settle("dev at its floor");
+    load_total = 44'd1_000_000;
+  endtask
+
+  // 65,536 plans released by CONTROL, and three more: the count wraps to 0
+  task automatic wrap_count();
+    longint loaded;
+    longint fall;
+    restart();
+    for (int n = 0; n < 65539; n++) begin
+      load(n % 4, loaded);
+      expect_end(loaded + 2, 1'b1, 0);
+      release_at(fall);
+      step(1);
+      if (n == 65535 && plan_end_count !== 16'h0000)
+        fail($sformatf("PLAN_END count %0d after 65,536 plan ends, 0 expected", plan_end_count));
+    end
+    settle("65,539 plans");
+    if (plan_end_count !== 16'd3 || wraps_seen != 1)
+      fail($sformatf("PLAN_END count %0d after 65,539 plan ends, wrapped %0d times", plan_end_count, wraps_seen));
+  endtask
+
+  initial begin
+    fork
+      begin
+        #(400_000.0);
+        fail("watchdog: the corrector bench still running after 400 us");
+        finish_bench();
+      end
+    join_none
+
+    // plan map, QP 30 in every word
+    step(2);
+    for (int c = 0; c < CTUS; c++) begin
+      map_write = 1'b1;
+      map_addr = 11'(c);
+      map_wdata = {33'(pred(c)), 6'd30};
+      step(1);
+    end
+    map_write = 1'b0;
+    reset = 1'b0;
+    step(8);
+
+    note("a plan load while a release waits for its reports");
+    for (int gap = 1; gap <= 7; gap++) capture_at_load(gap);
+
+    note("a release around the update of the bits_last report");
+    for (int lead = 1; lead <= 9; lead++) release_near_last(lead);
+
+    note("a deviation of exactly -2**39");
+    deviation_floor();
+
+    note("the PLAN_END count wraps");
+    wrap_count();
+    note($sformatf("%0d plan ends checked", ends_seen));
+    finish_bench();
+  end
+
+endmodule
diff --git a/tb/nrc_port_if.sv b/tb/nrc_port_if.sv
index b1450bf..7b1526a 100644
--- a/tb/nrc_port_if.sv
+++ b/tb/nrc_port_if.sv
@@ -67,6 +67,14 @@ interface nrc_port_if (
   realtime clk_edge_time = 0.0;
 
   always @(posedge clk) clk_edge_time = $realtime;
+
+  // whether now is the time of a clk edge, taken or still to come in this time step
+  real period = 0.909;
+
+  function automatic bit at_clk_edge();
+    realtime since = $realtime - clk_edge_time;
+    return since < 0.0005 || since > period - 0.0005;
+  endfunction
   always @(posedge clk) cycle <= cycle + 1;
   always @(posedge reg_clk) reg_cycle <= reg_cycle + 1;
   always @(posedge tck) tck_cycle <= tck_cycle + 1;
diff --git a/tb/nrc_tb.sv b/tb/nrc_tb.sv
index d7a7905..4820620 100644
--- a/tb/nrc_tb.sv
+++ b/tb/nrc_tb.sv
@@ -221,9 +221,12 @@ module nrc_tb;
   endfunction
 
   task automatic register_reset(int cycles, bit hold_request = 1'b0);
-    longint edge0;
     @(posedge reg_clk);
-    edge0 = port.reg_cycle;
+    register_reset_from(port.reg_cycle, cycles, hold_request);
+  endtask
+
+  // called in the time step of reg_clk edge edge0
+  task automatic register_reset_from(longint edge0, int cycles, bit hold_request);
     #(1.0);
     port.reg_rst_n = 1'b0;
     reg_reset_edge = edge0;
@@ -1056,6 +1059,191 @@ module nrc_tb;
     end
   endtask
 
+  // stale reports in every free slot until the encoder is halted, with their edges
+  longint stale_at [$];
+
+  task automatic send_stale_reports();
+    longint at;
+    int ctu = 0;
+    while (!encoder.halt) begin
+      encoder.report(3, ctu, 100, 1'b0, at);
+      if (at >= 0) stale_at.push_back(at);
+      ctu = (ctu + 1) % 2048;
+    end
+  endtask
+
+  function automatic int reports_after(longint edge0);
+    int count = 0;
+    foreach (stale_at[i])
+      if (stale_at[i] > edge0) count++;
+    return count;
+  endfunction
+
+  task automatic check_latency(string what);
+    int rise = int'(registers.ack_reg_edge - registers.sample_reg_edge);
+    int fall = int'(registers.clear_reg_edge - registers.ack_reg_edge - 1);
+    if (registers.clear_reg_edge < 0)
+      fail($sformatf("%s: reg_ack did not fall", what));
+    else if (rise != ACK_EDGES || fall != ACK_EDGES)
+      fail($sformatf("%s: reg_ack read high %0d edges after reg_req was sampled and low %0d edges after it was sampled low, %0d expected",
+                     what, rise, fall, ACK_EDGES));
+  endtask
+
+  int cut_total = 0;
+  int cut_answered = 0;
+
+  // A request is cut by reg_rst_n at its minimum length, falling `lead` reg_clk edges after the
+  // request rises, and by rst_n too when `core` is set. The holding host keeps reg_req up for
+  // `hold_edges` edges after the reset, the other drops it at the reset. The write is a counter
+  // clear made while stale reports run, so STALE shows whether it acted, and when.
+  task automatic cut_request(bit write, bit hold, int lead, bit core, int hold_edges, int delay, int reads);
+    string what = $sformatf("read cut %0d edges in by reg_rst_n", lead);
+    logic [11:0] address = write ? REG_CONTROL : REG_ID;
+    logic [31:0] data;
+    longint raise_cycle;
+    longint fall_cycle = -1;
+    bit fallen = 1'b0;
+    bit risen = 1'b0;
+    bit answered = 1'b0;
+    int late_acks = 0;
+    int stale_none;
+    logic [31:0] probe = 32'((cut_total + 1) % 8);
+
+    if (write) what = $sformatf("write cut %0d edges in by reg_rst_n", lead);
+    if (core) what = {what, " and rst_n"};
+    if (hold) what = $sformatf("%s, held %0d edges after it", what, hold_edges);
+    else what = {what, ", dropped at it"};
+
+    if (write) registers.write(REG_CONTROL, CONTROL_CLEAR);
+    stale_at.delete();
+    encoder.halt = 1'b0;
+    fork
+      send_stale_reports();
+      begin
+        step(24 + delay);
+        for (int i = 0; i < reads; i++) registers.read(i % 2 ? REG_STALE : REG_STATUS, data);
+        @(posedge reg_clk);
+        raise_cycle = port.cycle;
+        fork
+          begin
+            longint edge0 = port.reg_cycle;
+            repeat (lead) @(posedge reg_clk);
+            fork
+              register_reset_from(edge0 + lead, register_reset_cycles(), hold);
+              begin
+                #(1.0);
+                fallen = 1'b1;
+                fall_cycle = port.cycle;
+                if (core) core_reset(8);
+              end
+            join
+            risen = 1'b1;
+          end
+          begin
+            int edges = 0;
+            int after = 0;
+            bit dropped = 1'b0;
+            logic previous = 1'b0;
+            #(port.reg_skew);
+            port.reg_we = write;
+            port.reg_addr = address;
+            port.reg_wdata = CONTROL_CLEAR;
+            port.reg_req = 1'b1;
+            while (!(risen && dropped && after >= (hold ? hold_edges : 0) + 12 && port.reg_ack === 1'b0)) begin
+              @(posedge reg_clk);
+              edges++;
+              if (port.reg_ack === 1'b1) begin
+                if (!fallen || port.reg_cycle <= reg_reset_edge + 4) begin
+                  if (!write && !answered && port.reg_rdata !== ID_VALUE)
+                    fail($sformatf("%s: ID read 0x%08h", what, port.reg_rdata));
+                  answered = 1'b1;
+                end else if (previous !== 1'b1) begin
+                  late_acks++;
+                end
+              end
+              previous = port.reg_ack;
+              if (risen) after++;
+              if (fallen && !hold) dropped = 1'b1;
+              if (!dropped && (hold ? risen && after >= hold_edges : port.reg_ack === 1'b1)) begin
+                #(port.reg_skew);
+                port.reg_req = 1'b0;
+                dropped = 1'b1;
+              end
+              if (edges == 120) begin
+                fail($sformatf("%s: handshake still open after 120 reg_clk edges", what));
+                break;
+              end
+            end
+          end
+        join
+        encoder.halt = 1'b1;
+      end
+    join
+    encoder.halt = 1'b0;
+    if (late_acks > 0)
+      fail($sformatf("%s: reg_ack rose %0d times after the reset, with no new request", what, late_acks));
+    cut_total++;
+    if (answered) cut_answered++;
+    stale_none = score.stale;
+    step(16);
+
+    // the next request
+    if (write) begin
+      registers.write(REG_PROBE, probe);
+      check_latency($sformatf("%s: PROBE write after it", what));
+      registers.read(REG_STALE, data);
+      check_latency($sformatf("%s: STALE read after it", what));
+      // A clear served before the reset acts within a few clk edges of the pin, so every report
+      // from eight edges after it must count. Without a clear, STALE counts them all.
+      if (data[15:0] > stale_none)
+        fail($sformatf("%s: STALE reads %0d, above the %0d stale reports since the last clear", what, data[15:0], stale_none));
+      if ((core || lead == 0) && data[15:0] != stale_none)
+        fail($sformatf("%s: STALE reads %0d, the write must be dropped and leave %0d", what, data[15:0], stale_none));
+      if (data[15:0] < reports_after(fall_cycle + 8))
+        fail($sformatf("%s: STALE reads %0d, %0d stale reports came after the reset fell, so the clear acted after it",
+                       what, data[15:0], reports_after(fall_cycle + 8)));
+      if (answered && data[15:0] > reports_after(raise_cycle))
+        fail($sformatf("%s: STALE reads %0d after the write was acknowledged, at most %0d expected", what, data[15:0], reports_after(raise_cycle)));
+      registers.expect_value(REG_PROBE, probe, 32'h7, $sformatf("%s: PROBE", what));
+    end else begin
+      registers.expect_value(REG_ID, ID_VALUE, '1, $sformatf("%s: ID read after it", what));
+      check_latency($sformatf("%s: ID read after it", what));
+    end
+    if (score.trace) note($sformatf("%s: acknowledged before the reset %0d, %0d stale reports", what, answered, stale_at.size()));
+  endtask
+
+  // every reg_clk cycle of a read and a write, from the rise of reg_req to the fall of reg_ack
+  task automatic sweep_cut_requests(bit core, bit random_start);
+    random_source draw = new(60 + 2 * int'(random_start) + int'(core));
+    logic [31:0] data;
+    int length;
+    registers.read(REG_ID, data);
+    check_latency("ID read before the requests cut by reg_rst_n");
+    length = int'(registers.clear_reg_edge - registers.sample_reg_edge) + 1;
+    if (score.loaded) fail("a plan is loaded before the requests cut by reg_rst_n");
+    cut_total = 0;
+    cut_answered = 0;
+    for (int write = 0; write < 2; write++)
+      for (int lead = 0; lead < length; lead++)
+        for (int hold = 0; hold < 2; hold++) begin
+          // drawn one by one, since the order in which arguments are evaluated is left open
+          bit with_core = core;
+          int hold_edges = 40;
+          int delay = 0;
+          int reads = 0;
+          if (random_start) begin
+            with_core = draw.range(0, 1);
+            hold_edges = draw.range(1, 40);
+            delay = draw.range(0, 11);
+            reads = draw.range(0, 2);
+          end
+          cut_request(write, hold, lead, with_core, hold_edges, delay, reads);
+        end
+    note($sformatf("%0d requests cut over %0d reg_clk cycles, %0d of them acknowledged before the front end's reset",
+                   cut_total, length, cut_answered));
+    registers.write(REG_CONTROL, CONTROL_CLEAR);
+  endtask
+
   // a frame and encoder traffic cut by a reset at a chosen beat
   task automatic cut_traffic(int beat, bit both);
     bit stop = 1'b0;
@@ -1173,6 +1361,13 @@ module nrc_tb;
     sweep_register_access(1'b0, 1'b0);
     sweep_register_access(1'b0, 1'b1);
 
+    note("reg_rst_n over a register request, the request held or dropped");
+    sweep_cut_requests(1'b0, 1'b0);
+    note("reg_rst_n and rst_n over a register request");
+    sweep_cut_requests(1'b1, 1'b0);
+    note("reg_rst_n over a register request from random start states");
+    sweep_cut_requests(1'b0, 1'b1);
+
     note("rst_n swept over the stream, QP and report handshakes");
     for (int j = 0; j < 6; j++) begin
       cut_traffic(j % 4, 1'b0);
@@ -1438,36 +1633,6 @@ module nrc_tb;
     stream.send_blocks(last - 2, last, position);
   endtask
 
-  // A write request is held high through reg_rst_n, which falls 0 to 11 reg_clk edges after the
-  // request rises, so before and after the write is served. A reg_req still high when the reset
-  // ends must fall before the next request is served, so reg_ack must stay low until it falls.
-  task automatic run_held_request();
-    start_bench(1'b1);
-    for (int lead = 0; lead < 12; lead++) begin
-      int acknowledged = -1;
-      @(posedge reg_clk);
-      #(port.reg_skew);
-      port.reg_we = 1'b1;
-      port.reg_addr = REG_BUDGET;
-      port.reg_wdata = 32'(1000 + lead);
-      port.reg_req = 1'b1;
-      repeat (lead) @(posedge reg_clk);
-      register_reset(register_reset_cycles(), 1'b1);
-      for (int edges = 1; edges <= 40 && acknowledged < 0; edges++) begin
-        @(posedge reg_clk);
-        if (edges > 5 && port.reg_ack === 1'b1) acknowledged = edges;
-      end
-      if (acknowledged >= 0)
-        fail($sformatf("reset %0d reg_clk edges into a write: reg_ack rose %0d edges after reg_rst_n ended, with reg_req held since before the reset",
-                       lead, acknowledged));
-      #(port.reg_skew);
-      port.reg_req = 1'b0;
-      while (port.reg_ack !== 1'b0) @(posedge reg_clk);
-      repeat (8) @(posedge reg_clk);
-      registers.expect_value(REG_ID, ID_VALUE, '1, "ID after a request held through reg_rst_n");
-    end
-  endtask
-
   // svf replay
   int svf_statements = 0;
   int svf_scans = 0;
@@ -1721,6 +1886,7 @@ module nrc_tb;
     limit = watchdog_us(test);
     void'($value$plusargs("watchdog_us=%f", limit));
     port.skew = period_ns * 0.25;
+    port.period = period_ns;
     for (int i = 0; i < FRAME_LIMIT; i++) plan_edge[i] = -1;
 
     random = new(0);
@@ -1754,7 +1920,6 @@ module nrc_tb;
       "dr2": run_dr2();
       "restart": run_restart();
       "svf": run_svf();
-      "held_request": run_held_request();
       default: fail($sformatf("unknown test %s", test));
     endcase
     if (encoder.plan_checked.size() != score.plans_loaded)
diff --git a/tb/nrc_tb_pkg.sv b/tb/nrc_tb_pkg.sv
index 7834211..1c1fa78 100644
--- a/tb/nrc_tb_pkg.sv
+++ b/tb/nrc_tb_pkg.sv
@@ -20,7 +20,11 @@ package nrc_tb_pkg;
   localparam logic [11:0] REG_SLOPE       = 12'h058;
   localparam logic [11:0] REG_SLOPE_RANGE = 12'h05C;
 
-  localparam logic [31:0] ID_VALUE = 32'h4E52_0102;
+  localparam logic [31:0] ID_VALUE = 32'h4E52_0103;
+
+  // reg_ack is read high at the fifth reg_clk edge after the one that first samples reg_req,
+  // and low at the fifth after the one that samples it low
+  localparam int ACK_EDGES = 5;
 
   localparam logic [31:0] CONTROL_COMMIT  = 32'h1;
   localparam logic [31:0] CONTROL_RELEASE = 32'h2;
@@ -48,7 +52,7 @@ package nrc_tb_pkg;
   localparam logic [3:0] IR_BIST_STATUS  = 4'b0011;
   localparam logic [3:0] IR_BYPASS       = 4'b1111;
   localparam logic [3:0] IR_CAPTURE      = 4'b0101;
-  localparam logic [31:0] IDCODE_VALUE   = 32'h24E5_2001;
+  localparam logic [31:0] IDCODE_VALUE   = 32'h34E5_2001;
   localparam int BIST_STATUS_LENGTH      = 29;
   localparam int BIST_CYCLE_LIMIT        = 25000;
 
@@ -1143,6 +1147,9 @@ package nrc_tb_pkg;
     realtime ack_time;
     longint request_edge;
     longint ack_edge;
+    longint sample_reg_edge;
+    longint ack_reg_edge;
+    longint clear_reg_edge;
     longint accesses;
     logic [31:0] first_plan_end;
 
@@ -1169,6 +1176,8 @@ package nrc_tb_pkg;
       port.reg_wdata = data;
       port.reg_req = 1'b1;
       request_edge = port.cycle;
+      sample_reg_edge = port.reg_cycle;
+      clear_reg_edge = -1;
       if (write && {address[11:2], 2'b00} == REG_CONTROL) begin
         if (data[1] && score.loaded) score.register_release = 1'b1;
         if (data[2]) begin
@@ -1193,6 +1202,7 @@ package nrc_tb_pkg;
         rdata = port.reg_rdata;
         ack_time = $realtime;
         ack_edge = port.cycle;
+        ack_reg_edge = port.reg_cycle;
         accesses++;
         if (write) settings.write(address, data);
         if (score.trace) note($sformatf("register %s 0x%03h: 0x%08h", write ? "write" : "read", address, write ? data : rdata));
@@ -1202,7 +1212,11 @@ package nrc_tb_pkg;
       waited = 0;
       while (done && !abort) begin
         @(posedge port.reg_clk);
-        if (abort || port.reg_ack === 1'b0) break;
+        if (abort) break;
+        if (port.reg_ack === 1'b0) begin
+          clear_reg_edge = port.reg_cycle;
+          break;
+        end
         waited++;
         if (waited == timeout) begin
           fail($sformatf("reg_ack stays high %0d reg_clk cycles after reg_req fell (0x%03h)", timeout, address));
@@ -1328,6 +1342,9 @@ package nrc_tb_pkg;
 
     task request(int frame, int ctu, output longint at);
       int waited = 0;
+      // A start in the time step of a clk edge, as after a register access, races the port
+      // register, which may take the request at that edge or the next. It waits for the skew.
+      if (port.at_clk_edge()) #(port.skew);
       port.qp_req_frame = 2'(frame);
       port.qp_req_ctu = 11'(ctu);
       port.qp_req_valid = 1'b1;
@@ -1350,6 +1367,7 @@ package nrc_tb_pkg;
 
     task report(int frame, int ctu, longint count, bit last, output longint at);
       int waited = 0;
+      if (port.at_clk_edge()) #(port.skew);
       port.bits_frame = 2'(frame);
       port.bits_ctu = 11'(ctu);
       port.bits_count = 24'(count);
diff --git a/tests/cases/README.rst b/tests/cases/README.rst
index f43392a..cad352a 100644
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -233,4 +233,4 @@ BIST sequence
 ``bist/bist.svf`` is not written by the model's generator. It is the BIST test
 sequence for the tester, written by ``scripts/bist_svf.py`` (``make svf``) from
 the TAP register map of *Nickeline-RC test*, and the bench replays it in its
-svf run. It checks the IDCODE of release 1.2 (0x24E52001, version 2).
+svf run. It checks the IDCODE of release 1.3 (0x34E52001, version 3).

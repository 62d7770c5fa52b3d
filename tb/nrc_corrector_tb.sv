module nrc_corrector_tb;
  import nrc_tb_pkg::*;

  localparam int CTUS = 8;

  real period_ns = 0.909;
  real skew = 0.909 * 0.25;

  bit trace = $test$plusargs("trace");

  logic clk = 1'b0;
  logic reset = 1'b1;

  logic        qp_req_valid = 1'b0;
  logic        qp_req_ready;
  logic [10:0] qp_req_ctu = '0;
  logic [1:0]  qp_req_frame = '0;
  logic        qp_rsp_valid;
  logic [5:0]  qp_rsp_qp;
  logic        qp_rsp_fallback;
  logic        qp_plan_ready;
  logic [1:0]  qp_plan_frame;
  logic        bits_valid = 1'b0;
  logic        bits_ready;
  logic [10:0] bits_ctu = '0;
  logic [23:0] bits_count = '0;
  logic [1:0]  bits_frame = '0;
  logic        bits_last = 1'b0;
  logic        plan_load = 1'b0;
  logic [1:0]  load_frame = '0;
  logic [43:0] load_total = 44'd1_000_000;
  logic        plan_released;
  logic        release_plan = 1'b0;
  logic [15:0] stale_count;
  logic [31:0] deviation;
  logic [15:0] plan_end_count;
  logic [1:0]  plan_end_frame;
  logic        plan_end_released;

  logic        corrector_ce;
  logic [10:0] corrector_addr;
  logic [38:0] plan_rdata;
  logic        map_write = 1'b0;
  logic [10:0] map_addr = '0;
  logic [38:0] map_wdata = '0;

  nrc_corrector u_corrector (
    .clk               (clk),
    .reset             (reset),
    .qp_req_valid      (qp_req_valid),
    .qp_req_ready      (qp_req_ready),
    .qp_req_ctu        (qp_req_ctu),
    .qp_req_frame      (qp_req_frame),
    .qp_rsp_valid      (qp_rsp_valid),
    .qp_rsp_qp         (qp_rsp_qp),
    .qp_rsp_fallback   (qp_rsp_fallback),
    .qp_plan_ready     (qp_plan_ready),
    .qp_plan_frame     (qp_plan_frame),
    .bits_valid        (bits_valid),
    .bits_ready        (bits_ready),
    .bits_ctu          (bits_ctu),
    .bits_count        (bits_count),
    .bits_frame        (bits_frame),
    .bits_last         (bits_last),
    .plan_ce           (corrector_ce),
    .plan_addr         (corrector_addr),
    .plan_rdata        (plan_rdata),
    .plan_load         (plan_load),
    .load_frame        (load_frame),
    .load_total        (load_total),
    .plan_released     (plan_released),
    .release_plan      (release_plan),
    .clear_counters    (1'b0),
    .ctu_cols          (7'd4),
    .ctu_rows          (7'd2),
    .qp_min            (6'd4),
    .qp_max            (6'd51),
    .fallback_qp       (6'd32),
    .stale_count       (stale_count),
    .deviation         (deviation),
    .plan_end_count    (plan_end_count),
    .plan_end_frame    (plan_end_frame),
    .plan_end_released (plan_end_released)
  );

  // the plan map as the block has it, written by the bench before the first plan
  nrc_sram_plan u_plan_ram (
    .clk        (clk),
    .scan_mode  (1'b0),
    .func_ce    (map_write | corrector_ce),
    .func_we    (map_write),
    .func_addr  (map_write ? map_addr : corrector_addr),
    .func_wdata (map_wdata),
    .bist_sel   (1'b0),
    .bist_ce    (1'b0),
    .bist_we    (1'b0),
    .bist_addr  (11'd0),
    .bist_wdata (39'd0),
    .rdata      (plan_rdata)
  );

  initial begin
    real high;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.909;
    skew = period_ns * 0.25;
    high = real'($rtoi(period_ns * 500.0 + 0.5)) / 1000.0;
    forever begin
      #(period_ns - high) clk = 1'b1;
      #(high) clk = 1'b0;
    end
  end

  // read at an edge, the number of earlier edges
  longint cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  task automatic step(int cycles);
    repeat (cycles) @(posedge clk);
    #(skew);
  endtask

  // CTU 6 has the largest prediction that a plan word holds
  function automatic longint pred(int ctu);
    if (ctu == 6) return (longint'(1) << 33) - 1;
    if (ctu == 7) return 64;
    return longint'(5000 + 1000 * ctu);
  endfunction

  // plan ends as the registers must show them, each written at its edge
  typedef struct {
    longint written;
    logic [15:0] count;
    logic [1:0] frame;
    logic released;
    logic [31:0] deviation;
  } plan_end_t;

  plan_end_t expected [$];
  longint plan_ends = 0;
  logic [1:0] frame = '0;
  logic [15:0] count_seen = '0;
  int ends_seen = 0;
  int wraps_seen = 0;

  always @(posedge clk) begin
    if (reset) begin
      count_seen = 16'd0;
    end else if (plan_end_count !== count_seen) begin
      plan_end_t e;
      ends_seen++;
      if (expected.size() == 0) begin
        fail($sformatf("PLAN_END count moved to %0d at edge %0d with no plan end due", plan_end_count, cycle - 1));
      end else begin
        e = expected.pop_front();
        if (cycle - 1 != e.written)
          fail($sformatf("plan end %0d written at edge %0d, edge %0d expected", e.count, cycle - 1, e.written));
        if (plan_end_count !== e.count || plan_end_frame !== e.frame || plan_end_released !== e.released)
          fail($sformatf("plan end at edge %0d: count %0d frame %0d released %b, expected %0d, %0d and %b",
                         cycle - 1, plan_end_count, plan_end_frame, plan_end_released, e.count, e.frame, e.released));
        if (deviation !== e.deviation)
          fail($sformatf("plan end %0d at edge %0d: DEVIATION 0x%08h, 0x%08h expected", e.count, cycle - 1, deviation, e.deviation));
      end
      if (count_seen == 16'hFFFF && plan_end_count === 16'h0001) wraps_seen++;
      count_seen = plan_end_count;
    end
  end

  function automatic void expect_end(longint written, bit released, longint dev);
    plan_end_t e;
    e.written = written;
    e.count = nrc_tb_pkg::plan_end_count(plan_ends + 1);
    e.frame = frame;
    e.released = released;
    e.deviation = deviation_word(dev);
    expected.push_back(e);
    plan_ends++;
  endfunction

  task automatic restart();
    reset = 1'b1;
    expected.delete();
    plan_ends = 0;
    step(4);
    reset = 1'b0;
    step(4);
  endtask

  // the input is sampled at the next edge, whose number is returned
  task automatic load(int number, output longint at);
    frame = 2'(number);
    load_frame = frame;
    plan_load = 1'b1;
    @(posedge clk);
    at = cycle;
    #(skew);
    plan_load = 1'b0;
  endtask

  task automatic release_at(output longint at);
    release_plan = 1'b1;
    @(posedge clk);
    at = cycle;
    #(skew);
    release_plan = 1'b0;
  endtask

  task automatic report(int ctu, longint count, bit last, output longint at);
    int waited = 0;
    bits_ctu = 11'(ctu);
    bits_count = 24'(count);
    bits_frame = frame;
    bits_last = last;
    bits_valid = 1'b1;
    at = -1;
    while (at < 0 && waited < 100) begin
      @(posedge clk);
      if (bits_ready === 1'b1) at = cycle;
      waited++;
    end
    if (at < 0) fail($sformatf("report for CTU %0d not taken in 100 cycles", ctu));
    #(skew);
    bits_valid = 1'b0;
    bits_last = 1'b0;
  endtask

  task automatic settle(string what);
    step(24);
    if (expected.size() != 0)
      fail($sformatf("%s: %0d plan ends still due, the next one at edge %0d", what, expected.size(), expected[0].written));
    expected.delete();
  endtask

  // A report accepted at edge k reaches a plan that falls at edge f when k <= f - 2, and
  // its update is made at edge k + 7. A plan load writes a pending plan end at its own edge,
  // with the updates made before it.
  task automatic capture_at_load(int gap);
    longint at [3];
    longint fall;
    longint loaded;
    longint dev = 0;
    longint natural;
    int ctus [3] = '{1, 4, 5};
    longint counts [3] = '{9000, 2500, 70000};
    restart();
    load(1, loaded);
    step(4);
    for (int i = 0; i < 3; i++) report(ctus[i], counts[i], 1'b0, at[i]);
    @(posedge clk);
    #(skew);
    release_at(fall);
    if (fall != at[2] + 2) fail($sformatf("release at edge %0d, edge %0d expected", fall, at[2] + 2));
    natural = at[2] + 8;
    for (int i = 0; i < 3; i++)
      if (at[i] + 7 < fall + gap) dev += counts[i] - pred(ctus[i]);
    expect_end(fall + gap < natural ? fall + gap : natural, 1'b1, dev);
    step(gap - 1);
    load(2, loaded);
    if (loaded != fall + gap) fail($sformatf("plan load at edge %0d, edge %0d expected", loaded, fall + gap));
    settle($sformatf("plan load %0d edges after a release", gap));
    if (trace) note($sformatf("plan load %0d edges after the release: DEVIATION 0x%08h", gap, deviation));
  endtask

  // The bits_last report is accepted at edge k and its update is made at edge k + 7. A release
  // sampled at that edge leaves the plan ended by the report.
  task automatic release_near_last(int lead);
    longint first;
    longint last;
    longint fall;
    longint loaded;
    longint dev;
    int stale_before;
    restart();
    load(3, loaded);
    step(4);
    report(2, 8000, 1'b0, first);
    report(3, 20000, 1'b1, last);
    stale_before = int'(stale_count);
    if (lead < 7) begin
      dev = 8000 - pred(2);
      if (lead >= 2) dev += 20000 - pred(3);
      expect_end(lead >= 2 ? last + 8 : first + 8, 1'b1, dev);
    end else begin
      expect_end(last + 8, 1'b0, 8000 - pred(2) + 20000 - pred(3));
    end
    step(lead - 1);
    release_at(fall);
    if (fall != last + lead) fail($sformatf("release at edge %0d, edge %0d expected", fall, last + lead));
    settle($sformatf("release %0d edges after the bits_last report", lead));
    if (lead < 2 && int'(stale_count) != stale_before + 1)
      fail($sformatf("release %0d edge after the bits_last report: STALE %0d, the report must be stale", lead, stale_count));
  endtask

  // the answer to a request, read five edges after the one that accepts it
  task automatic answer(int ctu, output logic [5:0] qp, output logic fallback);
    longint at = -1;
    int waited = 0;
    qp_req_ctu = 11'(ctu);
    qp_req_frame = frame;
    qp_req_valid = 1'b1;
    while (at < 0 && waited < 100) begin
      @(posedge clk);
      if (qp_req_ready === 1'b1) at = cycle;
      waited++;
    end
    #(skew);
    qp_req_valid = 1'b0;
    if (at < 0) fail($sformatf("request for CTU %0d not accepted in 100 cycles", ctu));
    while (cycle < at + 6) @(posedge clk);
    if (qp_rsp_valid !== 1'b1) fail($sformatf("no answer to the request for CTU %0d accepted at edge %0d", ctu, at));
    qp = qp_rsp_qp;
    fallback = qp_rsp_fallback;
    #(skew);
  endtask

  // Reports of no bits, 64 against the largest prediction and one against 64 bits, bring dev
  // to exactly -2**39, which saturates at -(2**39 - 1). rem is then 2**40, so delta is -2.
  task automatic deviation_floor();
    longint loaded;
    longint fall;
    longint at;
    longint dev = 0;
    longint rem;
    logic [5:0] qp;
    logic fallback;
    int expected;
    restart();
    load_total = 44'(3) << 39;
    rem = longint'(load_total);
    load(0, loaded);
    step(4);
    for (int i = 0; i <= 64; i++) begin
      int ctu = i < 64 ? 6 : 7;
      report(ctu, 0, 1'b0, at);
      dev -= pred(ctu);
      if (dev < -DEV_LIMIT) dev = -DEV_LIMIT;
      rem = rem > pred(ctu) ? rem - pred(ctu) : 0;
    end
    step(8);
    answer(0, qp, fallback);
    expected = clamp(30 + steer(dev, rem), 4, 51);
    if (fallback !== 1'b0 || int'(qp) != expected)
      fail($sformatf("dev at -(2**39 - 1) and rem %0d: qp %0d fallback %b, qp %0d expected", rem, qp, fallback, expected));
    expect_end(cycle + 1, 1'b1, dev);
    release_at(fall);
    settle("dev at its floor");
    load_total = 44'd1_000_000;
  endtask

  // 65,539 plans released by CONTROL: the count goes from 65,535 to 1, skipping 0, and reads 4
  task automatic wrap_count();
    longint loaded;
    longint fall;
    logic [15:0] after [int];
    after[65534] = 16'hFFFE;
    after[65535] = 16'hFFFF;
    after[65536] = 16'h0001;
    after[65537] = 16'h0002;
    restart();
    for (int n = 0; n < 65539; n++) begin
      load(n % 4, loaded);
      expect_end(loaded + 2, 1'b1, 0);
      release_at(fall);
      step(1);
      if (after.exists(n + 1) && plan_end_count !== after[n + 1])
        fail($sformatf("PLAN_END count %0d after %0d plan ends, %0d expected", plan_end_count, n + 1, after[n + 1]));
    end
    settle("65,539 plans");
    if (plan_end_count !== 16'd4 || wraps_seen != 1)
      fail($sformatf("PLAN_END count %0d after 65,539 plan ends, wrapped %0d times", plan_end_count, wraps_seen));
    note($sformatf("PLAN_END count %0d after 65,539 plan ends, wraps from 65,535 to 1: %0d", plan_end_count, wraps_seen));
  endtask

  initial begin
    fork
      begin
        #(400_000.0);
        fail("watchdog: the corrector bench still running after 400 us");
        finish_bench();
      end
    join_none

    note($sformatf("corrector bench, clk period %0.3f ns", period_ns));

    // plan map, QP 30 in every word
    step(2);
    for (int c = 0; c < CTUS; c++) begin
      map_write = 1'b1;
      map_addr = 11'(c);
      map_wdata = {33'(pred(c)), 6'd30};
      step(1);
    end
    map_write = 1'b0;
    reset = 1'b0;
    step(8);

    note("a plan load while a release waits for its reports");
    for (int gap = 1; gap <= 7; gap++) capture_at_load(gap);

    note("a release around the update of the bits_last report");
    for (int lead = 1; lead <= 9; lead++) release_near_last(lead);

    note("a deviation of exactly -2**39");
    deviation_floor();

    note("the PLAN_END count wraps");
    wrap_count();
    note($sformatf("%0d plan ends checked", ends_seen));
    finish_bench();
  end

endmodule

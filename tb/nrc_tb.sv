module nrc_tb;
  import nrc_tb_pkg::*;

  real period_ns = 0.909;
  string test = "workload";

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic tck = 1'b0;

  nrc_port_if port (.clk(clk), .reg_clk(reg_clk), .tck(tck));

  nickeline_rc dut (
    .clk             (clk),
    .rst_n           (port.rst_n),
    .smp_valid       (port.smp_valid),
    .smp_ready       (port.smp_ready),
    .smp_data        (port.smp_data),
    .smp_mark        (port.smp_mark),
    .qp_req_valid    (port.qp_req_valid),
    .qp_req_ready    (port.qp_req_ready),
    .qp_req_ctu      (port.qp_req_ctu),
    .qp_req_frame    (port.qp_req_frame),
    .qp_rsp_valid    (port.qp_rsp_valid),
    .qp_rsp_qp       (port.qp_rsp_qp),
    .qp_rsp_fallback (port.qp_rsp_fallback),
    .qp_plan_ready   (port.qp_plan_ready),
    .qp_plan_frame   (port.qp_plan_frame),
    .bits_valid      (port.bits_valid),
    .bits_ready      (port.bits_ready),
    .bits_ctu        (port.bits_ctu),
    .bits_count      (port.bits_count),
    .bits_frame      (port.bits_frame),
    .bits_last       (port.bits_last),
    .reg_clk         (reg_clk),
    .reg_rst_n       (port.reg_rst_n),
    .reg_req         (port.reg_req),
    .reg_we          (port.reg_we),
    .reg_addr        (port.reg_addr),
    .reg_wdata       (port.reg_wdata),
    .reg_ack         (port.reg_ack),
    .reg_rdata       (port.reg_rdata),
    .tck             (tck),
    .tms             (port.tms),
    .tdi             (port.tdi),
    .tdo             (port.tdo),
    .tdo_en          (port.tdo_en),
    .scan_mode       (port.scan_mode),
    .scan_en         (port.scan_en),
    .scan_in         (port.scan_in),
    .scan_out        (port.scan_out)
  );

  // clocks: the core period comes from the command line, the others are fixed
  initial begin
    real high;
    real low;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.909;
    high = real'($rtoi(period_ns * 500.0 + 0.5)) / 1000.0;
    low = period_ns - high;
    forever begin
      #(low) clk = 1'b1;
      #(high) clk = 1'b0;
    end
  end

  initial begin
    #1.3;
    forever begin
      reg_clk = 1'b1;
      #2.0 reg_clk = 1'b0;
      #2.0;
    end
  end

  initial begin
    #7.1;
    forever begin
      if (port.tck_enable !== 1'b1) begin
        @(port.tck_enable);
      end else begin
        tck = 1'b1;
        #10.0 tck = 1'b0;
        #10.0;
      end
    end
  end

  random_source random;
  settings_model settings;
  answer_scoreboard score;
  stream_driver stream;
  register_driver registers;
  encoder_driver encoder;
  tap_driver tap;

  longint plan_edge [FRAME_LIMIT];
  int plans_seen = 0;

  // core ports
  always @(posedge clk) begin
    longint s;
    s = port.cycle;
    if (s >= 4 && score != null) begin
      score.plan_seen(s, port.qp_plan_ready, port.qp_plan_frame);
      // the clear that follows the plan load writes the CTU banks from this edge on,
      // and the bank copy still holds the words of the edges before it
      if (score.plans_loaded != plans_seen) begin
        plans_seen = score.plans_loaded;
        plan_edge[score.loaded_position] = s;
        if (ctu_listed[score.loaded_position]) check_ctu_banks(score.loaded_position);
        check_region_banks(score.loaded_position);
      end
      if (port.bits_valid === 1'b1 && port.bits_ready === 1'b1)
        score.report_accepted(s, int'(port.bits_frame), int'(port.bits_ctu), longint'(port.bits_count), port.bits_last);
      if (port.qp_req_valid === 1'b1 && port.qp_req_ready === 1'b1)
        score.request_accepted(s, int'(port.qp_req_frame), int'(port.qp_req_ctu));
      score.response_seen(s, port.qp_rsp_valid, port.qp_rsp_qp, port.qp_rsp_fallback);
      check_core_ready(s);
    end
  end

  logic previous_bits_ready = 1'b0;

  function automatic void check_core_ready(longint s);
    if (s >= score.reset_edge + 5 && (score.in_reset || s <= score.rise_edge + 4)) begin
      if (port.smp_ready !== 1'b0 || port.qp_req_ready !== 1'b0 || port.bits_ready !== 1'b0)
        fail($sformatf("ready not low at edge %0d, %0d edges after rst_n fell (smp %b qp %b bits %b)",
                       s, s - score.reset_edge, port.smp_ready, port.qp_req_ready, port.bits_ready));
      if (port.qp_plan_ready !== 1'b0)
        fail($sformatf("qp_plan_ready is %b at edge %0d during the core reset", port.qp_plan_ready, s));
    end else begin
      if (port.qp_req_ready !== 1'b1)
        fail($sformatf("qp_req_ready is %b at edge %0d, out of reset (last rst_n rose after edge %0d)",
                       port.qp_req_ready, s, score.rise_edge));
      if ($isunknown({port.smp_ready, port.bits_ready}))
        fail($sformatf("smp_ready %b bits_ready %b at edge %0d", port.smp_ready, port.bits_ready, s));
      if (port.bits_ready === 1'b1 && previous_bits_ready === 1'b1)
        fail($sformatf("bits_ready high in two cycles running at edge %0d", s));
    end
    previous_bits_ready = port.bits_ready;
  endfunction

  // register port
  longint reg_reset_edge = -1;
  longint reg_rise_edge = -100;
  bit reg_in_reset = 1'b1;
  logic previous_ack = 1'b0;
  logic previous_req = 1'b0;

  always @(posedge reg_clk) begin
    longint s;
    s = port.reg_cycle;
    if (s >= reg_reset_edge + 5 && (reg_in_reset || s <= reg_rise_edge + 5)) begin
      if (port.reg_ack !== 1'b0)
        fail($sformatf("reg_ack is %b at reg_clk edge %0d, %0d edges after reg_rst_n fell", port.reg_ack, s, s - reg_reset_edge));
    end else if (s >= 4) begin
      if (port.reg_ack !== 1'b0 && port.reg_ack !== 1'b1)
        fail($sformatf("reg_ack is %b at reg_clk edge %0d", port.reg_ack, s));
      if (port.reg_ack === 1'b1 && previous_ack !== 1'b1 && previous_req !== 1'b1 && s > reg_reset_edge + 4)
        fail($sformatf("reg_ack rose at reg_clk edge %0d with no request", s));
    end
    previous_ack = port.reg_ack;
    previous_req = port.reg_req;
  end

  // tap: tdo_en only in the shift states, tdo and tdo_en change only with the falling edge
  tap_state_t tap_seen = STATE_UNKNOWN;
  int tap_high_run = 0;
  realtime last_tck_fall = 0.0;
  realtime tdo_change [$];

  always @(negedge tck) last_tck_fall = $realtime;

  always @(port.tdo or port.tdo_en) begin
    if (tap_seen != STATE_UNKNOWN) tdo_change.push_back($realtime);
  end

  always @(posedge tck) begin
    foreach (tdo_change[i])
      if (tdo_change[i] < last_tck_fall || tdo_change[i] > last_tck_fall + 0.5)
        fail($sformatf("tdo or tdo_en changed at %0.3f ns, the last falling TCK edge was at %0.3f ns", tdo_change[i], last_tck_fall));
    tdo_change.delete();
    if (tap_seen != STATE_UNKNOWN) begin
      logic shifting;
      shifting = tap_seen == SHIFT_IR || tap_seen == SHIFT_DR;
      if (port.tdo_en !== shifting)
        fail($sformatf("tdo_en is %b in TAP state %s", port.tdo_en, tap_seen.name()));
    end
    tap_high_run = port.tms === 1'b1 ? tap_high_run + 1 : 0;
    tap_seen = tap_high_run >= 5 ? TEST_LOGIC_RESET : tap_next(tap_seen, port.tms);
  end

  // resets
  task automatic core_reset(int cycles);
    longint edge0;
    @(posedge clk);
    edge0 = port.cycle;
    #(period_ns * 0.3);
    port.rst_n = 1'b0;
    score.core_reset_fall(edge0);
    stream.core_reset();
    fork
      begin
        while (port.cycle < edge0 + 5) @(posedge clk);
        score.core_reset_effective();
        settings.reset();
      end
    join_none
    repeat (cycles) @(posedge clk);
    edge0 = port.cycle;
    #(period_ns * 0.3);
    port.rst_n = 1'b1;
    score.core_reset_rise(edge0);
  endtask

  function automatic int register_reset_cycles();
    int cycles = 4;
    while (4.0 * cycles < 8.0 * period_ns) cycles++;
    return cycles;
  endfunction

  task automatic register_reset(int cycles, bit hold_request = 1'b0);
    @(posedge reg_clk);
    register_reset_from(port.reg_cycle, cycles, hold_request);
  endtask

  // called in the time step of reg_clk edge edge0
  task automatic register_reset_from(longint edge0, int cycles, bit hold_request);
    #(1.0);
    port.reg_rst_n = 1'b0;
    reg_reset_edge = edge0;
    reg_in_reset = 1'b1;
    registers.abort = 1'b1;
    if (!hold_request) port.reg_req = 1'b0;
    repeat (cycles) @(posedge reg_clk);
    edge0 = port.reg_cycle;
    #(1.0);
    port.reg_rst_n = 1'b1;
    reg_rise_edge = edge0;
    reg_in_reset = 1'b0;
    while (registers.busy > 0) @(posedge reg_clk);
    registers.abort = 1'b0;
  endtask

  task automatic start_bench(bit tap_reset);
    score.core_reset_fall(-1);
    fork
      // The TAP powers up in any state, and its walk to Test-Logic-Reset can pass Update-DR and
      // write BIST_CONTROL. With the TMS reset, rst_n stays low until four clk edges after the
      // sixth tck edge, so the BIST start history takes that level in reset, as the chip must do.
      begin
        repeat (16) @(posedge clk);
        if (tap_reset) while (port.tck_cycle < 6) @(posedge clk);
        repeat (4) @(posedge clk);
        score.core_reset_rise(port.cycle);
        #(period_ns * 0.3);
        port.rst_n = 1'b1;
      end
      begin
        repeat (6) @(posedge reg_clk);
        reg_rise_edge = port.reg_cycle;
        #(1.0);
        port.reg_rst_n = 1'b1;
        reg_in_reset = 1'b0;
      end
      if (tap_reset) tap.reset();
    join
    repeat (4) @(posedge clk);
    #(port.skew);
  endtask

  task automatic step(int cycles);
    repeat (cycles) @(posedge clk);
    #(port.skew);
  endtask

  // common flows
  bit config_done [FRAME_LIMIT];

  // the whole case: settings written while the frame before is measured, the script alongside
  task automatic run_case();
    for (int p = 0; p < FRAME_LIMIT; p++) config_done[p] = 1'b0;
    registers.apply_case_writes(0);
    config_done[0] = 1'b1;
    fork
      begin
        for (int p = 1; p < frame_total; p++) begin
          while (!stream.start_seen[p - 1]) @(posedge clk);
          registers.apply_case_writes(p);
          config_done[p] = 1'b1;
        end
      end
      begin
        for (int p = 0; p < frame_total; p++) begin
          while (!config_done[p]) @(posedge clk);
          stream.send_blocks(p == 0 ? 0 : frame_last_block[p - 1] + 1, frame_last_block[p], p);
        end
      end
      encoder.run_script();
    join
  endtask

  // spreads each final pass of the script over the next frame's first pass
  task automatic pace_script(int cycles_per_block);
    int section = -1;
    int events = 0;
    for (int i = 0; i <= script_total; i++) begin
      if (i == script_total || script_word[i][63:60] == 4'd1) begin
        if (section >= 0 && section + 1 < frame_total && events > 0) begin
          int blocks = frame_last_block[section + 1] - frame_first_block[section + 1] + 1;
          encoder.section_pace[section] = blocks * cycles_per_block / events - 6;
          if (encoder.section_pace[section] < 0) encoder.section_pace[section] = 0;
        end
        section++;
        events = 0;
      end else if (script_word[i][63:60] == 4'd2 || script_word[i][63:60] == 4'd3) begin
        events++;
      end
    end
  endtask

  task automatic check_all_planned(int expected_plans);
    if (score.plans_loaded != expected_plans)
      fail($sformatf("%0d plans loaded, %0d expected", score.plans_loaded, expected_plans));
    if (ctu_checks != expected_plans)
      fail($sformatf("the CTU banks were checked at %0d of %0d plan loads", ctu_checks, expected_plans));
    if (region_checks != expected_plans)
      fail($sformatf("the region banks were checked at %0d of %0d plan loads", region_checks, expected_plans));
    if (score.expected.size() != 0)
      fail($sformatf("%0d measured frames never got a plan", score.expected.size()));
  endtask

  task automatic check_counters();
    registers.expect_value(REG_STALE, 32'(score.stale), 32'hFFFF, "STALE");
    registers.expect_value(REG_FRAMES, 32'(score.frames_planned), 32'hFFFF, "FRAMES");
  endtask

  // one frame at its case settings, coded and released by the bench's encoder
  task automatic plain_frame(int position, bit release_plan);
    registers.program_settings(case_settings[position]);
    run_frame(position, release_plan);
  endtask

  task automatic run_frame(int position, bit release_plan);
    fork
      stream.send_frame(position);
      begin
        encoder.wait_plan(frame_number[position]);
        encoder.check_plan_registers();
        encoder.sweep(frame_number[position], ctu_count(case_settings[position]));
        encoder.code_frame(frame_number[position], ctu_count(case_settings[position]), 0, release_plan, 10);
        if (release_plan) registers.check_plan_end($sformatf("plan end of frame position %0d", position));
      end
    join
  endtask

  task automatic finish_frame(int position);
    encoder.wait_plan(frame_number[position]);
    encoder.check_plan_registers();
    encoder.sweep(frame_number[position], ctu_count(case_settings[position]));
    encoder.code_frame(frame_number[position], ctu_count(case_settings[position]), 0, 1'b1, 10);
    registers.check_plan_end($sformatf("plan end of frame position %0d", position));
  endtask

  task automatic require_case(string name);
    if (!load_case(name)) begin
      fail($sformatf("case %s could not be loaded", name));
      finish_bench();
    end
  endtask

  // watch STATUS while a frame runs: BIST must stay idle
  bit bist_watch = 1'b0;

  task automatic watch_bist_idle(string what);
    logic [31:0] data;
    while (bist_watch) begin
      registers.read(REG_STATUS, data);
      if (data[STATUS_BIST_ACTIVE] !== 1'b0) begin
        fail($sformatf("%s: STATUS 0x%08h shows BIST active", what, data));
        break;
      end
      step(200);
    end
  endtask

  // runs
  task automatic run_workload();
    int last;
    require_case("workload");
    check_generator();
    start_bench(1'b1);
    pace_script(8);
    run_case();
    check_all_planned(frame_total);
    check_counters();
    last = frame_total - 1;
    for (int p = 0; p < frame_total; p++)
      note($sformatf("frame position %0d: %0d samples in %0d edges (%0.3f Gsample/s), gap %0d edges",
                     p, stream.sample_count[p], stream.end_edge[p] - stream.start_edge[p] + 1,
                     stream.sample_rate(p, period_ns), plan_edge[p] - stream.end_edge[p]));
    if (score.answers_checked == 0) fail("no QP answer was checked");
    $display("FIGURE gsample_per_s %0.3f", stream.sample_rate(last, period_ns));
    $display("FIGURE gap_cycles %0d", plan_edge[last] - stream.end_edge[last]);
    $display("FIGURE qp_latency_cycles %0d", score.latency_max);
    $display("FIGURE power_from_ns %0.1f", stream.start_time[last]);
    $display("FIGURE power_to_ns %0.1f", stream.end_time[last]);
    registers.expect_value(REG_GAP, 32'(plan_edge[last] - stream.end_edge[last]), 32'h1FFFF, "GAP against the gap figure");
  endtask

  task automatic run_case_test(string name);
    require_case(name);
    start_bench(1'b1);
    pace_script(8);
    for (int p = 0; p < frame_total; p++)
      if (frame_plan_total[p] > 44'(frame_budget[p]) || (frame_offset[p] > -32 && frame_total_below[p] <= 44'(frame_budget[p])))
        fail($sformatf("case %s frame position %0d: the vectors do not place the budget between total(o - 1) and total(o)", name, p));
    run_case();
    check_all_planned(frame_total);
    check_counters();
  endtask

  // frame 3 fits a region to b_max and others to the default slope, so a slope range and a
  // default slope written without a commit while it is measured must not reach its plan
  task automatic run_dr1();
    fork
      run_case_test("dr1");
      begin
        while (frame_total == 0 || !stream.start_seen[frame_total - 1]) @(posedge clk);
        registers.write(REG_SLOPE_RANGE, 32'h0064_0040);
        registers.write(REG_SLOPE, 32'h0000_0101);
      end
    join
    for (int p = 0; p < frame_total; p++)
      if (frame_offset[p] != -6) fail($sformatf("dr1 frame position %0d has offset %0d in the vectors, -6 expected", p, frame_offset[p]));
  endtask

  task automatic run_dr4();
    bit reprogrammed = 1'b0;
    int half;
    require_case("dr4");
    start_bench(1'b1);
    registers.apply_case_writes(0);
    stream.send_frame(0);
    encoder.wait_plan(frame_number[0]);
    encoder.check_plan_registers();
    encoder.sweep(frame_number[0], ctu_count(case_settings[0]));
    half = (frame_first_block[1] + frame_last_block[1]) / 2;
    fork
      begin
        stream.send_frame(1);
        while (!reprogrammed) @(posedge clk);
        stream.send_frame(2);
        stream.send_frame(3);
      end
      begin
        while (stream.blocks_sent < half) @(posedge clk);
        note("rst_n during the final pass of frame 0 and the first pass of frame 1");
        core_reset(8);
        registers.program_settings(case_settings[2]);
        reprogrammed = 1'b1;
      end
      begin
        logic [31:0] data;
        encoder.code_frame(frame_number[0], ctu_count(case_settings[0]), 6, 1'b1, 0);
        encoder.code_frame(frame_number[1], 64, 0, 1'b1, 0);
        step(16);
        registers.read(REG_STALE, data);
        if (registers.steady(REG_STALE, 32'hFFFF) && data[15:0] !== 16'(score.stale))
          fail($sformatf("STALE reads %0d after the frames coded without a plan, the bench counted %0d", data[15:0], score.stale));
        if (score.stale == 0) fail("no stale report was counted after rst_n");
        registers.check_plan_end("plan end after rst_n and frames coded on fallback answers");
        finish_frame(2);
        finish_frame(3);

        note("a frame coded on fallback answers alone, and a release write with no plan loaded");
        step(16);
        if (score.loaded) fail("a plan is loaded after the last frame");
        encoder.code_frame(frame_number[0], 64, 0, 1'b1, 0);
        registers.write(REG_CONTROL, CONTROL_RELEASE);
        step(16);
        check_counters();
        registers.check_plan_end("plan end after a frame coded on fallback answers");
        if (score.plan_ends.size() != 2) fail($sformatf("%0d plan ends after rst_n, 2 expected", score.plan_ends.size()));
      end
    join
    check_all_planned(3);
    for (int p = 2; p < 4; p++)
      if (plan_edge[p] <= 0) fail($sformatf("frame position %0d was not planned after rst_n", p));
  endtask

  task automatic run_dr3();
    bit held = 1'b1;
    require_case("geometry");
    start_bench(1'b1);
    for (int p = 0; p < FRAME_LIMIT; p++) config_done[p] = 1'b0;
    registers.apply_case_writes(0);
    fork
      begin
        for (int p = 1; p < 3; p++) begin
          while (!stream.start_seen[p - 1]) @(posedge clk);
          registers.apply_case_writes(p);
          config_done[p] = 1'b1;
        end
      end
      begin
        // The last block of frame 0 follows 65 cycles after the others, once the lanes have
        // emptied, so its fit runs an odd number of cycles later than in the runs that send the
        // frame whole. A working setting that changes between commits then shows in one of them.
        stream.send_blocks(frame_first_block[0], frame_last_block[0] - 1, 0);
        step(65);
        stream.send_blocks(frame_last_block[0], frame_last_block[0], 0);
        while (!config_done[1]) @(posedge clk);
        stream.send_frame(1);
        while (!config_done[2]) @(posedge clk);
        stream.send_frame(2);
      end
      begin
        longint at;
        encoder.wait_plan(frame_number[0]);
        encoder.check_plan_registers();
        encoder.sweep(frame_number[0], ctu_count(case_settings[0]));
        encoder.code_frame(frame_number[0], ctu_count(case_settings[0]), 0, 1'b0, 0);
        while (stream.frames_ended < 2) @(posedge clk);
        note("frame 1 measured, holding bits_last of frame 0 for 12000 cycles");
        step(12000);
        held = 1'b0;
        encoder.report(frame_number[0], 0, 100, 1'b1, at);
        finish_frame(1);
        finish_frame(2);
      end
      begin
        while (stream.frames_ended < 2) @(posedge clk);
        @(posedge clk);
        while (held || plan_edge[1] <= 0 || port.cycle <= plan_edge[1] + 250) begin
          if (port.smp_ready !== 1'b0)
            fail($sformatf("smp_ready high at edge %0d, before the clear that follows the plan write of frame position 1", port.cycle));
          @(posedge clk);
        end
      end
    join
    check_all_planned(3);
    if (stream.start_edge[2] <= plan_edge[1] + 250)
      fail($sformatf("frame position 2 started at edge %0d, the plan of position 1 was loaded at edge %0d",
                     stream.start_edge[2], plan_edge[1]));
    check_counters();
  endtask

  // clk and reg_clk edges fall in one time step at some periods (every 909th reg_clk edge at
  // 0.909 ns). A process resumed by one clock that goes on to wait for the other would take that
  // edge or the next depending on process order, so dr8 leaves the time step of such an edge.
  realtime reg_clk_edge_time = -1.0;

  always @(posedge reg_clk) reg_clk_edge_time = $realtime;

  function automatic bit at_reg_clk_edge();
    realtime since = $realtime - reg_clk_edge_time;
    return since < 0.0005 || since > 4.0 - 0.0005;
  endfunction

  // before a register access
  task automatic leave_reg_clk_edge();
    if (at_reg_clk_edge()) #(port.reg_skew);
  endtask

  // before a wait on clk
  task automatic leave_clk_edge();
    if (port.at_clk_edge()) #(port.skew);
  endtask

  // score.loaded is set in the time step of the clk edge, so it is polled at the skew
  task automatic await_plan(int frame);
    int waited = 0;
    leave_clk_edge();
    while (!(score.loaded && score.plan.frame == frame) && waited < encoder.timeout * 4) begin
      step(1);
      waited++;
    end
    encoder.wait_plan(frame);
    leave_reg_clk_edge();
  endtask

  // the plan keeps its own QP range and fallback once the next frame has loaded other settings,
  // also in the cycles around its release
  task automatic keep_plan_settings(int position);
    int frame = frame_number[position];
    int count = ctu_count(case_settings[position]);
    int top [$];
    longint at;
    await_plan(frame);
    encoder.check_plan_registers();
    encoder.sweep(frame, count);
    for (int c = 0; c < count; c++)
      if (plan_qp(position, c) == qp_max(case_settings[position])) top.push_back(c);
    if (top.size() == 0 || case_settings[position][3] == case_settings[position + 1][3])
      fail($sformatf("frame position %0d cannot show the plan's own QP range", position));
    while (!stream.start_seen[position + 1]) step(1);
    encoder.report(frame, 0, 24'hFFFFFF, 1'b0, at);
    encoder.step(8);
    if (score.delta != 3) fail($sformatf("a report of 0xFFFFFF bits left the model delta at %0d", score.delta));
    encoder.sweep(frame, count);
    encoder.request(frame_number[position + 1], 0, at);
    encoder.step(8);
    // a free cycle between requests lets the report reach the plan map
    fork
      encoder.report(frame, 1, 0, 1'b1, at);
      for (int i = 0; i < 12; i++) begin
        encoder.request(frame, top[i % top.size()], at);
        encoder.step(1);
      end
    join
    step(16);
    leave_reg_clk_edge();
    check_counters();
    registers.check_plan_end($sformatf("plan end of frame position %0d", position));
  endtask

  // requests and reports meet: same cycle, back to back, with the stream stalling
  task automatic hammer(int position, bit release_plan);
    int frame = frame_number[position];
    int count = ctu_count(case_settings[position]);
    bit reports_done = 1'b0;
    await_plan(frame);
    encoder.check_plan_registers();
    encoder.sweep(frame, count);

    fork
      begin
        random_source draw = new(10 + position);
        longint at;
        for (int c = 0; c < count; c++) begin
          longint bits = plan_pred(position, c) * longint'(draw.range(0, 300)) / 100;
          if (bits > 24'hFFFFFF) bits = 24'hFFFFFF;
          if (draw.range(0, 9) == 0) encoder.report((frame + 1) % 4, c, bits, 1'b0, at);
          if (draw.range(0, 9) == 0 && count < 2048) encoder.report(frame, 2047, bits, 1'b0, at);
          encoder.report(frame, c, bits, release_plan && c == count - 1, at);
          if (draw.range(0, 7) == 0) step(draw.range(1, 12));
        end
        // This loop ends at the skew after an edge, where the request loop reads the flag. The
        // flag is set at the next edge, so the request loop makes one more draw in every simulator.
        @(posedge clk);
        reports_done = 1'b1;
      end
      begin
        random_source draw = new(20 + position);
        longint at;
        while (!reports_done) begin
          if (draw.range(0, 9) < 6) encoder.request(frame, draw.range(0, count - 1), at);
          else step(1);
        end
      end
    join
    step(16);
    leave_reg_clk_edge();
    check_counters();
    if (release_plan) registers.check_plan_end($sformatf("plan end of frame position %0d", position));
  endtask

  // release writes among reports: the clk offset of each reference reg_clk edge (ps) and the clk
  // edges from it to the fall of qp_plan_ready
  int release_offset [$];
  longint release_delay [$];

  // ps from the last clk edge to now, 0 at an edge
  function automatic int clk_offset_ps();
    int period = $rtoi(port.period * 1000.0 + 0.5);
    int since = $rtoi(($realtime - port.clk_edge_time) * 1000.0 + 0.5);
    return since >= period ? 0 : since;
  endfunction

  // A release write lands while reports run back to back, so reports are still between the
  // entry and the update. The registers wait for them, and a report still in the entry is stale.
  // The write follows the reference reg_clk edge. The first report is placed from the delay
  // measured at the nearest clk offset, so that the fall comes `target` edges, modulo 4, after
  // the last report applied.
  task automatic release_under_reports(int index, int target, ref bit [3:0] phases);
    int frame = frame_number[1];
    int count = ctu_count(case_settings[1]);
    int period = $rtoi(port.period * 1000.0 + 0.5);
    int offset;
    int lead = 4;
    longint reference;
    longint first;
    longint first_at = -1;
    longint acked = -1;
    leave_reg_clk_edge();
    registers.program_settings(case_settings[1]);
    fork
      begin
        leave_clk_edge();
        stream.send_frame(1);
      end
      begin
        await_plan(frame);
        encoder.check_plan_registers();
        @(posedge reg_clk);

        // of the next 32 reg_clk edges, the one nearest in clk offset to an earlier write
        begin
          int now = clk_offset_ps();
          int wait_edges = 0;
          int nearest = -1;
          int best = period;
          for (int k = 0; k < 32; k++) begin
            int candidate = (now + 4000 * k) % period;
            foreach (release_offset[j]) begin
              int distance = candidate > release_offset[j] ? candidate - release_offset[j] : release_offset[j] - candidate;
              if (distance < best) begin
                best = distance;
                nearest = j;
                wait_edges = k;
              end
            end
          end
          repeat (wait_edges) @(posedge reg_clk);
          offset = clk_offset_ps();
          if (nearest >= 0) lead = 4 + int'((release_delay[nearest] - target) % 4 + 4) % 4;
        end
        leave_clk_edge();
        reference = port.cycle;
        first = reference + lead;

        fork
          begin
            random_source draw = new(40 + index);
            longint at;
            while (port.cycle < first - 3) step(1);
            // bits_ready alternates while the port is idle, and a stale report moves its next
            // high cycle three edges on
            if (port.bits_ready === 1'b1) encoder.report((frame + 1) % 4, 0, 0, 1'b0, at);
            else step(2);
            // reports run on until 12 edges after the write is acknowledged
            for (int c = 0; acked < 0 || port.cycle <= acked + 12; c = (c + 1) % count) begin
              encoder.report(frame, c, plan_pred(1, c) * longint'(draw.range(0, 300)) / 100, 1'b0, at);
              if (first_at < 0) first_at = at;
            end
          end
          begin
            registers.write(REG_CONTROL, CONTROL_RELEASE);
            acked = port.cycle;
          end
        join
      end
    join
    step(16);
    leave_reg_clk_edge();
    check_counters();
    registers.check_plan_end($sformatf("plan end of release write %0d among reports", index));
    begin
      plan_end_t last = score.plan_ends[$];
      longint last_report = last.written - 8;
      int phase = int'(last.fall_edge - last_report) % 4;
      if (last.plan_end[18] !== 1'b1 || last.written <= last.fall_edge) begin
        fail($sformatf("release write %0d: no report left in the update pipeline when the plan fell at edge %0d",
                       index, last.fall_edge));
      end else begin
        phases[phase] = 1'b1;
        release_offset.push_back(offset);
        release_delay.push_back(last.fall_edge - reference);
      end
      note($sformatf("release write %0d: reference edge %0d, %0d ps after clk, first report at edge %0d (aimed %0d), plan fell at edge %0d, last report applied at edge %0d, phase %0d (aimed %0d)",
                     index, reference, offset, first_at, first, last.fall_edge, last_report, phase, target));
    end
  endtask

  task automatic run_dr8();
    require_case("geometry");
    start_bench(1'b1);
    stream.stall_percent = 40;
    leave_reg_clk_edge();
    registers.apply_case_writes(0);
    fork
      begin
        for (int p = 0; p < 3; p++) begin
          if (p > 0) begin
            while (!stream.start_seen[p - 1]) step(1);
            leave_reg_clk_edge();
            registers.apply_case_writes(p);
          end
          leave_clk_edge();
          stream.send_frame(p);
        end
      end
      begin
        keep_plan_settings(0);
        hammer(1, 1'b1);
        hammer(2, 1'b1);
      end
    join
    check_all_planned(3);
    if (score.reports_applied == 0 || score.reports_stale == 0) fail("the reports did not reach both the plan and the stale count");

    note("release writes among back-to-back reports");
    begin
      bit [3:0] phases = '0;
      int writes = 0;
      release_offset.delete();
      release_delay.delete();
      while (phases != 4'hF && writes < 12) begin
        int target = 0;
        while (phases[target]) target++;
        release_under_reports(writes, target, phases);
        writes++;
      end
      if (phases != 4'hF) fail($sformatf("release writes met the report pipeline in phases %b only", phases));
      note($sformatf("%0d release writes met the report pipeline in phases %b", writes, phases));
    end

    note("release writes over a bits_last report");
    begin
      int hits = 0;
      for (int lead = 10; lead < 14; lead++) release_over_last(lead, hits);
      if (hits == 0) fail("no release write took effect while the bits_last report was in the update pipeline");
    end

    note("a report right behind bits_last");
    report_behind_last(1);

    note("STALE saturated");
    saturate_stale();
  endtask

  // A release write that takes effect while the bits_last report is between the entry and the
  // update ends the plan by CONTROL, and the registers wait for that report.
  task automatic release_over_last(int lead, ref int hits);
    int frame = frame_number[1];
    longint at;
    leave_reg_clk_edge();
    registers.program_settings(case_settings[1]);
    fork
      begin
        leave_clk_edge();
        stream.send_frame(1);
      end
      begin
        await_plan(frame);
        encoder.check_plan_registers();
        @(posedge reg_clk);
        fork
          begin
            leave_clk_edge();
            step(lead);
            encoder.report(frame, 0, 5000, 1'b1, at);
          end
          registers.write(REG_CONTROL, CONTROL_RELEASE);
        join
      end
    join
    leave_clk_edge();
    step(16);
    leave_reg_clk_edge();
    check_counters();
    registers.check_plan_end($sformatf("plan end of a release write over bits_last, lead %0d", lead));
    begin
      plan_end_t last = score.plan_ends[$];
      note($sformatf("release write at lead %0d: plan fell at edge %0d, bits_last accepted at edge %0d",
                     lead, last.fall_edge, at));
      if (last.plan_end[18] === 1'b1 && at >= last.fall_edge - 7 && at <= last.fall_edge - 3) hits++;
    end
  endtask

  // The report that follows bits_last in the next free slot reaches the plan map before the
  // plan falls. It must be dropped as stale, and its bits must not reach DEVIATION.
  task automatic report_behind_last(int position);
    int frame = frame_number[position];
    int count = ctu_count(case_settings[position]);
    leave_reg_clk_edge();
    registers.program_settings(case_settings[position]);
    fork
      begin
        leave_clk_edge();
        stream.send_frame(position);
      end
      begin
        longint last_at;
        longint at;
        int stale_before;
        await_plan(frame);
        encoder.check_plan_registers();
        encoder.sweep(frame, count);
        encoder.code_frame(frame, count, 0, 1'b1, 0);
        last_at = encoder.report_edge;
        stale_before = score.stale;
        encoder.report(frame, 0, 24'hFFFFFF, 1'b0, at);
        if (at != last_at + 4)
          fail($sformatf("the report behind bits_last (edge %0d) was accepted at edge %0d, not in the slot 4 edges later",
                         last_at, at));
        if (score.stale != stale_before + 1) fail("the bench did not count the report behind bits_last as stale");
        step(16);
        leave_reg_clk_edge();
        check_counters();
        registers.check_plan_end("plan end with a report right behind bits_last");
      end
    join
  endtask

  // With no plan loaded every report is stale, and one is taken every three cycles. STALE must
  // hold at 0xFFFF for the reports beyond its limit.
  task automatic saturate_stale();
    longint at;
    int sent = 0;
    int beyond = 0;
    if (score.loaded) fail("a plan is loaded before the stale reports");
    while (beyond < 4 && !encoder.halt) begin
      encoder.report(sent % 4, sent % 2048, 24'(sent), 1'b0, at);
      sent++;
      if (score.stale == 65535) beyond++;
    end
    note($sformatf("%0d stale reports sent", sent));
    step(16);
    leave_reg_clk_edge();
    check_counters();
    registers.write(REG_CONTROL, CONTROL_CLEAR);
    check_counters();
  endtask

  task automatic run_regs();
    logic [31:0] data;
    logic [31:0] values [SETTINGS];
    logic [11:0] unmapped [$];
    realtime rise_time;

    require_case("geometry");
    start_bench(1'b1);

    note("reset values");
    registers.expect_value(REG_ID, ID_VALUE, '1, "ID");
    registers.expect_value(REG_CONTROL, 32'h0, 32'h1, "CONTROL");
    registers.expect_value(REG_STATUS, 32'h0, 32'h1F0, "STATUS");
    registers.expect_value(REG_STALE, 32'h0, 32'hFFFF, "STALE");
    registers.expect_value(REG_GAP, 32'h0, 32'h1FFFF, "GAP");
    registers.expect_value(REG_OFFSET, 32'h0, '1, "OFFSET");
    registers.expect_value(REG_PLAN_TOTAL, 32'h0, '1, "PLAN_TOTAL");
    registers.expect_value(REG_FRAMES, 32'h0, 32'hFFFF, "FRAMES");
    registers.expect_value(REG_DEVIATION, 32'h0, '1, "DEVIATION");
    registers.expect_value(REG_PLAN_END, 32'h0, '1, "PLAN_END");
    for (int i = 0; i < SETTINGS; i++)
      registers.expect_value(REG_GEOMETRY + 12'(4 * i), SETTING_DEFAULT[i], SETTING_MASK[i], "setting reset value");

    note("shadow write and read back");
    for (int i = 0; i < SETTINGS; i++) begin
      values[i] = random.next();
      registers.write(REG_GEOMETRY + 12'(4 * i) + 12'(random.range(0, 3)), values[i]);
    end
    for (int i = 0; i < SETTINGS; i++)
      registers.expect_value(REG_GEOMETRY + 12'(4 * i) + 12'(random.range(0, 3)), values[i], SETTING_MASK[i], "shadow read back");
    registers.expect_value(REG_CONTROL, 32'h0, 32'h1, "CONTROL before a commit");

    note("unmapped addresses and read-only registers");
    for (int a = 12'h028; a < 12'h040; a += 4) unmapped.push_back(12'(a));
    unmapped.push_back(12'h060);
    unmapped.push_back(12'h0FC);
    unmapped.push_back(12'h100);
    unmapped.push_back(12'h400);
    unmapped.push_back(12'h800);
    unmapped.push_back(12'hFFC);
    for (int i = 0; i < 4; i++) unmapped.push_back(12'(random.range(12'h060, 12'hFFF)));
    foreach (unmapped[i]) registers.write(unmapped[i], 32'hFFFF_FFFF);
    foreach (unmapped[i]) registers.expect_value(unmapped[i], 32'h0, '1, "unmapped address");
    for (int a = 0; a < 12'h028; a += 4)
      if (12'(a) != REG_CONTROL) registers.write(12'(a), 32'hFFFF_FFFF);
    registers.expect_value(REG_ID, ID_VALUE, '1, "ID after a write");
    registers.expect_value(REG_STALE, 32'h0, 32'hFFFF, "STALE after a write");
    registers.expect_value(REG_OFFSET, 32'h0, '1, "OFFSET after a write");
    registers.expect_value(REG_PLAN_TOTAL, 32'h0, '1, "PLAN_TOTAL after a write");
    registers.expect_value(REG_FRAMES, 32'h0, 32'hFFFF, "FRAMES after a write");
    registers.expect_value(REG_DEVIATION, 32'h0, '1, "DEVIATION after a write");
    registers.expect_value(REG_PLAN_END, 32'h0, '1, "PLAN_END after a write");
    for (int i = 0; i < SETTINGS; i++)
      registers.expect_value(REG_GEOMETRY + 12'(4 * i), values[i], SETTING_MASK[i], "setting after unmapped writes");

    note("commit applied at the next frame start");
    for (int i = 0; i < SETTINGS; i++) registers.write(REG_GEOMETRY + 12'(4 * i), SETTING_DEFAULT[i]);
    registers.apply_case_writes(0);
    registers.expect_value(REG_CONTROL, 32'h1, 32'h1, "CONTROL after a commit");
    fork
      begin
        for (int p = 0; p < 3; p++) begin
          if (p > 0) begin
            while (!stream.start_seen[p - 1]) @(posedge clk);
            registers.expect_value(REG_CONTROL, 32'h0, 32'h1, "CONTROL after the frame start");
            registers.apply_case_writes(p);
            registers.expect_value(REG_CONTROL, 32'h1, 32'h1, "CONTROL after a commit during a frame");
          end
          stream.send_frame(p);
        end
      end
      for (int p = 0; p < 3; p++) finish_frame(p);
    join

    note("geometry refused and loaded again");
    if (!settings.refused) fail("the case's refused geometry was not refused by the bench model");
    plain_frame(1, 1'b1);
    registers.write(REG_GEOMETRY, 32'h0000_3F3F);
    registers.write(REG_CONTROL, CONTROL_COMMIT);
    run_frame(1, 1'b0);
    registers.read(REG_STATUS, data);
    if (registers.steady(REG_STATUS, 32'h100) && data[STATUS_REFUSED] !== 1'b1) fail($sformatf("STATUS 0x%08h after a 64 x 64 geometry was committed", data));

    note("counters cleared and plan released by CONTROL");
    begin
      longint at;
      encoder.report(3, 0, 10, 1'b0, at);
      encoder.report(frame_number[1], 2000, 10, 1'b0, at);
      step(16);
    end
    check_counters();
    registers.write(REG_CONTROL, CONTROL_CLEAR);
    registers.expect_value(REG_STALE, 32'h0, 32'hFFFF, "STALE after clear");
    registers.expect_value(REG_FRAMES, 32'h0, 32'hFFFF, "FRAMES after clear");
    registers.check_plan_end("plan end after clear");
    registers.write(REG_CONTROL, CONTROL_RELEASE);
    step(32);
    if (port.qp_plan_ready !== 1'b0) fail("qp_plan_ready still high after a release write");
    registers.expect_value(REG_STATUS, 32'h0, 32'h1 << STATUS_PLAN_LOADED, "STATUS after a release write");
    registers.check_plan_end("plan end after a release write");
    if (score.plan_ends.size() == 0 || score.plan_ends[$].plan_end[18] !== 1'b1)
      fail("the release write did not end the plan by CONTROL");
    begin
      longint at;
      for (int c = 0; c < 8; c++) encoder.request(frame_number[1], c, at);
    end

    note("a register read during rst_n");
    registers.write(REG_PROBE, 32'h5);
    fork
      begin
        core_reset(8);
        rise_time = $realtime;
      end
      begin
        step(3);
        registers.read(REG_GEOMETRY, data);
        if (data[13:0] !== SETTING_DEFAULT[0][13:0])
          fail($sformatf("GEOMETRY read during rst_n returned 0x%08h, the reset value 0x%08h expected after the reset", data, SETTING_DEFAULT[0]));
      end
    join
    if (registers.ack_time < rise_time)
      fail($sformatf("a register read issued during rst_n was acknowledged at %0.3f ns, before rst_n rose at %0.3f ns", registers.ack_time, rise_time));
    registers.expect_value(REG_PLAN_END, 32'h0, '1, "PLAN_END after rst_n");
    registers.expect_value(REG_DEVIATION, 32'h0, '1, "DEVIATION after rst_n");

    note("an access in the first cycle after rst_n");
    registers.write(REG_PROBE, 32'h5);
    core_reset(8);
    registers.expect_value(REG_PROBE, SETTING_DEFAULT[1], 32'h7, "PROBE in the first cycle after rst_n");
    registers.write(REG_PROBE, 32'h6);
    registers.expect_value(REG_PROBE, 32'h6, 32'h7, "PROBE written after rst_n");

    note("an access in the first cycle after reg_rst_n");
    registers.write(REG_PROBE, 32'h3);
    register_reset(register_reset_cycles());
    registers.expect_value(REG_PROBE, 32'h3, 32'h7, "PROBE in the first cycle after reg_rst_n");
    registers.write(REG_BUDGET, 32'h1234_5678);
    registers.expect_value(REG_BUDGET, 32'h1234_5678, '1, "BUDGET written after reg_rst_n");

    note("an access in the first cycle after both resets");
    fork
      core_reset(8);
      register_reset(register_reset_cycles());
    join
    registers.expect_value(REG_BUDGET, SETTING_DEFAULT[2], '1, "BUDGET in the first cycle after both resets");
    registers.expect_value(REG_ID, ID_VALUE, '1, "ID after both resets");

    note("QP ceiling two above the highest planned QP");
    narrow_qp_ceiling(1);

    note("PLAN_END read in the cycles around its write");
    begin
      int earlier = 0;
      int later = 0;
      for (int lead = 0; lead < 14; lead++) begin
        release_under_read(lead);
        if (registers.first_plan_end[15:0] == plan_end_count(score.plan_ends.size())) later++;
        else earlier++;
      end
      note($sformatf("first PLAN_END read served before the write in %0d frames, after it in %0d", earlier, later));
      if (earlier == 0 || later == 0) fail("the reads around the PLAN_END write did not fall on both sides of it");
    end

    note("STATUS read in the cycles around a commit");
    status_around_commit();
  endtask

  // STATUS reads served at every clk edge from 8 before to 8 after a commit that changes the
  // geometry refused flag. Each frame-start block is placed against a read already raised, so
  // that its commit edge falls at the offset wanted. Each read must return the flag of its
  // serving edge, and both the old and the new flag must be seen.
  task automatic status_around_commit();
    int position = 0;
    int index = frame_first_block[position];
    logic [31:0] fits = case_settings[position][0];
    int seen_old = 0;
    int seen_new = 0;
    bit offset_seen [int];

    if (!geometry_fits(fits) || !block_word[index][63])
      fail($sformatf("frame position %0d of the case cannot start the commit trials", position));
    core_reset(8);
    registers.program_settings(case_settings[position]);
    while (port.smp_ready !== 1'b1) @(posedge clk);
    stream.send_blocks(index, index, position);

    for (int trial = 0; trial < 3 * 17 && offset_seen.size() < 17; trial++) begin
      int offset = trial % 17 - 8;
      bit was_refused = settings.refused;
      logic [31:0] data;
      longint predicted = -1;
      longint commit_edge;
      bit placed = 1'b0;

      registers.write(REG_GEOMETRY, was_refused ? fits : 32'h0000_3F3F);
      registers.write(REG_CONTROL, CONTROL_COMMIT);
      // a frame start clears the banks first, and the stream waits for that
      while (port.smp_ready !== 1'b1) @(posedge clk);
      step(2);
      // The read is raised one reg_clk cycle later than it could be, which leaves time to place
      // the block for the late offsets at the slower clocks.
      fork
        begin
          @(posedge reg_clk);
          registers.read(REG_STATUS, data);
        end
        begin
          longint target;
          predicted = port.clk_edge_after(port.reg_edge_time(port.reg_cycle + 3)) + 2;
          target = predicted - offset - 2;
          if (target > port.cycle) begin
            while (port.cycle < target) begin
              @(posedge clk);
              #(port.skew);
            end
            stream.send_block(index, position);
            port.smp_valid = 1'b0;
            placed = 1'b1;
          end
        end
      join
      if (!placed) continue;
      if (registers.serve_first != predicted)
        note($sformatf("commit trial %0d: read served from edge %0d, %0d predicted", trial, registers.serve_first, predicted));
      commit_edge = stream.start_edge[position] + 2;
      if (settings.refused == was_refused) fail($sformatf("commit trial %0d did not change the refused flag", trial));
      if (data[STATUS_REFUSED] === settings.refused) seen_new++;
      else seen_old++;
      offset_seen[int'(registers.serve_first - commit_edge)] = 1'b1;
      note($sformatf("STATUS read served at edge %0d or %0d, commit at edge %0d (offset %0d): refused flag %b, the %s value",
                     registers.serve_first, registers.serve_last, commit_edge, registers.serve_first - commit_edge,
                     data[STATUS_REFUSED], data[STATUS_REFUSED] === settings.refused ? "new" : "old"));
      step(16);
    end
    for (int offset = -8; offset <= 8; offset++)
      if (!offset_seen.exists(offset)) fail($sformatf("no STATUS read was served at offset %0d from a commit", offset));
    if (seen_old == 0 || seen_new == 0)
      fail($sformatf("STATUS reads around a commit returned the old flag %0d times and the new %0d times", seen_old, seen_new));
    core_reset(8);
  endtask

  // A ceiling that stays above every QP of the plan leaves its search and its words as the
  // case gives them. The frame's own settings are changed for the run, since the bench checks
  // the working set at each frame start against them.
  task automatic narrow_qp_ceiling(int position);
    setting_set_t kept = case_settings[position];
    int top = 0;
    for (int c = 0; c < ctu_count(kept); c++)
      if (plan_qp(position, c) > top) top = plan_qp(position, c);
    case_settings[position][3][13:8] = 6'(top + 2);
    note($sformatf("frame position %0d planned at most QP %0d, run with qp_max %0d", position, top, top + 2));
    plain_frame(position, 1'b1);
    case_settings[position] = kept;
  endtask

  // The bits_last report is placed `lead` cycles after a reg_clk edge, and the PLAN_END,
  // DEVIATION, PLAN_END reads start at the next one. Over the leads the first read is served
  // from before the write, in the very cycle of the write and after it.
  task automatic release_under_read(int lead);
    int frame = frame_number[1];
    registers.program_settings(case_settings[1]);
    fork
      stream.send_frame(1);
      begin
        longint at;
        encoder.wait_plan(frame);
        encoder.check_plan_registers();
        encoder.code_frame(frame, ctu_count(case_settings[1]), 0, 1'b0, 0);
        step(16);
        @(posedge reg_clk);
        fork
          registers.check_plan_end($sformatf("plan end read at lead %0d", lead), 1'b0);
          begin
            step(lead);
            encoder.report(frame, 0, 100, 1'b1, at);
          end
        join
      end
    join
  endtask

  // register access against a reset swept over the core cycles of the access
  task automatic sweep_register_access(bit core, bit write);
    logic [31:0] old_value = 32'h0000_0A0B;
    logic [31:0] new_value = 32'h0000_0509;
    logic [31:0] data;
    logic [31:0] read_back;
    bit done;
    realtime request_time;
    realtime fall_time;
    realtime rise_time;
    for (int k = 0; k <= 48; k++) begin
      registers.write(REG_GEOMETRY, old_value);
      @(posedge clk);
      fork
        begin
          registers.access(write, REG_GEOMETRY, new_value, data, done);
        end
        begin
          if (port.reg_req !== 1'b1) @(posedge port.reg_req);
          request_time = $realtime;
        end
        begin
          repeat (k) @(posedge clk);
          fall_time = $realtime;
          if (core) core_reset(8);
          else register_reset(register_reset_cycles());
          rise_time = $realtime;
        end
      join
      repeat (12) @(posedge clk);
      registers.read(REG_GEOMETRY, read_back);

      if (core) begin
        if (!done) fail($sformatf("rst_n %0d cycles into a %s: the handshake did not complete", k, write ? "write" : "read"));
        if (!write) begin
          if (data !== old_value && data !== SETTING_DEFAULT[0])
            fail($sformatf("rst_n %0d cycles into a read: data 0x%08h, expected 0x%08h or 0x%08h", k, data, old_value, SETTING_DEFAULT[0]));
          if (registers.ack_time < fall_time && data !== old_value)
            fail($sformatf("rst_n %0d cycles into a read acknowledged before the reset: data 0x%08h, expected 0x%08h", k, data, old_value));
          if (request_time > fall_time + 5.0 * period_ns && data !== SETTING_DEFAULT[0])
            fail($sformatf("a read raised during rst_n returned 0x%08h, the reset value expected", data));
          if (read_back !== SETTING_DEFAULT[0])
            fail($sformatf("GEOMETRY 0x%08h after rst_n, the reset value expected", read_back));
        end else begin
          if (read_back !== new_value && read_back !== SETTING_DEFAULT[0])
            fail($sformatf("rst_n %0d cycles into a write: GEOMETRY 0x%08h, expected 0x%08h or 0x%08h", k, read_back, new_value, SETTING_DEFAULT[0]));
          if (registers.ack_time < fall_time && read_back !== SETTING_DEFAULT[0])
            fail($sformatf("rst_n after an acknowledged write: GEOMETRY 0x%08h, the reset value expected", read_back));
          if (request_time > fall_time + 5.0 * period_ns && read_back !== new_value)
            fail($sformatf("a write raised during rst_n left GEOMETRY 0x%08h, 0x%08h expected", read_back, new_value));
        end
        if (done && request_time > fall_time + 5.0 * period_ns && registers.ack_time < rise_time + 4.0 * period_ns)
          fail($sformatf("a request raised during rst_n was acknowledged at %0.3f ns, before the core left reset", registers.ack_time));
        settings.shadow[0] = read_back;
      end else begin
        if (write) begin
          if (read_back !== new_value && read_back !== old_value)
            fail($sformatf("reg_rst_n %0d cycles into a write: GEOMETRY 0x%08h, expected 0x%08h or 0x%08h", k, read_back, old_value, new_value));
        end else if (read_back !== old_value) begin
          fail($sformatf("reg_rst_n %0d cycles into a read: GEOMETRY 0x%08h, 0x%08h expected", k, read_back, old_value));
        end
        if (done && !write && data !== old_value)
          fail($sformatf("reg_rst_n %0d cycles into a read: acknowledged data 0x%08h, 0x%08h expected", k, data, old_value));
        settings.shadow[0] = read_back;
      end
    end
  endtask

  // stale reports in every free slot until the encoder is halted, with their edges
  longint stale_at [$];

  task automatic send_stale_reports();
    longint at;
    int ctu = 0;
    while (!encoder.halt) begin
      encoder.report(3, ctu, 100, 1'b0, at);
      if (at >= 0) stale_at.push_back(at);
      ctu = (ctu + 1) % 2048;
    end
  endtask

  function automatic int reports_after(longint edge0);
    int count = 0;
    foreach (stale_at[i])
      if (stale_at[i] > edge0) count++;
    return count;
  endfunction

  task automatic check_latency(string what);
    int rise = int'(registers.ack_reg_edge - registers.sample_reg_edge);
    int fall = int'(registers.clear_reg_edge - registers.ack_reg_edge - 1);
    if (registers.clear_reg_edge < 0)
      fail($sformatf("%s: reg_ack did not fall", what));
    else if (rise != ACK_EDGES || fall != ACK_EDGES)
      fail($sformatf("%s: reg_ack read high %0d edges after reg_req was sampled and low %0d edges after it was sampled low, %0d expected",
                     what, rise, fall, ACK_EDGES));
  endtask

  int cut_total = 0;
  int cut_answered = 0;

  // A request is cut by reg_rst_n at its minimum length, falling `lead` reg_clk edges after the
  // request rises, and by rst_n too when `core` is set. The holding host keeps reg_req up for
  // `hold_edges` edges after the reset, the other drops it at the reset. The write is a counter
  // clear made while stale reports run, so STALE shows whether it acted, and when.
  task automatic cut_request(bit write, bit hold, int lead, bit core, int hold_edges, int delay, int reads);
    string what = $sformatf("read cut %0d edges in by reg_rst_n", lead);
    logic [11:0] address = write ? REG_CONTROL : REG_ID;
    logic [31:0] data;
    longint raise_cycle;
    longint fall_cycle = -1;
    bit fallen = 1'b0;
    bit risen = 1'b0;
    bit answered = 1'b0;
    int late_acks = 0;
    int stale_none;
    logic [31:0] probe = 32'((cut_total + 1) % 8);

    if (write) what = $sformatf("write cut %0d edges in by reg_rst_n", lead);
    if (core) what = {what, " and rst_n"};
    if (hold) what = $sformatf("%s, held %0d edges after it", what, hold_edges);
    else what = {what, ", dropped at it"};

    if (write) registers.write(REG_CONTROL, CONTROL_CLEAR);
    stale_at.delete();
    // the cut clear may act or not, and the checks below tell which
    if (write) begin
      score.image.lose(REG_STALE, port.cycle, '1);
      score.image.lose(REG_FRAMES, port.cycle, '1);
    end
    encoder.halt = 1'b0;
    fork
      send_stale_reports();
      begin
        step(24 + delay);
        for (int i = 0; i < reads; i++) registers.read(i % 2 ? REG_STALE : REG_STATUS, data);
        @(posedge reg_clk);
        raise_cycle = port.cycle;
        fork
          begin
            longint edge0 = port.reg_cycle;
            repeat (lead) @(posedge reg_clk);
            fork
              register_reset_from(edge0 + lead, register_reset_cycles(), hold);
              begin
                #(1.0);
                fallen = 1'b1;
                fall_cycle = port.cycle;
                if (core) core_reset(8);
              end
            join
            risen = 1'b1;
          end
          begin
            int edges = 0;
            int after = 0;
            bit dropped = 1'b0;
            logic previous = 1'b0;
            #(port.reg_skew);
            port.reg_we = write;
            port.reg_addr = address;
            port.reg_wdata = CONTROL_CLEAR;
            port.reg_req = 1'b1;
            while (!(risen && dropped && after >= (hold ? hold_edges : 0) + 12 && port.reg_ack === 1'b0)) begin
              @(posedge reg_clk);
              edges++;
              if (port.reg_ack === 1'b1) begin
                if (!fallen || port.reg_cycle <= reg_reset_edge + 4) begin
                  if (!write && !answered && port.reg_rdata !== ID_VALUE)
                    fail($sformatf("%s: ID read 0x%08h", what, port.reg_rdata));
                  answered = 1'b1;
                end else if (previous !== 1'b1) begin
                  late_acks++;
                end
              end
              previous = port.reg_ack;
              if (risen) after++;
              if (fallen && !hold) dropped = 1'b1;
              if (!dropped && (hold ? risen && after >= hold_edges : port.reg_ack === 1'b1)) begin
                #(port.reg_skew);
                port.reg_req = 1'b0;
                dropped = 1'b1;
              end
              if (edges == 120) begin
                fail($sformatf("%s: handshake still open after 120 reg_clk edges", what));
                break;
              end
            end
          end
        join
        encoder.halt = 1'b1;
      end
    join
    encoder.halt = 1'b0;
    if (late_acks > 0)
      fail($sformatf("%s: reg_ack rose %0d times after the reset, with no new request", what, late_acks));
    cut_total++;
    if (answered) cut_answered++;
    stale_none = score.stale;
    step(16);

    // the next request
    if (write) begin
      registers.write(REG_PROBE, probe);
      check_latency($sformatf("%s: PROBE write after it", what));
      registers.read(REG_STALE, data);
      check_latency($sformatf("%s: STALE read after it", what));
      // A clear served before the reset acts within a few clk edges of the pin, so every report
      // from eight edges after it must count. Without a clear, STALE counts them all.
      if (data[15:0] > stale_none)
        fail($sformatf("%s: STALE reads %0d, above the %0d stale reports since the last clear", what, data[15:0], stale_none));
      if ((core || lead == 0) && data[15:0] != stale_none)
        fail($sformatf("%s: STALE reads %0d, the write must be dropped and leave %0d", what, data[15:0], stale_none));
      if (data[15:0] < reports_after(fall_cycle + 8))
        fail($sformatf("%s: STALE reads %0d, %0d stale reports came after the reset fell, so the clear acted after it",
                       what, data[15:0], reports_after(fall_cycle + 8)));
      if (answered && data[15:0] > reports_after(raise_cycle))
        fail($sformatf("%s: STALE reads %0d after the write was acknowledged, at most %0d expected", what, data[15:0], reports_after(raise_cycle)));
      registers.expect_value(REG_PROBE, probe, 32'h7, $sformatf("%s: PROBE", what));
    end else begin
      registers.expect_value(REG_ID, ID_VALUE, '1, $sformatf("%s: ID read after it", what));
      check_latency($sformatf("%s: ID read after it", what));
    end
    if (score.trace) note($sformatf("%s: acknowledged before the reset %0d, %0d stale reports", what, answered, stale_at.size()));
  endtask

  // every reg_clk cycle of a read and a write, from the rise of reg_req to the fall of reg_ack
  task automatic sweep_cut_requests(bit core, bit random_start);
    random_source draw = new(60 + 2 * int'(random_start) + int'(core));
    logic [31:0] data;
    int length;
    registers.read(REG_ID, data);
    check_latency("ID read before the requests cut by reg_rst_n");
    length = int'(registers.clear_reg_edge - registers.sample_reg_edge) + 1;
    if (score.loaded) fail("a plan is loaded before the requests cut by reg_rst_n");
    cut_total = 0;
    cut_answered = 0;
    for (int write = 0; write < 2; write++)
      for (int lead = 0; lead < length; lead++)
        for (int hold = 0; hold < 2; hold++) begin
          // drawn one by one, since the order in which arguments are evaluated is left open
          bit with_core = core;
          int hold_edges = 40;
          int delay = 0;
          int reads = 0;
          if (random_start) begin
            with_core = draw.range(0, 1);
            hold_edges = draw.range(1, 40);
            delay = draw.range(0, 11);
            reads = draw.range(0, 2);
          end
          cut_request(write, hold, lead, with_core, hold_edges, delay, reads);
        end
    note($sformatf("%0d requests cut over %0d reg_clk cycles, %0d of them acknowledged before the front end's reset",
                   cut_total, length, cut_answered));
    registers.write(REG_CONTROL, CONTROL_CLEAR);
  endtask

  // a frame and encoder traffic cut by a reset at a chosen beat
  task automatic cut_traffic(int beat, bit both);
    bit stop = 1'b0;
    int blocks_before = stream.blocks_sent;
    longint beats_before = stream.beats_accepted;
    registers.program_settings(case_settings[1]);
    stream.halt_on_abort = 1'b1;
    fork
      begin
        stream.send_frame(1);
      end
      begin
        random_source draw = new(30 + beat);
        longint at;
        while (!stop) begin
          if (draw.range(0, 9) < 7) encoder.request(frame_number[1], draw.range(0, 53), at);
          else step(1);
        end
      end
      begin
        longint at;
        int c = 0;
        while (!stop) begin
          encoder.report(frame_number[1], c, 200, 1'b0, at);
          c = (c + 1) % 54;
        end
      end
      begin
        while (stream.blocks_sent < blocks_before + 40) @(posedge clk);
        while ((stream.beats_accepted - beats_before) % 4 != beat) @(posedge clk);
        if (both) begin
          fork
            core_reset(8);
            register_reset(register_reset_cycles());
          join
        end else begin
          core_reset(8);
        end
        encoder.halt = 1'b1;
        stop = 1'b1;
      end
    join
    encoder.halt = 1'b0;
    stream.halt_on_abort = 1'b0;
    step(8);
  endtask

  task automatic run_resets();
    longint beats_before;
    require_case("geometry");
    start_bench(1'b1);

    note("a frame released by its last report, then one with its plan kept loaded");
    plain_frame(1, 1'b1);
    plain_frame(1, 1'b0);

    note("rst_n alone in mid-traffic");
    fork
      cut_traffic(1, 1'b0);
      begin
        // raised during rst_n, so served in the first cycle after it
        @(negedge port.rst_n);
        step(2);
        registers.expect_value(REG_PLAN_END, 32'h0, '1, "PLAN_END in the first cycle after rst_n");
        registers.expect_value(REG_DEVIATION, 32'h0, '1, "DEVIATION after rst_n");
      end
    join
    plain_frame(1, 1'b1);

    note("reg_rst_n alone in mid-traffic");
    registers.program_settings(case_settings[1]);
    beats_before = stream.beats_accepted;
    fork
      stream.send_frame(1);
      finish_frame(1);
      begin
        while (stream.beats_accepted < beats_before + 200) @(posedge clk);
        fork
          begin
            logic [31:0] data;
            registers.read(REG_ID, data);
          end
          begin
            step(3);
            register_reset(register_reset_cycles());
          end
        join
        registers.expect_value(REG_ID, ID_VALUE, '1, "ID in the first cycle after reg_rst_n");
        registers.check_plan_end("plan end after reg_rst_n");
        for (int i = 0; i < SETTINGS; i++)
          registers.expect_value(REG_GEOMETRY + 12'(4 * i), case_settings[1][i], SETTING_MASK[i], "setting after reg_rst_n");
      end
    join

    note("TMS reset alone in mid-traffic");
    registers.program_settings(case_settings[1]);
    fork
      stream.send_frame(1);
      finish_frame(1);
      begin
        while (stream.beats_accepted % 4 != 2) @(posedge clk);
        tap.reset();
      end
    join

    note("rst_n and reg_rst_n together");
    cut_traffic(3, 1'b1);
    registers.expect_value(REG_GEOMETRY, SETTING_DEFAULT[0], SETTING_MASK[0], "GEOMETRY in the first cycle after both resets");
    plain_frame(1, 1'b1);

    note("rst_n swept over a register read and a write");
    sweep_register_access(1'b1, 1'b0);
    sweep_register_access(1'b1, 1'b1);
    note("reg_rst_n swept over a register read and a write");
    sweep_register_access(1'b0, 1'b0);
    sweep_register_access(1'b0, 1'b1);

    note("reg_rst_n over a register request, the request held or dropped");
    sweep_cut_requests(1'b0, 1'b0);
    note("reg_rst_n and rst_n over a register request");
    sweep_cut_requests(1'b1, 1'b0);
    note("reg_rst_n over a register request from random start states");
    sweep_cut_requests(1'b0, 1'b1);

    note("rst_n swept over the stream, QP and report handshakes");
    for (int j = 0; j < 6; j++) begin
      cut_traffic(j % 4, 1'b0);
      plain_frame(1, 1'b1);
    end
  endtask

  task automatic run_tap();
    start_bench(1'b1);
    check_tap();
  endtask

  task automatic check_tap();
    logic [63:0] data;
    logic [3:0] captured;
    logic [63:0] pattern;

    note("IDCODE after a TMS reset");
    pattern = {random.next(), random.next()};
    tap.shift_dr(64, pattern, data);
    if (data[31:0] !== IDCODE_VALUE)
      fail($sformatf("IDCODE after Test-Logic-Reset reads 0x%08h, 0x%08h expected", data[31:0], IDCODE_VALUE));
    if (data[63:32] !== pattern[31:0])
      fail($sformatf("IDCODE register is not 32 bits long: bits 63:32 read 0x%08h, 0x%08h expected", data[63:32], pattern[31:0]));

    note("IR capture and every instruction code");
    for (int code = 0; code < 16; code++) begin
      tap.shift_ir(4'(code), captured);
      if (captured !== IR_CAPTURE)
        fail($sformatf("IR capture reads %b, %b expected", captured, IR_CAPTURE));
      pattern = {random.next(), random.next()};
      if (4'(code) == IR_IDCODE) begin
        tap.shift_dr(40, pattern, data);
        if (data[31:0] !== IDCODE_VALUE || data[39:32] !== pattern[7:0])
          fail($sformatf("IDCODE instruction: DR reads 0x%010h", data[39:0]));
      end else if (4'(code) == IR_BIST_STATUS) begin
        tap.shift_dr(BIST_STATUS_LENGTH + 8, pattern, data);
        if (data[BIST_STATUS_LENGTH +: 8] !== pattern[7:0])
          fail($sformatf("BIST_STATUS register is not %0d bits long (DR reads 0x%010h, TDI 0x%02h)", BIST_STATUS_LENGTH, data[36:0], pattern[7:0]));
        if (data[0] !== 1'b0 || data[1] !== 1'b0)
          fail($sformatf("BIST_STATUS 0x%08h before any BIST run", data[BIST_STATUS_LENGTH-1:0]));
      end else if (4'(code) == IR_BIST_CONTROL) begin
        pattern[15] = 1'b0;
        tap.shift_dr(16, pattern, data);
        if (data[15:1] !== pattern[14:0])
          fail($sformatf("BIST_CONTROL register is not 1 bit long (DR reads 0x%04h, TDI 0x%04h)", data[15:0], pattern[15:0]));
      end else begin
        tap.shift_dr(16, pattern, data);
        if (data[0] !== 1'b0 || data[15:1] !== pattern[14:0])
          fail($sformatf("instruction %b does not act as BYPASS: DR reads 0x%04h for TDI 0x%04h", 4'(code), data[15:0], pattern[15:0]));
      end
    end

    // the capture value must come from Capture-IR itself, with no DR scan in between
    note("IR scans back to back");
    for (int i = 0; i < 2; i++) begin
      tap.shift_ir(i == 0 ? IR_BYPASS : IR_IDCODE, captured);
      if (captured !== IR_CAPTURE)
        fail($sformatf("IR capture reads %b in the IR scan after an IR scan, %b expected", captured, IR_CAPTURE));
    end

    note("TMS reset from every state");
    for (int target = 0; target < 16; target++) begin
      tap.load_ir(IR_BYPASS);
      tap.goto(tap_state_t'(target));
      tap.reset();
      tap.shift_dr(32, 64'h0, data);
      if (data[31:0] !== IDCODE_VALUE)
        fail($sformatf("TMS reset from %s: DR reads 0x%08h, IDCODE expected", tap_state_t'(target), data[31:0]));
    end

    note("TMS reset from random states");
    for (int i = 0; i < 8; i++) begin
      tap.random_walk(random.range(8, 60));
      tap.reset();
      tap.shift_dr(32, 64'h0, data);
      if (data[31:0] !== IDCODE_VALUE)
        fail($sformatf("TMS reset after a random walk: DR reads 0x%08h, IDCODE expected", data[31:0]));
    end

    note("the core is not disturbed by the TAP");
    registers.expect_value(REG_STATUS, 32'h0, 32'h1 << STATUS_BIST_ACTIVE, "STATUS after TAP traffic");
  endtask

  // STATUS shows BIST active from a crossing that the bench does not time, so the bit is left
  // to the explicit checks of the BIST runs until the next rst_n
  task automatic start_bist();
    score.image.lose(REG_STATUS, port.cycle, 32'h1 << STATUS_BIST_ACTIVE);
    tap.bist_start();
  endtask

  task automatic wait_bist(output logic [BIST_STATUS_LENGTH-1:0] status, input string what);
    int polls = 0;
    step(19000);
    do begin
      tap.bist_status(status);
      polls++;
      if (!status[0]) step(500);
    end while (!status[0] && polls < 80);
    if (!status[0]) fail($sformatf("%s: BIST not done, status 0x%08h", what, status));
  endtask

  task automatic run_bist();
    logic [BIST_STATUS_LENGTH-1:0] status;
    logic [31:0] data;
    int cycles;
    require_case("geometry");
    start_bench(1'b1);
    check_tap();

    note("BIST on clean macros");
    registers.expect_value(REG_STATUS, 32'h0, 32'h1 << STATUS_BIST_ACTIVE, "STATUS before BIST");
    start_bist();
    step(100);
    registers.read(REG_STATUS, data);
    if (data[STATUS_BIST_ACTIVE] !== 1'b1) fail($sformatf("STATUS 0x%08h shortly after the BIST start", data));
    wait_bist(status, "clean run");
    cycles = int'(status[28:13]);
    if (status[12:2] !== 11'h0 || status[1] !== 1'b0)
      fail($sformatf("clean BIST run: status 0x%08h (fail flags 0x%03h, running %b)", status, status[12:2], status[1]));
    if (cycles == 0 || cycles > BIST_CYCLE_LIMIT) fail($sformatf("BIST took %0d cycles", cycles));
    $display("FIGURE bist_cycles %0d", cycles);
    registers.expect_value(REG_STATUS, 32'h0, 32'h1 << STATUS_BIST_ACTIVE, "STATUS after BIST");

    for (int m = 0; m < MACROS; m++) begin
      int address = random.range(0, macro_depth(m) - 1);
      int bit_index = random.range(0, macro_width(m) - 1);
      logic value = logic'(random.range(0, 1));
      set_fault(macro_name(m), address, bit_index, value);
      note($sformatf("BIST with %s word %0d bit %0d stuck at %0d", macro_name(m), address, bit_index, value));
      start_bist();
      wait_bist(status, macro_name(m));
      if (status[12:2] !== 11'(1 << m))
        fail($sformatf("stuck bit in %s: fail flags 0x%03h, 0x%03h expected", macro_name(m), status[12:2], 11'(1 << m)));
      if (status[28:13] == 16'h0 || int'(status[28:13]) > BIST_CYCLE_LIMIT)
        fail($sformatf("stuck bit in %s: BIST took %0d cycles", macro_name(m), status[28:13]));
    end
    clear_fault();

    note("rst_n and a frame after BIST");
    core_reset(8);
    step(16);
    registers.expect_value(REG_STATUS, 32'h0, 32'h1 << STATUS_BIST_ACTIVE, "STATUS after rst_n");
    plain_frame(1, 1'b1);
  endtask

  task automatic run_dr2();
    logic [BIST_STATUS_LENGTH-1:0] status;
    logic [31:0] data;
    require_case("geometry");

    note("TAP left at its power-up state, TCK stopped");
    port.tck_enable = 1'b0;
    port.tms = logic'(random.range(0, 1));
    port.tdi = logic'(random.range(0, 1));
    start_bench(1'b0);
    core_reset(8);
    bist_watch = 1'b1;
    fork
      watch_bist_idle("power-up TAP state");
      begin
        plain_frame(1, 1'b1);
        bist_watch = 1'b0;
      end
    join

    note("random TAP walk, TCK stopped, rst_n alone");
    port.tck_enable = 1'b1;
    tap.random_walk(200);
    port.tck_enable = 1'b0;
    step(100);
    core_reset(8);
    bist_watch = 1'b1;
    fork
      watch_bist_idle("after a random TAP walk");
      begin
        plain_frame(1, 1'b1);
        bist_watch = 1'b0;
      end
    join

    note("rst_n after a finished BIST run");
    port.tck_enable = 1'b1;
    tap.reset();
    start_bist();
    wait_bist(status, "BIST before rst_n");
    port.tck_enable = 1'b0;
    step(100);
    core_reset(8);
    bist_watch = 1'b1;
    fork
      watch_bist_idle("after a finished BIST run");
      begin
        plain_frame(1, 1'b0);
        note("TMS reset after rst_n");
        port.tck_enable = 1'b1;
        tap.reset();
        step(200);
        registers.read(REG_STATUS, data);
        if (data[STATUS_BIST_ACTIVE] !== 1'b0) fail($sformatf("STATUS 0x%08h after a TMS reset", data));
        encoder.code_frame(frame_number[1], ctu_count(case_settings[1]), 0, 1'b1, 0);
        plain_frame(1, 1'b1);
        bist_watch = 1'b0;
      end
    join

    note("rst_n stops a running BIST");
    start_bist();
    step(200);
    registers.read(REG_STATUS, data);
    if (data[STATUS_BIST_ACTIVE] !== 1'b1) fail($sformatf("STATUS 0x%08h after a BIST start", data));
    core_reset(8);
    step(16);
    registers.read(REG_STATUS, data);
    if (data[STATUS_BIST_ACTIVE] !== 1'b0) fail($sformatf("STATUS 0x%08h after rst_n stopped BIST", data));
    plain_frame(1, 1'b1);
  endtask

  // a frame-start block during a first pass: the new frame replaces the one cut off
  task automatic run_restart();
    require_case("geometry");
    start_bench(1'b1);
    for (int cut = 1; cut <= 8; cut++) begin
      note($sformatf("frame position 1 restarts frame position 2 after %0d blocks", cut));
      registers.program_settings(case_settings[1]);
      fork
        begin
          stream.send_blocks(frame_first_block[2], frame_first_block[2] + cut - 1, 1);
          stream.send_frame(1);
        end
        finish_frame(1);
      join
    end

    note("frame ends on lane 1 with the lanes in phase");
    for (int gap = 0; gap < 16; gap++) begin
      registers.program_settings(case_settings[1]);
      fork
        send_frame_end_in_phase(1, gap);
        finish_frame(1);
      join
    end

    // frame 2 has an odd number of blocks, so frame 1 then starts on lane 1 and its
    // frame end, a block inside the geometry, falls on lane 0
    note("frame ends on lane 0 with the lanes in phase");
    registers.program_settings(case_settings[2]);
    fork
      stream.send_frame(2);
      finish_frame(2);
    join
    for (int gap = 0; gap < 16; gap++) begin
      registers.program_settings(case_settings[1]);
      fork
        send_frame_end_in_phase(1, gap);
        finish_frame(1);
      join
    end
  endtask

  // the last four blocks of a frame sent after the lanes have emptied, the second one
  // `gap` cycles late, so that for some gap both lanes run their steps in phase and the
  // frame-end result of lane 1 lands in the same cycle as the lane 0 result before it
  task automatic send_frame_end_in_phase(int position, int gap);
    int last = frame_last_block[position];
    stream.send_blocks(frame_first_block[position], last - 4, position);
    step(64);
    stream.send_blocks(last - 3, last - 3, position);
    step(gap);
    stream.send_blocks(last - 2, last, position);
  endtask

  // svf replay
  int svf_statements = 0;
  int svf_scans = 0;

  function automatic bit svf_hex(string text, int length, output logic [63:0] value);
    value = '0;
    if (text.len() == 0 || text.len() > 16 || length < 1 || length > 64) return 1'b0;
    for (int i = 0; i < text.len(); i++) begin
      byte c = text[i];
      int digit;
      if (c >= "0" && c <= "9") digit = int'(c - "0");
      else if (c >= "A" && c <= "F") digit = int'(c - "A") + 10;
      else if (c >= "a" && c <= "f") digit = int'(c - "a") + 10;
      else return 1'b0;
      value = (value << 4) | 64'(digit);
    end
    if (length < 64 && (value >> length) != 0) return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit svf_number(string text, output int value);
    value = 0;
    if (text.len() == 0 || text.len() > 9) return 1'b0;
    for (int i = 0; i < text.len(); i++) begin
      if (text[i] < "0" || text[i] > "9") return 1'b0;
      value = value * 10 + int'(text[i] - "0");
    end
    return 1'b1;
  endfunction

  // parentheses count as spaces, so a value follows its keyword
  function automatic void svf_words(string statement, ref string words [$]);
    string word = "";
    words.delete();
    for (int i = 0; i <= statement.len(); i++) begin
      byte c = i < statement.len() ? statement[i] : " ";
      if (c == " " || c == "\t" || c == "(" || c == ")" || c == "\r" || c == "\n") begin
        if (word.len() > 0) words.push_back(word.toupper());
        word = "";
      end else begin
        word = {word, string'(c)};
      end
    end
  endfunction

  task automatic svf_scan(bit instruction, int length, logic [63:0] tdi, output logic [63:0] tdo);
    logic bit_out;
    tdo = '0;
    tap.goto(instruction ? SHIFT_IR : SHIFT_DR);
    for (int i = 0; i < length; i++) begin
      tap.clock(i == length - 1, tdi[i], bit_out);
      tdo[i] = bit_out;
    end
    tap.goto(RUN_TEST_IDLE);
  endtask

  task automatic svf_statement(string statement, int line);
    string words [$];
    string where = $sformatf("SVF line %0d", line);
    svf_words(statement, words);
    if (words.size() == 0) return;
    statement = words[0];
    for (int i = 1; i < words.size(); i++) statement = {statement, " ", words[i]};
    svf_statements++;
    case (words[0])
      "TRST": if (words.size() != 2 || words[1] != "OFF") fail($sformatf("%s: only TRST OFF is supported: %s", where, statement));
      "ENDIR", "ENDDR":
        if (words.size() != 2 || words[1] != "IDLE") fail($sformatf("%s: only an end state of IDLE is supported: %s", where, statement));
      "HIR", "HDR", "TIR", "TDR":
        if (words.size() != 2 || words[1] != "0") fail($sformatf("%s: only a header or trailer of 0 is supported: %s", where, statement));
      "FREQUENCY": begin
        real hz;
        if (words.size() != 3 || words[2] != "HZ" || $sscanf(words[1], "%f", hz) != 1)
          fail($sformatf("%s: unreadable frequency: %s", where, statement));
        else note($sformatf("%s: TCK at %0.1f MHz in the file, %0.1f MHz in the bench", where, hz / 1.0e6, 1.0e3 / 20.0));
      end
      "STATE": begin
        if (words.size() < 2) fail($sformatf("%s: STATE without a state", where));
        for (int i = 1; i < words.size(); i++) begin
          if (words[i] == "RESET") tap.reset();
          else if (words[i] == "IDLE") tap.idle();
          else fail($sformatf("%s: state %s is not supported", where, words[i]));
        end
      end
      "RUNTEST": begin
        int i = 1;
        int cycles;
        logic tdo;
        if (i < words.size() && words[i] == "IDLE") i++;
        if (i + 1 >= words.size() || !svf_number(words[i], cycles) || words[i + 1] != "TCK") begin
          fail($sformatf("%s: only RUNTEST [IDLE] n TCK [ENDSTATE IDLE] is supported: %s", where, statement));
        end else begin
          i += 2;
          if (i < words.size() && !(i + 2 == words.size() && words[i] == "ENDSTATE" && words[i + 1] == "IDLE"))
            fail($sformatf("%s: only RUNTEST [IDLE] n TCK [ENDSTATE IDLE] is supported: %s", where, statement));
          tap.idle();
          repeat (cycles) tap.clock(1'b0, 1'b0, tdo);
        end
      end
      "SIR", "SDR": begin
        int length;
        bit have_tdi = 1'b0;
        bit have_tdo = 1'b0;
        bit readable = 1'b1;
        logic [63:0] tdi;
        logic [63:0] expected;
        logic [63:0] mask;
        logic [63:0] seen;
        if (words.size() < 2 || !svf_number(words[1], length) || length < 1 || length > 64) begin
          fail($sformatf("%s: scan length unreadable or above 64: %s", where, statement));
          return;
        end
        mask = length == 64 ? '1 : (64'd1 << length) - 1;
        for (int i = 2; i < words.size(); i += 2) begin
          logic [63:0] value;
          if (i + 1 >= words.size() || !svf_hex(words[i + 1], length, value)) begin
            readable = 1'b0;
            break;
          end
          case (words[i])
            "TDI": begin tdi = value; have_tdi = 1'b1; end
            "TDO": begin expected = value; have_tdo = 1'b1; end
            "MASK": mask = value;
            default: readable = 1'b0;
          endcase
        end
        if (!readable || !have_tdi) begin
          fail($sformatf("%s: unreadable scan: %s", where, statement));
          return;
        end
        svf_scan(words[0] == "SIR", length, tdi, seen);
        svf_scans++;
        if (have_tdo && ((seen ^ expected) & mask) != 0)
          fail($sformatf("%s: %s %0d reads 0x%0h, expected 0x%0h under mask 0x%0h",
                         where, words[0], length, seen, expected, mask));
      end
      default: fail($sformatf("%s: statement not supported: %s", where, statement));
    endcase
  endtask

  task automatic replay_svf(string path);
    int fd = $fopen(path, "r");
    string line;
    string statement = "";
    int line_number = 0;
    int start_line = 1;
    bit open = 1'b0;
    if (fd == 0) begin
      fail($sformatf("SVF file %s cannot be read", path));
      return;
    end
    while ($fgets(line, fd) > 0) begin
      int cut = line.len();
      line_number++;
      for (int i = 0; i < line.len(); i++) begin
        if (line[i] == "!" || (line[i] == "/" && i + 1 < line.len() && line[i + 1] == "/")) begin
          cut = i;
          break;
        end
      end
      line = line.substr(0, cut - 1);
      for (int i = 0; i < line.len(); i++) begin
        if (line[i] == ";") begin
          svf_statement(statement, start_line);
          statement = "";
          open = 1'b0;
        end else begin
          if (!open && line[i] != " " && line[i] != "\t" && line[i] != "\n" && line[i] != "\r") begin
            open = 1'b1;
            start_line = line_number;
          end
          statement = {statement, string'(line[i])};
        end
      end
      statement = {statement, " "};
    end
    $fclose(fd);
    begin
      string rest [$];
      svf_words(statement, rest);
      if (rest.size() != 0) fail($sformatf("SVF file %s ends inside a statement: %s", path, statement));
    end
    if (svf_scans == 0) fail($sformatf("SVF file %s holds no scan", path));
    note($sformatf("SVF file %s: %0d statements, %0d scans replayed", path, svf_statements, svf_scans));
  endtask

  task automatic run_svf();
    string path = {cases_folder(), "bist/bist.svf"};
    void'($value$plusargs("svf=%s", path));
    start_bench(1'b0);
    score.image.lose(REG_STATUS, port.cycle, 32'h1 << STATUS_BIST_ACTIVE);
    replay_svf(path);
    step(16);
    registers.expect_value(REG_STATUS, 32'h0, 32'h1 << STATUS_BIST_ACTIVE, "STATUS after the SVF replay");
  endtask

  task automatic run_geometry();
    run_case_test("geometry");
    note("DEVIATION saturated at both ends");
    saturate_deviation(0, 1'b0);
    saturate_deviation(1, 1'b1);
    note("drain cases");
    run_drain_cases();
  endtask

  // dev is driven just past the range of DEVIATION, down with no bits against the largest
  // prediction of the frame and up with 0xFFFFFF bits against the smallest
  task automatic saturate_deviation(int position, bit upward);
    int frame = frame_number[position];
    int count = ctu_count(case_settings[position]);
    logic [31:0] limit = upward ? 32'h7FFF_FFFF : 32'h8000_0000;
    longint bits = upward ? 24'hFFFFFF : 0;
    int ctu = 0;
    for (int c = 1; c < count; c++)
      if (upward ? plan_pred(position, c) < plan_pred(position, ctu) : plan_pred(position, c) > plan_pred(position, ctu)) ctu = c;
    registers.program_settings(case_settings[position]);
    fork
      stream.send_frame(position);
      begin
        longint at;
        encoder.wait_plan(frame);
        encoder.check_plan_registers();
        while (upward ? score.dev <= longint'(limit) : score.dev >= -longint'(limit)) encoder.report(frame, ctu, bits, 1'b0, at);
        encoder.report(frame, ctu, bits, 1'b1, at);
        registers.check_plan_end($sformatf("plan end of frame position %0d at dev %0d", position, score.dev));
      end
    join
    if (score.plan_ends[$].deviation !== limit)
      fail($sformatf("frame position %0d ended at DEVIATION 0x%08h, not at the limit", position, score.plan_ends[$].deviation));
  endtask

  // drain: frames whose blocks inside the geometry are still in the lanes at the frame end
  localparam int DRAIN_LATE_LIMIT = 40;
  localparam int RESTART_REGION_CTUS [4] = '{2, 3, 6, 7};

  // descriptors of a flat 0 block and of noise around 512
  function automatic logic [63:0] flat_block(logic [15:0] mark);
    return {mark, 48'h0000_0000_0001};
  endfunction

  function automatic logic [63:0] noise_block(logic [15:0] mark, logic [31:0] seed);
    return {mark, 10'd512, 4'd6, 2'd0, seed};
  endfunction

  // The drain frames are built by the bench, not by the model's generator. Every block inside
  // the geometry is flat 0, so its 64 levels are 0 at 4 eighths of a bit each: 32 trial bits and
  // no satd. With n_min 7 every region takes b_default 0, and each of its CTUs predicts exp2q(a):
  // 32 bits for a point of 32 bits (a = 1280), 64 for 64 (a = 1536), and 1 in an empty region.
  // The budget of 2**32 - 1 leaves the offset at -32, and every QP at qp_min.
  function automatic void drain_frame(int position, int frame, int first, int last, logic [31:0] geometry,
                                      logic [31:0] total);
    frame_first_block[position] = first;
    frame_last_block[position] = last;
    frame_number[position] = frame;
    frame_offset[position] = -32;
    frame_total_register[position] = total;
    frame_plan_total[position] = 44'(total);
    frame_total_below[position] = '0;
    frame_budget[position] = 32'hFFFF_FFFF;
    case_settings[position] = SETTING_DEFAULT;
    case_settings[position][0] = geometry;
    case_settings[position][2] = 32'hFFFF_FFFF;
    case_settings[position][5] = 32'h0010_0007;
    case_settings[position][6] = 32'h0000_0000;
    ctu_listed[position] = 1'b1;
    for (int c = 0; c < CTU_LIMIT; c++) begin
      plan_word[position][c] = '0;
      ctu_expected[position][c] = '0;
    end
    for (int r = 0; r < REGION_LIMIT; r++) region_expected[position][r] = '0;
  endfunction

  function automatic void load_drain_case();
    case_name = "drain";
    for (int i = 0; i < BLOCK_LIMIT; i++) block_word[i] = '1;
    write_total = 0;
    script_total = 0;

    // one block with both marks, frame 1
    block_word[0] = flat_block(16'hD000);
    drain_frame(0, 1, 0, 0, 32'h0000_0000, 32);
    plan_word[0][0] = {33'd32, 6'd4};
    ctu_expected[0][0] = {28'd0, 20'd32, 16'd0};
    region_expected[0][0] = {11'd0, 20'd1280};

    // two blocks of CTU (0, 0), frame 1
    block_word[1] = flat_block(16'h9000);
    block_word[2] = flat_block(16'h5000);
    drain_frame(1, 1, 1, 2, 32'h0000_0000, 64);
    plan_word[1][0] = {33'd64, 6'd4};
    ctu_expected[1][0] = {28'd0, 20'd64, 16'd0};
    region_expected[1][0] = {11'd0, 20'd1536};

    // 4 x 1, frame 2: three blocks of CTU row 5, then the frame end at CTU (0, 0)
    block_word[3] = noise_block(16'hA140, 32'h0135_79BD);
    block_word[4] = noise_block(16'h2141, 32'h0246_8ACE);
    block_word[5] = noise_block(16'h2142, 32'h0369_CF03);
    block_word[6] = flat_block(16'h6000);
    drain_frame(2, 2, 3, 6, 32'h0000_0003, 66);
    plan_word[2][0] = {33'd32, 6'd4};
    plan_word[2][1] = {33'd32, 6'd4};
    plan_word[2][2] = {33'd1, 6'd4};
    plan_word[2][3] = {33'd1, 6'd4};
    ctu_expected[2][0] = {28'd0, 20'd32, 16'd0};
    region_expected[2][0] = {11'd0, 20'd1280};

    // 4 x 4, frame 1 of one block after a first pass of frame 0 that it cuts off: the block
    // lies at CTU (1, 3), in region 1 with CTUs 2, 3 and 6, or outside at CTU (5, 1)
    block_word[7] = flat_block(16'h8001);
    block_word[8] = flat_block(16'h0002);
    block_word[9] = flat_block(16'h0042);
    block_word[10] = flat_block(16'hD043);
    block_word[11] = flat_block(16'hD141);
    drain_frame(3, 1, 10, 10, 32'h0000_0303, 140);
    for (int c = 0; c < 16; c++) plan_word[3][c] = {33'd1, 6'd4};
    foreach (RESTART_REGION_CTUS[i]) plan_word[3][RESTART_REGION_CTUS[i]] = {33'd32, 6'd4};
    ctu_expected[3][7] = {28'd0, 20'd32, 16'd0};
    region_expected[3][1] = {11'd0, 20'd1280};
    drain_frame(4, 1, 11, 11, 32'h0000_0303, 16);
    for (int c = 0; c < 16; c++) plan_word[4][c] = {33'd1, 6'd4};

    block_total = 12;
    frame_total = 5;
    note($sformatf("case %s: %0d blocks, %0d frames, built by the bench", case_name, block_total, frame_total));
  endfunction

  // The plan registers as every frame reads them, then PLAN_TOTAL against the case's total, a
  // sweep and a final pass that releases the plan.
  task automatic finish_drain_frame(int position, string what);
    int frame = frame_number[position];
    int count = ctu_count(case_settings[position]);
    logic [31:0] total;
    encoder.wait_plan(frame);
    encoder.check_plan_registers();
    registers.read(REG_PLAN_TOTAL, total);
    note($sformatf("%s: PLAN_TOTAL %0d, %0d expected, plan loaded %0d edges after the frame end",
                   what, total, frame_total_register[position], score.loaded_edge - stream.end_edge[position]));
    if (total !== frame_total_register[position])
      fail($sformatf("%s: PLAN_TOTAL reads %0d, %0d expected", what, total, frame_total_register[position]));
    encoder.sweep(frame, count);
    encoder.code_frame(frame, count, 0, 1'b1, 10);
    registers.check_plan_end($sformatf("plan end of %s", what));
  endtask

  // offered once smp_ready is high, so that the first block's beats are taken at consecutive edges
  task automatic await_stream_open();
    leave_clk_edge();
    while (port.smp_ready !== 1'b1) step(1);
  endtask

  task automatic drain_one_block();
    string what = "drain frame of one block";
    registers.program_settings(case_settings[0]);
    await_stream_open();
    fork
      stream.send_frame(0);
      finish_drain_frame(0, what);
    join
    if (stream.end_edge[0] - stream.start_edge[0] != 3)
      fail($sformatf("%s: the beats were accepted from edge %0d to %0d, not at four edges in a row",
                     what, stream.start_edge[0], stream.end_edge[0]));
  endtask

  // the frame-end block offered `late` cycles after the first block's last beat is accepted
  task automatic drain_two_blocks(int late);
    string what = $sformatf("drain frame of two blocks, the second %0d cycles late", late);
    longint first_end;
    registers.program_settings(case_settings[1]);
    await_stream_open();
    fork
      begin
        stream.send_blocks(frame_first_block[1], frame_first_block[1], 1);
        first_end = stream.last_accept_edge;
        if (late > 0) step(late);
        stream.send_blocks(frame_last_block[1], frame_last_block[1], 1);
        note($sformatf("%s: last beats accepted at edges %0d and %0d", what, first_end, stream.end_edge[1]));
      end
      finish_drain_frame(1, what);
    join
  endtask

  task automatic drain_outside_first();
    string what = "drain frame with blocks outside the geometry 300 cycles ahead of its frame end";
    registers.program_settings(case_settings[2]);
    await_stream_open();
    fork
      begin
        stream.send_blocks(frame_first_block[2], frame_last_block[2] - 1, 2);
        step(300);
        stream.send_blocks(frame_last_block[2], frame_last_block[2], 2);
      end
      finish_drain_frame(2, what);
    join
  endtask

  // A frame of one block that cuts off a first pass, its four beats taken at consecutive edges
  // after the last beat of the cut-off frame's `cut` blocks, or 64 cycles later once the lanes
  // are empty. It ends during the restart, and is planned from its own block.
  task automatic restart_one_block(int position, int cut, bit pause);
    string what = $sformatf("frame of one block %s the geometry after %0d cut-off block%s%s",
                            position == 3 ? "inside" : "outside", cut, cut == 1 ? "" : "s",
                            pause ? " and 64 cycles" : "");
    int plans_before = score.plans_loaded;
    registers.program_settings(case_settings[position]);
    await_stream_open();
    fork
      begin
        stream.send_blocks(7, 6 + cut, position);
        if (pause) step(64);
        stream.send_blocks(frame_first_block[position], frame_last_block[position], position);
        if (stream.end_edge[position] - stream.start_edge[position] != 3)
          fail($sformatf("%s: the beats were accepted from edge %0d to %0d, not at four edges in a row",
                         what, stream.start_edge[position], stream.end_edge[position]));
        // the sample stream stays closed until the clear that follows this frame's plan load
        while (!encoder.halt && (score.plans_loaded == plans_before || port.cycle <= score.loaded_edge + 250)) begin
          if (port.smp_ready !== 1'b0) begin
            fail($sformatf("%s: smp_ready high at edge %0d, %0d edges after the frame end, %s", what, port.cycle,
                           port.cycle - stream.end_edge[position],
                           score.plans_loaded == plans_before ? "with no plan loaded" : "before the clear after the plan load ends"));
            break;
          end
          step(1);
        end
      end
      finish_drain_frame(position, what);
    join
  endtask

  task automatic run_drain_cases();
    int plans_before = score.plans_loaded;
    int ctu_before = ctu_checks;
    int region_before = region_checks;
    int frames = DRAIN_LATE_LIMIT + 9;
    load_drain_case();
    drain_one_block();
    for (int late = 0; late <= DRAIN_LATE_LIMIT; late++) drain_two_blocks(late);
    drain_two_blocks(48);
    drain_two_blocks(64);
    drain_outside_first();
    for (int position = 3; position <= 4; position++) begin
      restart_one_block(position, 1, 1'b0);
      restart_one_block(position, 3, 1'b1);
    end
    if (score.plans_loaded - plans_before != frames)
      fail($sformatf("%0d plans loaded in the drain cases, %0d expected", score.plans_loaded - plans_before, frames));
    if (ctu_checks - ctu_before != frames || region_checks - region_before != frames)
      fail($sformatf("the banks were checked at %0d (CTU) and %0d (region) of %0d plan loads in the drain cases",
                     ctu_checks - ctu_before, region_checks - region_before, frames));
    if (score.expected.size() != 0)
      fail($sformatf("%0d drain frames never got a plan", score.expected.size()));
  endtask

  task automatic run_drain();
    start_bench(1'b1);
    run_drain_cases();
  endtask

  // host's plan end count
  logic [15:0] host_count = 16'd0;
  longint host_plans = 0;

  // A host that counts plan ends adds the difference between two PLAN_END counts, modulo
  // 65,535 once the count is nonzero, because the count skips 0 when it wraps.
  task automatic host_plan_count(string what);
    logic [31:0] data;
    logic [15:0] count;
    longint counted;
    registers.read(REG_PLAN_END, data);
    count = data[15:0];
    counted = host_count == 0 ? longint'(count) : (longint'(count) - longint'(host_count) + 65535) % 65535;
    host_plans += counted;
    if (host_plans != score.plan_ends.size())
      fail($sformatf("%s: PLAN_END count %0d after %0d gives %0d plan ends in all, the bench counted %0d",
                     what, count, host_count, host_plans, score.plan_ends.size()));
    note($sformatf("%s: PLAN_END count %0d, %0d plan ends since the count %0d (%0d modulo 65,536), %0d in all",
                   what, count, counted, host_count, (longint'(count) - longint'(host_count) + 65536) % 65536, host_plans));
    host_count = count;
  endtask

  // a frame of the wrap run; the bits of its bits_last report follow the frame's index
  task automatic wrap_frame(int index, int frames);
    int position = index % frame_total;
    int frame = frame_number[position];
    int ends = index + 1;
    longint at;
    if (ends >= 65533 || ends > frames - 4) quiet = 1'b0;
    encoder.wait_plan(frame);
    encoder.check_plan_registers();
    encoder.sweep(frame, 1);
    // the first read of this pairing read is served before the write of plan end 65,536
    if (ends == 65536) begin
      @(posedge reg_clk);
      fork
        registers.check_plan_end("pairing read across the write of plan end 65536", 1'b0);
        begin
          step(8);
          encoder.report(frame, 0, longint'(index % 4096), 1'b1, at);
        end
      join
      note($sformatf("pairing read across the write of plan end 65536: first PLAN_END read 0x%08h", registers.first_plan_end));
    end else begin
      encoder.report(frame, 0, longint'(index % 4096), 1'b1, at);
    end
    if (ends == 1 || ends == 30000 || ends == 60000 || ends >= 65534 || ends == frames) begin
      registers.check_plan_end($sformatf("plan end %0d", ends));
      host_plan_count($sformatf("plan end %0d", ends));
    end
    if (ends % 16384 == 0) note($sformatf("%0d plans ended by edge %0d", ends, port.cycle));
  endtask

  // the PLAN_END count from 65,535 to 1 and 2, outside the sign-off list
  task automatic run_wrap();
    int frames = 65537;
    int blocks = 2;
    longint first_edge;
    realtime first_time;
    void'($value$plusargs("wrap_frames=%d", frames));
    void'($value$plusargs("wrap_blocks=%d", blocks));
    if (frames < 1 || (blocks != 1 && blocks != 2)) begin
      fail($sformatf("wrap run of %0d frames of %0d blocks: 1 or more frames of 1 or 2 blocks expected", frames, blocks));
      finish_bench();
    end
    require_case(blocks == 1 ? "wrap_one" : "wrap");
    start_bench(1'b1);
    registers.apply_case_writes(0);
    host_plan_count("before the first plan end");
    quiet = 1'b1;
    first_edge = port.cycle;
    first_time = $realtime;
    fork
      // The frame-end block follows the first by 64 cycles. With +wrap_blocks=1 a frame is one
      // block that carries both marks, so its result is still in the lanes at the frame end.
      begin
        for (int n = 0; n < frames; n++) begin
          int position = n % frame_total;
          if (blocks == 1) begin
            stream.send_frame(position);
          end else begin
            stream.send_blocks(frame_first_block[position], frame_first_block[position], position);
            step(64);
            stream.send_blocks(frame_last_block[position], frame_last_block[position], position);
          end
        end
      end
      begin
        for (int n = 0; n < frames && !encoder.halt; n++) wrap_frame(n, frames);
      end
    join
    quiet = 1'b0;
    check_counters();
    if (score.plan_ends.size() != frames)
      fail($sformatf("%0d plan ends after %0d frames", score.plan_ends.size(), frames));
    if (host_plans != frames)
      fail($sformatf("the host counted %0d plan ends of %0d", host_plans, frames));
    note($sformatf("wrap run length: %0d cycles, %0d frames, %0d plan ends, %0.1f cycles a frame, %0.1f us",
                   port.cycle - first_edge, frames, score.plan_ends.size(), real'(port.cycle - first_edge) / real'(frames),
                   ($realtime - first_time) / 1000.0));
  endtask

  function automatic real watchdog_us(string name);
    case (name)
      "workload": return 700.0;
      "dr1": return 700.0;
      "dr4": return 700.0;
      "bist": return 700.0;
      "geometry": return 400.0;
      "resets": return 400.0;
      "dr2": return 300.0;
      "restart": return 400.0;
      "regs": return 400.0;
      "dr8": return 500.0;
      "wrap": return 60000.0;
      default: return 200.0;
    endcase
  endfunction

  initial begin
    real limit;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("error_limit=%d", error_limit));
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.909;
    limit = watchdog_us(test);
    void'($value$plusargs("watchdog_us=%f", limit));
    port.skew = period_ns * 0.25;
    port.period = period_ns;
    for (int i = 0; i < FRAME_LIMIT; i++) plan_edge[i] = -1;

    random = new(0);
    settings = new();
    score = new(settings);
    stream = new(port, settings, score);
    registers = new(port, settings, score);
    encoder = new(port, score, registers);
    tap = new(port);

    note($sformatf("test %s, seed %0d, clk period %0.3f ns", test, seed, period_ns));
    fork
      begin
        #(limit * 1000.0);
        fail($sformatf("watchdog: test %s still running after %0.0f us", test, limit));
        finish_bench();
      end
    join_none

    case (test)
      "workload": run_workload();
      "dr1": run_dr1();
      "dr3": run_dr3();
      "dr4": run_dr4();
      "dr8": run_dr8();
      "geometry": run_geometry();
      "regs": run_regs();
      "resets": run_resets();
      "tap": run_tap();
      "bist": run_bist();
      "dr2": run_dr2();
      "restart": run_restart();
      "svf": run_svf();
      "wrap": run_wrap();
      "drain": run_drain();
      default: fail($sformatf("unknown test %s", test));
    endcase
    if (encoder.plan_checked.size() != score.plans_loaded)
      fail($sformatf("%0d plans loaded, the plan registers were read after %0d of them",
                     score.plans_loaded, encoder.plan_checked.size()));
    registers.check_plan_end("plan end at the end of the run");
    step(32);
    finish_bench();
  end

endmodule

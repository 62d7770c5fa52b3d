module nrc_corrector (
  input  logic        clk,
  input  logic        reset,

  // qp requests
  input  logic        qp_req_valid,
  output logic        qp_req_ready,
  input  logic [10:0] qp_req_ctu,
  input  logic [1:0]  qp_req_frame,
  output logic        qp_rsp_valid,
  output logic [5:0]  qp_rsp_qp,
  output logic        qp_rsp_fallback,
  output logic        qp_plan_ready,
  output logic [1:0]  qp_plan_frame,

  // bit reports
  input  logic        bits_valid,
  output logic        bits_ready,
  input  logic [10:0] bits_ctu,
  input  logic [23:0] bits_count,
  input  logic [1:0]  bits_frame,
  input  logic        bits_last,

  // plan map
  output logic        plan_ce,
  output logic [10:0] plan_addr,
  input  logic [38:0] plan_rdata,

  // sequencer
  input  logic        plan_load,
  input  logic [1:0]  load_frame,
  input  logic [43:0] load_total,
  output logic        plan_released,

  // registers
  input  logic        release_plan,
  input  logic        clear_counters,
  input  logic [6:0]  ctu_cols,
  input  logic [6:0]  ctu_rows,
  input  logic [5:0]  qp_min,
  input  logic [5:0]  qp_max,
  input  logic [5:0]  fallback_qp,
  output logic [15:0] stale_count,

  // last ended plan
  output logic [31:0] deviation,
  output logic [15:0] plan_end_count,
  output logic [1:0]  plan_end_frame,
  output logic        plan_end_released
);

  localparam logic signed [39:0] DEV_MAX = 40'sh7f_ffff_ffff;

  // settings copied with the plan
  logic        plan_loaded;
  logic        plan_closing;
  logic [11:0] ctu_count;
  logic [11:0] plan_count;
  logic [5:0]  plan_qp_min;
  logic [5:0]  plan_qp_max;
  logic [5:0]  plan_fallback;

  assign qp_plan_ready = plan_loaded;

  // the geometry has been settled since the frame start, so its product can take a cycle
  always_ff @(posedge clk) begin
    ctu_count <= 12'({5'd0, ctu_rows} * {5'd0, ctu_cols});
    if (plan_load) begin
      plan_count <= ctu_count;
      plan_qp_min <= qp_min;
      plan_qp_max <= qp_max;
      plan_fallback <= fallback_qp;
    end
  end

  // request port
  logic        request_valid;
  logic [10:0] request_ctu;
  logic [1:0]  request_frame;
  logic        request_hit;

  always_ff @(posedge clk) begin
    if (reset) begin
      qp_req_ready <= 1'b0;
      request_valid <= 1'b0;
    end else begin
      qp_req_ready <= 1'b1;
      request_valid <= qp_req_valid & qp_req_ready;
    end
    request_ctu <= qp_req_ctu;
    request_frame <= qp_req_frame;
  end

  assign request_hit = request_valid & plan_loaded & (request_frame == qp_plan_frame)
                     & ({1'b0, request_ctu} < plan_count);

  // report port
  logic        report_held;
  logic        report_checked;
  logic [10:0] entry_ctu;
  logic [23:0] entry_count;
  logic [1:0]  entry_frame;
  logic        entry_last;
  logic        push;
  logic        report_current;
  logic        report_check;
  logic        report_drop;
  logic        report_take;
  logic        held_next;

  logic        report_accepted;
  logic [10:0] port_ctu;
  logic [23:0] port_count;
  logic [1:0]  port_frame;
  logic        port_last;

  // port registers
  always_ff @(posedge clk) begin
    if (reset) begin
      report_accepted <= 1'b0;
    end else begin
      report_accepted <= bits_valid & bits_ready;
    end
    port_ctu <= bits_ctu;
    port_count <= bits_count;
    port_frame <= bits_frame;
    port_last <= bits_last;
  end

  assign push = report_accepted;
  assign report_current = plan_loaded & !plan_closing & (entry_frame == qp_plan_frame)
                        & ({1'b0, entry_ctu} < plan_count);
  assign report_check = report_held & !report_checked;
  assign report_drop = report_check & !report_current;
  assign held_next = (report_held & !report_drop & !report_take) | push;

  always_ff @(posedge clk) begin
    if (push) begin
      entry_ctu <= port_ctu;
      entry_count <= port_count;
      entry_frame <= port_frame;
      entry_last <= port_last;
    end
  end

  // plan map slots
  // A request is read straight from its port register, or one cycle later from the
  // deferred register, and either read meets the answer. A checked report takes the
  // slot and defers the request. bits_ready admits a report only when no deferred
  // request can meet it, so every report is read two edges after it enters the entry.
  // bits_ready is computed without bits_valid, so it falls for a cycle after every
  // cycle in which it was high, while the port register may hold a report.
  logic        deferred_valid;
  logic [10:0] deferred_ctu;
  logic        deferred_next;
  logic        early_read;

  assign report_take = report_checked;
  assign early_read = request_valid & plan_loaded & !deferred_valid & !report_checked;
  assign deferred_next = request_hit & (deferred_valid | report_checked);
  assign plan_ce = deferred_valid | report_checked | early_read;
  assign plan_addr = deferred_valid ? deferred_ctu : report_checked ? entry_ctu : request_ctu;

  always_ff @(posedge clk) begin
    if (reset) begin
      report_held <= 1'b0;
      report_checked <= 1'b0;
      deferred_valid <= 1'b0;
      bits_ready <= 1'b0;
    end else begin
      report_held <= held_next;
      report_checked <= report_check & report_current;
      deferred_valid <= deferred_next;
      bits_ready <= !held_next & !deferred_next & !bits_ready;
    end
    deferred_ctu <= request_ctu;
  end

  // stale reports
  always_ff @(posedge clk) begin
    if (reset) begin
      stale_count <= 16'd0;
    end else if (clear_counters) begin
      stale_count <= {15'd0, report_drop};
    end else if (report_drop && stale_count != 16'hffff) begin
      stale_count <= stale_count + 16'd1;
    end
  end

  // answer pipeline, five cycles from the port
  logic       answer_valid [1:4];
  logic       answer_hit [1:4];
  logic       answer_loaded [1:4];
  logic       answer_early [1:4];
  logic [5:0] early_qp;
  logic [5:0] plan_qp;
  logic [2:0] delta;
  logic [7:0] qp_sum;

  assign plan_qp = answer_early[4] ? early_qp : plan_rdata[5:0];
  assign qp_sum = {2'b00, plan_qp} + {{5{delta[2]}}, delta};

  // The flags are reset too, so the answer registers hold known values after a reset. A
  // fallback answer takes the plan's copy while a plan is loaded, else the working setting.
  always_ff @(posedge clk) begin
    if (reset) begin
      for (int stage = 1; stage <= 4; stage++) begin
        answer_valid[stage] <= 1'b0;
        answer_hit[stage] <= 1'b0;
        answer_loaded[stage] <= 1'b0;
        answer_early[stage] <= 1'b0;
      end
      qp_rsp_valid <= 1'b0;
    end else begin
      answer_valid[1] <= request_valid;
      answer_hit[1] <= request_hit;
      answer_loaded[1] <= plan_loaded;
      answer_early[1] <= early_read;
      for (int stage = 2; stage <= 4; stage++) begin
        answer_valid[stage] <= answer_valid[stage - 1];
        answer_hit[stage] <= answer_hit[stage - 1];
        answer_loaded[stage] <= answer_loaded[stage - 1];
        answer_early[stage] <= answer_early[stage - 1];
      end
      qp_rsp_valid <= answer_valid[4];
    end
  end

  // an early read leaves the output register a cycle before the answer needs it
  always_ff @(posedge clk) begin
    if (answer_early[3]) begin
      early_qp <= plan_rdata[5:0];
    end
  end

  always_ff @(posedge clk) begin
    qp_rsp_fallback <= !answer_hit[4];
    if (!answer_hit[4]) begin
      qp_rsp_qp <= answer_loaded[4] ? plan_fallback : fallback_qp;
    end else if ($signed(qp_sum) < $signed({2'b00, plan_qp_min})) begin
      qp_rsp_qp <= plan_qp_min > plan_qp_max ? plan_qp_max : plan_qp_min;
    end else if ($signed(qp_sum) > $signed({2'b00, plan_qp_max})) begin
      qp_rsp_qp <= plan_qp_max;
    end else begin
      qp_rsp_qp <= qp_sum[5:0];
    end
  end

  // report pipeline to the plan read
  logic        report_valid [1:3];
  logic [23:0] report_count [1:3];
  logic        report_last [1:3];

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int stage = 1; stage <= 3; stage++) begin
        report_valid[stage] <= 1'b0;
      end
    end else begin
      report_valid[1] <= report_take;
      for (int stage = 2; stage <= 3; stage++) begin
        report_valid[stage] <= report_valid[stage - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    report_count[1] <= entry_count;
    report_last[1] <= entry_last;
    for (int stage = 2; stage <= 3; stage++) begin
      report_count[stage] <= report_count[stage - 1];
      report_last[stage] <= report_last[stage - 1];
    end
  end

  // deviation and remaining plan, both halves summed in one cycle and joined by the carry in the next
  logic signed [39:0] dev;
  logic [43:0]        rem;
  logic [32:0]        pred;
  logic [21:0]        dev_low_sum;
  logic [22:0]        rem_low_difference;
  logic               update_valid;
  logic               update_last;
  logic [19:0]        dev_low;
  logic signed [1:0]  dev_carry;
  logic signed [20:0] dev_high_part;
  logic               dev_low_zero;
  logic [21:0]        rem_low;
  logic               rem_borrow;
  logic [22:0]        rem_high_part;
  logic signed [21:0] dev_high_sum;
  logic [22:0]        rem_high_difference;

  assign pred = plan_rdata[38:6];
  assign dev_low_sum = {2'b00, dev[19:0]} + {2'b00, report_count[3][19:0]} - {2'b00, pred[19:0]};
  assign rem_low_difference = {1'b0, rem[21:0]} - {1'b0, pred[21:0]};
  assign dev_high_sum = 22'(dev_high_part) + 22'(dev_carry);
  assign dev_low_zero = dev_low == 20'd0;
  assign rem_high_difference = rem_high_part - {22'd0, rem_borrow};

  always_ff @(posedge clk) begin
    if (reset) begin
      update_valid <= 1'b0;
    end else begin
      update_valid <= report_valid[3];
    end
    update_last <= report_last[3];
    dev_low <= dev_low_sum[19:0];
    dev_carry <= dev_low_sum[21:20];
    dev_high_part <= 21'($signed(dev[39:20])) + 21'($signed({1'b0, report_count[3][23:20]}))
                   - 21'($signed({1'b0, pred[32:20]}));
    rem_low <= rem_low_difference[21:0];
    rem_borrow <= rem_low_difference[22];
    rem_high_part <= {1'b0, rem[43:22]} - {12'd0, pred[32:22]};
  end

  always_ff @(posedge clk) begin
    if (plan_load) begin
      dev <= 40'sd0;
      rem <= load_total;
    end else if (update_valid) begin
      if (dev_high_sum >= 22'sh080000) begin
        dev <= DEV_MAX;
      end else if (dev_high_sum < -22'sh080000 || (dev_high_sum == -22'sh080000 && dev_low_zero)) begin
        dev <= -DEV_MAX;
      end else begin
        dev <= {dev_high_sum[19:0], dev_low};
      end
      rem <= rem_high_difference[22] ? 44'd0 : {rem_high_difference[21:0], rem_low};
    end
  end

  // delta from the deviation against rem >> 3, >> 2 and >> 1
  logic [38:0] magnitude;
  logic        fresh;
  logic        positive;
  logic        negative;
  logic [2:0]  low_at_least;
  logic [2:0]  high_greater;
  logic [2:0]  high_equal;
  logic [2:0]  reached;
  logic [1:0]  step;

  always_ff @(posedge clk) begin
    fresh <= plan_load | update_valid;
    magnitude <= dev[39] ? 39'(-dev) : dev[38:0];
    positive <= !dev[39] && dev != 40'sd0;
    negative <= dev[39];
  end

  always_comb begin
    for (int level = 1; level <= 3; level++) begin
      low_at_least[level - 1] = magnitude[19:0] >= 20'(rem >> (4 - level));
      high_greater[level - 1] = {5'd0, magnitude[38:20]} > 24'(rem >> (24 - level));
      high_equal[level - 1] = {5'd0, magnitude[38:20]} == 24'(rem >> (24 - level));
    end
  end

  assign reached = high_greater | (high_equal & low_at_least);
  assign step = reached[2] ? 2'd3 : reached[1] ? 2'd2 : reached[0] ? 2'd1 : 2'd0;

  // The magnitude lags rem by one cycle after each update, so delta holds in that
  // cycle rather than mix an old deviation with a new rem.
  always_ff @(posedge clk) begin
    if (!fresh) begin
      if (positive) begin
        delta <= {1'b0, step};
      end else if (negative) begin
        delta <= -{1'b0, step};
      end else begin
        delta <= 3'd0;
      end
    end
  end

  // plan load and release
  logic ending;

  assign ending = release_plan | (update_valid & update_last);

  always_ff @(posedge clk) begin
    if (reset) begin
      plan_loaded <= 1'b0;
      plan_closing <= 1'b0;
      plan_released <= 1'b0;
      qp_plan_frame <= 2'd0;
    end else begin
      plan_released <= plan_loaded & !plan_load & ending;
      if (plan_load) begin
        plan_loaded <= 1'b1;
        plan_closing <= 1'b0;
        qp_plan_frame <= load_frame;
      end else begin
        if (ending) begin
          plan_loaded <= 1'b0;
        end
        if (report_check && report_current && entry_last) begin
          plan_closing <= 1'b1;
        end
      end
    end
  end

  // final deviation of the last ended plan
  // A plan released by CONTROL may still have reports between the entry and the update,
  // so the figure is taken once none is left, or at the next plan load at the latest.
  logic        end_pending;
  logic        end_by_control;
  logic        updates_pending;
  logic        end_capture;
  logic [31:0] dev_saturated;
  logic [15:0] plan_end_incremented;
  logic [15:0] plan_end_next;

  assign updates_pending = report_checked | report_valid[1] | report_valid[2] | report_valid[3] | update_valid;
  assign end_capture = end_pending & (!updates_pending | plan_load);

  // The count wraps from 65,535 to 1, so that 0 still means that no plan has ended
  // since rst_n.
  assign plan_end_incremented = plan_end_count + 16'd1;
  assign plan_end_next = {plan_end_incremented[15:1], ~plan_end_count[0] | &plan_end_count[15:1]};

  always_comb begin
    if (dev[39:31] == 9'h000 || dev[39:31] == 9'h1ff) begin
      dev_saturated = dev[31:0];
    end else if (dev[39]) begin
      dev_saturated = 32'h8000_0000;
    end else begin
      dev_saturated = 32'h7fff_ffff;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      end_pending <= 1'b0;
      end_by_control <= 1'b0;
      deviation <= 32'd0;
      plan_end_count <= 16'd0;
      plan_end_frame <= 2'd0;
      plan_end_released <= 1'b0;
    end else begin
      if (plan_loaded & !plan_load & ending) begin
        end_pending <= 1'b1;
        end_by_control <= !(update_valid & update_last);
      end else if (end_capture) begin
        end_pending <= 1'b0;
      end
      if (end_capture) begin
        deviation <= dev_saturated;
        plan_end_count <= plan_end_next;
        plan_end_frame <= qp_plan_frame;
        plan_end_released <= end_by_control;
      end
    end
  end

endmodule

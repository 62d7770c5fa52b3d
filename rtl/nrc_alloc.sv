module nrc_alloc (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  // sequencer
  input  logic        search_start,
  input  logic        plan_start,
  output logic        search_done,
  output logic        plan_done,
  output logic [5:0]  offset,
  output logic [43:0] plan_total,

  // configuration
  input  logic [6:0]  ctu_cols,
  input  logic [6:0]  ctu_rows,
  input  logic [2:0]  probe_shift,
  input  logic [31:0] budget,
  input  logic [5:0]  qp_min,
  input  logic [5:0]  qp_max,
  input  logic [15:0] act_ref,
  input  logic [3:0]  act_shift,
  input  logic [2:0]  act_max,

  // ctu banks, satd field of the word
  output logic        ctu_ce,
  output logic [10:0] ctu_addr,
  input  logic [27:0] ctu_satd,

  // region banks, model field of the word
  output logic        rgn_ce,
  output logic [8:0]  rgn_addr,
  input  logic [30:0] rgn_model,

  // plan map
  output logic        plan_ce,
  output logic        plan_we,
  output logic [10:0] plan_addr,
  output logic [38:0] plan_wdata
);

  typedef enum logic [2:0] {
    IDLE,
    SETUP,
    ISSUE,
    FLUSH,
    DECIDE
  } state_t;

  state_t state;
  logic   planning;
  logic   busy;
  logic   gated_clk;

  assign busy = search_start | plan_start | (state != IDLE) | search_done | plan_done;

  nrc_clock_gate u_clock_gate (
    .clk(clk),
    .enable(busy | reset),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  // offset search
  logic [5:0] found;
  logic [4:0] below;
  logic [5:0] trial;
  logic [5:0] probe_bit;
  logic [7:0] qp_probe;
  logic [7:0] qp_base;
  logic       over;
  logic       total_top;
  logic       upper_greater;
  logic       upper_equal;
  logic       lower_greater;
  logic       in_flight;
  logic       last_col;
  logic       last_ctu;

  assign trial = found | {1'b0, below};
  assign probe_bit = {below, 1'b1} & ~{1'b0, below};
  assign offset = {~found[5], found[4:0]};
  assign qp_probe = 8'd6 * {5'd0, probe_shift} + 8'd4;
  assign over = total_top | upper_greater | (upper_equal & lower_greater);

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      state <= IDLE;
      ctu_ce <= 1'b0;
      search_done <= 1'b0;
      plan_done <= 1'b0;
    end else begin
      search_done <= 1'b0;
      plan_done <= 1'b0;
      case (state)
        IDLE: begin
          if (search_start || plan_start) begin
            state <= SETUP;
          end
        end
        SETUP: begin
          ctu_ce <= 1'b1;
          state <= ISSUE;
        end
        ISSUE: begin
          if (last_ctu) begin
            ctu_ce <= 1'b0;
            state <= FLUSH;
          end
        end
        FLUSH: begin
          if (!in_flight) begin
            state <= DECIDE;
          end
        end
        DECIDE: begin
          if (planning) begin
            plan_done <= 1'b1;
            state <= IDLE;
          end else if (below == 5'd0) begin
            search_done <= 1'b1;
            state <= IDLE;
          end else begin
            state <= SETUP;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge gated_clk) begin
    if (state == IDLE && search_start) begin
      found <= 6'd0;
      below <= 5'b11111;
      planning <= 1'b0;
    end else if (state == IDLE && plan_start) begin
      below <= 5'd0;
      planning <= 1'b1;
    end else if (state == DECIDE && !planning) begin
      if (over) begin
        found <= found | probe_bit;
      end
      below <= below >> 1;
    end
    if (state == SETUP) begin
      qp_base <= qp_probe + {{2{~trial[5]}}, ~trial[5], trial[4:0]};
    end
  end

  // ctu and region order
  logic [5:0] col;
  logic [5:0] row;
  logic [8:0] region;
  logic [8:0] region_row;

  assign last_col = {1'b0, col} == ctu_cols - 7'd1;
  assign last_ctu = last_col && ({1'b0, row} == ctu_rows - 7'd1);

  always_ff @(posedge gated_clk) begin
    if (state == SETUP) begin
      ctu_addr <= 11'd0;
      col <= 6'd0;
      row <= 6'd0;
      region <= 9'd0;
      region_row <= 9'd0;
    end else if (state == ISSUE) begin
      ctu_addr <= ctu_addr + 11'd1;
      if (last_col) begin
        col <= 6'd0;
        row <= row + 6'd1;
        if (row[0]) begin
          region <= region + 9'd1;
          region_row <= region + 9'd1;
        end else begin
          region <= region_row;
        end
      end else begin
        col <= col + 6'd1;
        region <= region + {8'd0, col[0]};
      end
    end
  end

  // the region word is read six cycles after the ctu word, when its model is needed
  logic [15:1] valid;
  logic [8:0]  region_delay [1:5];

  assign in_flight = ctu_ce | (|valid);

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      valid <= '0;
    end else begin
      valid <= {valid[14:1], ctu_ce};
    end
  end

  assign rgn_ce = valid[6];

  always_ff @(posedge gated_clk) begin
    region_delay[1] <= region;
    for (int stage = 2; stage <= 5; stage++) begin
      region_delay[stage] <= region_delay[stage - 1];
    end
    rgn_addr <= region_delay[5];
  end

  // log2 of satd, behind a register that meets the bank read data
  logic [27:0] satd;
  logic [12:0] log_next;
  logic [12:0] log_satd [2:6];

  nrc_log2 #(
    .WIDTH(28)
  ) u_log2 (
    .value(satd),
    .log(log_next)
  );

  always_ff @(posedge gated_clk) begin
    satd <= ctu_satd;
    log_satd[2] <= log_next;
    for (int stage = 3; stage <= 6; stage++) begin
      log_satd[stage] <= log_satd[stage - 1];
    end
  end

  // activity
  logic signed [16:0] act_difference;
  logic signed [16:0] act_shifted;
  logic signed [16:0] act_limit;
  logic signed [3:0]  act;

  assign act_shifted = act_difference >>> act_shift;
  assign act_limit = {14'd0, act_max};

  always_ff @(posedge gated_clk) begin
    act_difference <= $signed({4'd0, log_satd[2]}) - $signed({1'b0, act_ref});
    if (act_shifted > act_limit) begin
      act <= $signed({1'b0, act_max});
    end else if (act_shifted < -act_limit) begin
      act <= -$signed({1'b0, act_max});
    end else begin
      act <= act_shifted[3:0];
    end
  end

  // qp and its step
  logic signed [8:0]  qp_sum;
  logic [5:0]         qp [5:11];
  logic signed [6:0]  qp_centred;
  logic signed [12:0] step_product;
  logic [11:0]        step_log_bits;
  logic signed [12:0] step_log;

  assign qp_sum = $signed({qp_base[7], qp_base}) + 9'(act);
  assign qp_centred = $signed({1'b0, qp[5]}) - 7'sd4;
  assign step_product = 13'((17'(qp_centred) * 17'sd683) >>> 4);

  // bit 5 of the step equals bit 3 for every qp of 0 to 63, so it has no flip-flop
  assign step_log = $signed({step_log_bits[11:5], step_log_bits[3], step_log_bits[4:0]});

  always_ff @(posedge gated_clk) begin
    if (qp_sum < $signed({3'b000, qp_min})) begin
      qp[5] <= qp_min > qp_max ? qp_max : qp_min;
    end else if (qp_sum > $signed({3'b000, qp_max})) begin
      qp[5] <= qp_max;
    end else begin
      qp[5] <= qp_sum[5:0];
    end
    for (int stage = 6; stage <= 11; stage++) begin
      qp[stage] <= qp[stage - 1];
    end
    step_log_bits <= {step_product[12:6], step_product[4:0]};
  end

  // exponent a + ((b * xq) >>> 8), product from three partial products
  logic signed [13:0] xq;
  logic [10:0]        slope;
  logic signed [19:0] intercept [7:9];
  logic signed [17:0] product_low_full;
  logic signed [17:4] product_low;
  logic signed [17:0] product_middle;
  logic signed [16:0] product_high;
  logic signed [24:0] product_sum;
  logic signed [24:8] product;
  logic signed [20:0] exponent;

  // The sum is read from bit 8 up, so the low four bits of the low product,
  // which no carry leaves, and the sum's low byte have no flip-flops.
  assign product_low_full = xq * $signed({1'b0, slope[3:0]});
  assign product_sum = 25'($signed({product_low, 4'd0})) + (25'(product_middle) <<< 4) + (25'(product_high) <<< 8);

  always_ff @(posedge gated_clk) begin
    xq <= $signed({1'b0, log_satd[6]}) - step_log;
    slope <= rgn_model[30:20];
    intercept[7] <= rgn_model[19:0];
    intercept[8] <= intercept[7];
    intercept[9] <= intercept[8];
    product_low <= product_low_full[17:4];
    product_middle <= xq * $signed({1'b0, slope[7:4]});
    product_high <= xq * $signed({1'b0, slope[10:8]});
    product <= product_sum[24:8];
    exponent <= 21'(intercept[9]) + 21'(product);
  end

  // predicted bits, exp2 of the exponent
  logic signed [12:0] whole;
  logic [32:0]        pred;

  assign whole = exponent[20:8];

  always_ff @(posedge gated_clk) begin
    if (exponent[20]) begin
      pred <= 33'd0;
    end else if (whole >= 13'sd33) begin
      pred <= '1;
    end else begin
      pred <= 33'(({32'd0, 1'b1, exponent[7:0]} << whole[5:0]) >> 8);
    end
  end

  // frame total, two 22-bit halves with a saved carry
  logic [21:0] total_low;
  logic [21:0] total_high;
  logic [22:0] low_sum;
  logic        low_carry;
  logic [10:0] pred_high;

  assign low_sum = {1'b0, total_low} + {1'b0, pred[21:0]};

  always_ff @(posedge gated_clk) begin
    if (state == SETUP) begin
      total_low <= 22'd0;
      total_high <= 22'd0;
    end else begin
      if (valid[14]) begin
        total_low <= low_sum[21:0];
      end
      total_high <= total_high + {11'd0, pred_high} + {21'd0, low_carry};
    end
    low_carry <= valid[14] & low_sum[22];
    pred_high <= valid[14] ? pred[32:22] : 11'd0;
  end

  assign plan_total = {total_high, total_low};

  // budget compare, split at bit 16
  always_ff @(posedge gated_clk) begin
    total_top <= |total_high[21:10];
    upper_greater <= {total_high[9:0], total_low[21:16]} > budget[31:16];
    upper_equal <= {total_high[9:0], total_low[21:16]} == budget[31:16];
    lower_greater <= total_low[15:0] > budget[15:0];
  end

  // plan write
  assign plan_we = plan_ce;
  assign plan_wdata = {pred, qp[11]};

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      plan_ce <= 1'b0;
    end else begin
      plan_ce <= valid[13] & planning;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (state == SETUP) begin
      plan_addr <= '1;
    end else if (valid[13]) begin
      plan_addr <= plan_addr + 11'd1;
    end
  end

endmodule

module nrc_accum #(
  parameter int LANES = 2
) (
  input  logic                   clk,
  input  logic                   reset,

  // frame and working configuration
  input  logic                   frame_start,
  input  logic                   flush_hold,
  input  logic [2:0]             probe_shift,
  input  logic [6:0]             ctu_cols,
  input  logic [6:0]             ctu_rows,

  // lane results
  input  logic [LANES-1:0]       res_valid,
  output logic [LANES-1:0]       res_ready,
  input  logic [LANES-1:0][20:0] res_satd,
  input  logic [LANES-1:0][10:0] res_bits,
  input  logic [LANES-1:0][6:0]  res_nz,
  input  logic [LANES-1:0][5:0]  res_row,
  input  logic [LANES-1:0][5:0]  res_col,
  input  logic [LANES-1:0]       res_end,
  input  logic [LANES-1:0]       res_epoch,

  // ctu banks
  output logic                   ctu_ce,
  output logic                   ctu_we,
  output logic [10:0]            ctu_addr,
  output logic [63:0]            ctu_wdata,
  input  logic [63:0]            ctu_rdata,

  // region banks
  output logic                   rgn_ce,
  output logic                   rgn_we,
  output logic [8:0]             rgn_addr,
  output logic [127:0]           rgn_wdata,
  input  logic [127:0]           rgn_rdata,

  output logic                   accum_idle
);

  localparam int TURN_WIDTH = (LANES > 1) ? $clog2(LANES) : 1;

  logic [TURN_WIDTH-1:0] turn;
  logic                  accept;
  logic                  in_free;
  logic                  in_consumed;

  logic                  in_valid;
  logic [20:0]           in_satd;
  logic [10:0]           in_bits;
  logic [6:0]            in_nz;
  logic [5:0]            in_row;
  logic [5:0]            in_col;
  logic                  in_end;
  logic                  in_inside;
  logic                  in_current;
  logic                  epoch;
  logic                  end_taken;

  logic                  run_valid;
  logic                  run_end;
  logic [5:0]            run_row;
  logic [5:0]            run_col;
  logic [27:0]           run_satd;
  logic [19:0]           run_bits;
  logic [15:0]           run_nz;
  logic                  run_satd_full;
  logic                  run_bits_full;
  logic                  run_nz_full;
  logic [28:0]           satd_sum;
  logic [20:0]           bits_sum;
  logic [16:0]           nz_sum;
  logic                  same_ctu;
  logic                  join_run;
  logic                  new_run;
  logic                  begin_run;
  logic                  flush;

  logic                  pending_valid;
  logic                  pending_free;
  logic                  run_free;
  logic                  issue;
  logic [5:0]            pending_row;
  logic [5:0]            pending_col;
  logic [63:0]           pending_sums;

  logic [10:1]           stage_valid;
  logic [5:0]            region_cols;
  logic [10:0]           ctu_index;
  logic [8:0]            region_index;
  logic [10:0]           stage_ctu [1:5];
  logic [8:0]            stage_region [1:10];
  logic [63:0]           stage_sums [1:4];
  logic                  ctu_forward [2:4];
  logic                  region_forward [2:9];

  logic [63:0]           ctu_old;
  logic [14:0]           satd_low;
  logic [10:0]           bits_low;
  logic [8:0]            nz_low;
  logic [31:0]           ctu_old_high;
  logic [31:0]           ctu_add_high;
  logic [14:0]           satd_high;
  logic [10:0]           bits_high;
  logic [8:0]            nz_high;
  logic [27:0]           satd_word;
  logic [19:0]           bits_word;
  logic [15:0]           nz_word;

  logic [12:0]           satd_log;
  logic [12:0]           bits_log;
  logic signed [13:0]    point_x [7:9];
  logic [12:0]           point_y [7:9];
  logic [20:2]           xx_partial_low;
  logic                  xx_partial_odd;
  logic [18:0]           xx_partial_high;
  logic [20:0]           xy_partial_low;
  logic [19:0]           xy_partial_high;
  logic [20:0]           xx_square_low;
  logic [25:0]           xx_sum;
  logic [25:2]           point_xx;
  logic                  point_xx_odd;
  logic [26:0]           point_xy;

  logic [99:0]           region_word;
  logic [99:0]           region_old;
  logic [2:0]            count_sum;
  logic [16:0]           x_sum;
  logic [16:0]           y_sum;
  logic [16:0]           xx_low;
  logic [16:0]           xy_low;
  logic [14:0]           xx_old_high;
  logic [15:0]           xy_old_high;
  logic [9:0]            xx_add_high;
  logic [10:0]           xy_add_high;
  logic [14:0]           xx_high;
  logic [15:0]           xy_high;

  // lane order
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      res_ready[lane] = in_free && turn == TURN_WIDTH'(lane);
    end
  end

  assign accept = in_free && res_valid[turn];

  always_ff @(posedge clk) begin
    if (reset) begin
      turn <= '0;
    end else if (accept) begin
      turn <= (turn == TURN_WIDTH'(LANES - 1)) ? '0 : turn + TURN_WIDTH'(1);
    end
  end

  // frame of the results, so that a cut-off frame's blocks still in the lanes are dropped
  always_ff @(posedge clk) begin
    if (reset) begin
      epoch <= 1'b0;
    end else if (frame_start) begin
      epoch <= !epoch;
    end
  end

  // input register
  always_ff @(posedge clk) begin
    if (reset || frame_start) begin
      in_valid <= 1'b0;
    end else if (in_free) begin
      in_valid <= res_valid[turn];
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      in_satd <= res_satd[turn];
      in_bits <= res_bits[turn];
      in_nz <= res_nz[turn];
      in_row <= res_row[turn];
      in_col <= res_col[turn];
      in_end <= res_end[turn];
      in_inside <= res_epoch[turn] == epoch && {1'b0, res_row[turn]} < ctu_rows && {1'b0, res_col[turn]} < ctu_cols;
      in_current <= res_epoch[turn] == epoch;
    end
  end

  // The frame-end result, inside the geometry or not, has been taken. Until then the frame's
  // blocks may all still be in the input stage or the lanes with no run open.
  always_ff @(posedge clk) begin
    if (reset || frame_start) begin
      end_taken <= 1'b0;
    end else if (in_consumed && in_end && in_current) begin
      end_taken <= 1'b1;
    end
  end

  // ctu run
  assign same_ctu = run_valid && !run_end && in_row == run_row && in_col == run_col;
  assign join_run = in_valid && in_inside && same_ctu;
  assign new_run = in_valid && in_inside && !same_ctu;
  assign run_free = pending_free && !flush_hold;
  assign begin_run = new_run && (!run_valid || run_free);
  assign flush = run_valid && run_free && (run_end || new_run);
  assign in_consumed = in_valid && (!in_inside || same_ctu || !run_valid || run_free);
  assign in_free = !in_valid || in_consumed;

  assign satd_sum = {1'b0, run_satd} + 29'(in_satd);
  assign bits_sum = {1'b0, run_bits} + 21'(in_bits);
  assign nz_sum = {1'b0, run_nz} + 17'(in_nz);

  always_ff @(posedge clk) begin
    if (reset || frame_start) begin
      run_valid <= 1'b0;
    end else if (begin_run) begin
      run_valid <= 1'b1;
    end else if (flush) begin
      run_valid <= 1'b0;
    end
  end

  // the run sums saturate through sticky carries, folded in at the flush
  always_ff @(posedge clk) begin
    if (begin_run) begin
      run_end <= in_end;
      run_row <= in_row;
      run_col <= in_col;
      run_satd <= 28'(in_satd);
      run_bits <= 20'(in_bits);
      run_nz <= 16'(in_nz);
      run_satd_full <= 1'b0;
      run_bits_full <= 1'b0;
      run_nz_full <= 1'b0;
    end else begin
      if (in_consumed && in_end) begin
        run_end <= 1'b1;
      end
      if (join_run) begin
        run_satd <= satd_sum[27:0];
        run_bits <= bits_sum[19:0];
        run_nz <= nz_sum[15:0];
        run_satd_full <= run_satd_full | satd_sum[28];
        run_bits_full <= run_bits_full | bits_sum[20];
        run_nz_full <= run_nz_full | nz_sum[16];
      end
    end
  end

  // pending word update
  assign issue = pending_valid && !stage_valid[1] && !stage_valid[2] && !stage_valid[5];
  assign pending_free = !pending_valid || issue;

  always_ff @(posedge clk) begin
    if (reset) begin
      pending_valid <= 1'b0;
    end else if (flush) begin
      pending_valid <= 1'b1;
    end else if (issue) begin
      pending_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (flush) begin
      pending_row <= run_row;
      pending_col <= run_col;
      pending_sums[63:36] <= run_satd_full ? '1 : run_satd;
      pending_sums[35:16] <= run_bits_full ? '1 : run_bits;
      pending_sums[15:0] <= run_nz_full ? '1 : run_nz;
    end
  end

  // update pipeline
  // An update issues at most every third cycle, so that its read can miss
  // only one earlier write, which is then forwarded. It never issues five
  // cycles after another, where its read would meet that one's write.
  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[9:1], issue};
    end
  end

  assign region_cols = 6'((ctu_cols + 7'd1) >> 1);
  assign ctu_index = 11'(pending_row) * 11'(ctu_cols) + 11'(pending_col);
  assign region_index = 9'(pending_row[5:1]) * 9'(region_cols) + 9'(pending_col[5:1]);

  always_ff @(posedge clk) begin
    stage_ctu[1] <= ctu_index;
    stage_region[1] <= region_index;
    stage_sums[1] <= pending_sums;
    for (int stage = 2; stage <= 5; stage++) begin
      stage_ctu[stage] <= stage_ctu[stage-1];
    end
    for (int stage = 2; stage <= 10; stage++) begin
      stage_region[stage] <= stage_region[stage-1];
    end
    for (int stage = 2; stage <= 4; stage++) begin
      stage_sums[stage] <= stage_sums[stage-1];
    end
  end

  // An update issued three or four cycles after another one to the same word
  // reads it before that write lands, so it takes the written word instead.
  always_ff @(posedge clk) begin
    ctu_forward[2] <= (stage_valid[4] && stage_ctu[4] == stage_ctu[1])
                   || (stage_valid[5] && stage_ctu[5] == stage_ctu[1]);
    region_forward[2] <= (stage_valid[4] && stage_region[4] == stage_region[1])
                      || (stage_valid[5] && stage_region[5] == stage_region[1]);
    for (int stage = 3; stage <= 4; stage++) begin
      ctu_forward[stage] <= ctu_forward[stage-1];
    end
    for (int stage = 3; stage <= 9; stage++) begin
      region_forward[stage] <= region_forward[stage-1];
    end
  end

  // ctu word, low halves
  assign ctu_old = ctu_forward[4] ? ctu_wdata : ctu_rdata;

  always_ff @(posedge clk) begin
    satd_low <= {1'b0, ctu_old[49:36]} + {1'b0, stage_sums[4][49:36]};
    bits_low <= {1'b0, ctu_old[25:16]} + {1'b0, stage_sums[4][25:16]};
    nz_low <= {1'b0, ctu_old[7:0]} + {1'b0, stage_sums[4][7:0]};
    ctu_old_high <= {ctu_old[63:50], ctu_old[35:26], ctu_old[15:8]};
    ctu_add_high <= {stage_sums[4][63:50], stage_sums[4][35:26], stage_sums[4][15:8]};
  end

  // ctu word, high halves and saturation
  assign satd_high = {1'b0, ctu_old_high[31:18]} + {1'b0, ctu_add_high[31:18]} + 15'(satd_low[14]);
  assign bits_high = {1'b0, ctu_old_high[17:8]} + {1'b0, ctu_add_high[17:8]} + 11'(bits_low[10]);
  assign nz_high = {1'b0, ctu_old_high[7:0]} + {1'b0, ctu_add_high[7:0]} + 9'(nz_low[8]);

  assign satd_word = satd_high[14] ? '1 : {satd_high[13:0], satd_low[13:0]};
  assign bits_word = bits_high[10] ? '1 : {bits_high[9:0], bits_low[9:0]};
  assign nz_word = nz_high[8] ? '1 : {nz_high[7:0], nz_low[7:0]};

  // ctu port: read one cycle after issue, write six cycles after
  always_ff @(posedge clk) begin
    if (reset) begin
      ctu_ce <= 1'b0;
    end else begin
      ctu_ce <= issue || stage_valid[5];
    end
  end

  assign ctu_we = stage_valid[6];

  always_ff @(posedge clk) begin
    if (issue) begin
      ctu_addr <= ctu_index;
    end else if (stage_valid[5]) begin
      ctu_addr <= stage_ctu[5];
    end
    if (stage_valid[5]) begin
      ctu_wdata <= {satd_word, bits_word, nz_word};
    end
  end

  // point of the ctu, from the word just written
  nrc_log2 #(
    .WIDTH (28)
  ) u_satd_log (
    .value (ctu_wdata[63:36]),
    .log   (satd_log)
  );

  nrc_log2 #(
    .WIDTH (20)
  ) u_bits_log (
    .value (ctu_wdata[35:16]),
    .log   (bits_log)
  );

  always_ff @(posedge clk) begin
    point_x[7] <= 14'(satd_log) - 14'({probe_shift, 8'd0});
    point_y[7] <= bits_log;
    for (int stage = 8; stage <= 9; stage++) begin
      point_x[stage] <= point_x[stage-1];
      point_y[stage] <= point_y[stage-1];
    end
  end

  // x * x and x * y from partial products
  // Bit 1 of x * x and of its low partial product is 0 for every x, so it
  // has no flip-flop.
  assign xx_square_low = 21'(point_x[7]) * 21'(point_x[7][6:0]);
  assign xx_sum = 26'($signed({xx_partial_low, 1'b0, xx_partial_odd})) + {xx_partial_high, 7'd0};

  always_ff @(posedge clk) begin
    xx_partial_low <= xx_square_low[20:2];
    xx_partial_odd <= xx_square_low[0];
    xx_partial_high <= 19'(point_x[7]) * 19'($signed(point_x[7][13:7]));
    xy_partial_low <= 21'(point_x[7]) * 21'(point_y[7][6:0]);
    xy_partial_high <= 20'(point_x[7]) * 20'(point_y[7][12:7]);
  end

  always_ff @(posedge clk) begin
    point_xx <= xx_sum[25:2];
    point_xx_odd <= xx_sum[0];
    point_xy <= 27'($signed(xy_partial_low)) + {xy_partial_high, 7'd0};
  end

  // region word, low halves
  assign region_old = region_forward[9] ? region_word : rgn_rdata[99:0];

  always_ff @(posedge clk) begin
    count_sum <= region_old[2:0] + 3'd1;
    x_sum <= region_old[19:3] + 17'(point_x[9]);
    y_sum <= region_old[36:20] + 17'(point_y[9]);
    xx_low <= {1'b0, region_old[52:37]} + {1'b0, point_xx[15:2], 1'b0, point_xx_odd};
    xy_low <= {1'b0, region_old[83:68]} + {1'b0, point_xy[15:0]};
    xx_old_high <= region_old[67:53];
    xy_old_high <= region_old[99:84];
    xx_add_high <= point_xx[25:16];
    xy_add_high <= point_xy[26:16];
  end

  // region word, high halves
  assign xx_high = xx_old_high + 15'(xx_add_high) + 15'(xx_low[16]);
  assign xy_high = xy_old_high + 16'($signed(xy_add_high)) + 16'(xy_low[16]);

  // region port: read six cycles after issue, write eleven cycles after
  always_ff @(posedge clk) begin
    if (reset) begin
      rgn_ce <= 1'b0;
      rgn_we <= 1'b0;
    end else begin
      rgn_ce <= stage_valid[5] || stage_valid[10];
      rgn_we <= stage_valid[10];
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid[5]) begin
      rgn_addr <= stage_region[5];
    end else if (stage_valid[10]) begin
      rgn_addr <= stage_region[10];
    end
    if (stage_valid[10]) begin
      region_word <= {xy_high, xy_low[15:0], xx_high, xx_low[15:0], y_sum, x_sum, count_sum};
    end
  end

  assign rgn_wdata = {28'd0, region_word};

  // idle once the frame-end result is taken and its run written
  assign accum_idle = end_taken && !in_valid && !run_valid && !pending_valid && stage_valid == '0 && !rgn_ce;

endmodule

module nrc_lane (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  // working configuration
  input  logic [2:0]   probe_shift,

  // blocks from the input
  input  logic         beat_valid,
  output logic         beat_ready,
  input  logic [159:0] beat_data,
  input  logic [1:0]   beat_index,
  input  logic [5:0]   beat_row,
  input  logic [5:0]   beat_col,
  input  logic         beat_end,
  input  logic         beat_epoch,

  // results to the accumulator
  output logic         res_valid,
  input  logic         res_ready,
  output logic [20:0]  res_satd,
  output logic [10:0]  res_bits,
  output logic [6:0]   res_nz,
  output logic [5:0]   res_row,
  output logic [5:0]   res_col,
  output logic         res_end,
  output logic         res_epoch
);

  logic gated_clk;
  logic busy;

  nrc_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (busy | reset),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // block buffers
  logic [639:0] block_samples [2];
  logic [13:0]  block_mark [2];
  logic [1:0]   block_full;
  logic         fill_select;
  logic         read_select;

  logic         beat_take;
  logic         beat_last;
  logic         rows_done;
  logic [1:0]   block_full_next;
  logic         fill_select_next;
  logic         read_select_next;

  assign beat_take = beat_valid & beat_ready;
  assign beat_last = beat_take & (beat_index == 2'd3);

  always_comb begin
    block_full_next = block_full;
    if (rows_done) begin
      block_full_next[read_select] = 1'b0;
    end
    if (beat_last) begin
      block_full_next[fill_select] = 1'b1;
    end
  end

  assign fill_select_next = fill_select ^ beat_last;
  assign read_select_next = read_select ^ rows_done;

  // Each beat is written to a fixed slice under its own compare. Yosys turns a
  // write at 160 * beat_index into a select of beat_data from a negative
  // offset, which Verilator misreads, so beats 1 to 3 were lost in its netlist.
  always_ff @(posedge gated_clk) begin
    for (int beat = 0; beat < 4; beat++) begin
      if (beat_take && beat_index == 2'(beat)) begin
        block_samples[fill_select][160 * beat +: 160] <= beat_data;
      end
    end
    if (beat_take && beat_index == 2'd0) begin
      block_mark[fill_select] <= {beat_epoch, beat_end, beat_row, beat_col};
    end
  end

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      block_full <= 2'b00;
      fill_select <= 1'b0;
      read_select <= 1'b0;
      beat_ready <= 1'b0;
    end else begin
      block_full <= block_full_next;
      fill_select <= fill_select_next;
      read_select <= read_select_next;
      beat_ready <= !block_full_next[fill_select_next];
    end
  end

  // steps of 16 cycles: rows of one block and columns of the one before
  logic       step_active;
  logic [3:0] step_cycle;
  logic       step_rows;
  logic       step_columns;
  logic       step_across;
  logic       array_full;
  logic       sum_full;

  logic       step_last;
  logic       step_free;
  logic       array_full_next;
  logic       rows_ready;
  logic       columns_ready;
  logic       result_free;
  logic       step_start;

  assign step_last = step_active & (step_cycle == 4'd15);
  assign step_free = !step_active | step_last;
  assign rows_done = step_last & step_rows;
  assign array_full_next = step_last ? step_rows : array_full;
  assign rows_ready = block_full_next[read_select_next];
  assign columns_ready = array_full_next;

  // a block's sums must move to the result register in the cycle that the
  // next block's first terms arrive, so a step with columns starts only when
  // that register is sure to be free by then
  assign result_free = !sum_full & (!res_valid | res_ready);
  assign step_start = step_free & (rows_ready | columns_ready) & (result_free | !columns_ready);

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      step_active <= 1'b0;
      step_cycle <= 4'd0;
      step_rows <= 1'b0;
      step_columns <= 1'b0;
      step_across <= 1'b0;
      array_full <= 1'b0;
    end else begin
      array_full <= array_full_next;
      if (step_start) begin
        step_active <= 1'b1;
        step_cycle <= 4'd0;
        step_rows <= rows_ready;
        step_columns <= columns_ready;
        step_across <= !step_across;
      end else if (step_last) begin
        step_active <= 1'b0;
      end else if (step_active) begin
        step_cycle <= step_cycle + 4'd1;
      end
    end
  end

  // block marks follow the block through the array and the column pass
  logic [13:0] array_mark;
  logic [13:0] column_mark;

  always_ff @(posedge gated_clk) begin
    if (step_start && rows_ready) begin
      array_mark <= block_mark[read_select_next];
    end
    if (step_start && columns_ready) begin
      column_mark <= array_mark;
    end
  end

  // row butterflies, half a row a cycle
  logic [79:0]        row_samples;
  logic signed [11:0] row_pair [4];

  assign row_samples = block_samples[read_select][80 * step_cycle[3:1] +: 80];

  logic       array_active;
  logic       array_odd;
  logic       array_across;
  logic       array_columns;
  logic [3:0] array_cycle;

  always_ff @(posedge gated_clk) begin
    for (int j = 0; j < 4; j++) begin
      if (step_cycle[0]) begin
        row_pair[j] <= 12'(row_samples[10 * j +: 10]) - 12'(row_samples[10 * j + 40 +: 10]);
      end else begin
        row_pair[j] <= 12'(row_samples[10 * j +: 10]) + 12'(row_samples[10 * j + 40 +: 10]);
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      array_active <= 1'b0;
    end else begin
      array_active <= step_active;
    end
    array_across <= step_across;
  end

  assign array_odd = array_cycle[0];

  // row transform of four
  logic signed [12:0] row_partial [4];
  logic signed [13:0] row_half [4];
  logic signed [13:0] row_first [4];
  logic signed [13:0] row_new [8];
  logic [12:0]        row_first_high [4];
  logic               row_first_odd;

  always_comb begin
    row_partial[0] = 13'(row_pair[0]) + 13'(row_pair[1]);
    row_partial[1] = 13'(row_pair[0]) - 13'(row_pair[1]);
    row_partial[2] = 13'(row_pair[2]) + 13'(row_pair[3]);
    row_partial[3] = 13'(row_pair[2]) - 13'(row_pair[3]);
    row_half[0] = 14'(row_partial[0]) + 14'(row_partial[2]);
    row_half[1] = 14'(row_partial[1]) + 14'(row_partial[3]);
    row_half[2] = 14'(row_partial[0]) - 14'(row_partial[2]);
    row_half[3] = 14'(row_partial[1]) - 14'(row_partial[3]);
  end

  // every output of a butterfly of four has the parity of its inputs, so one
  // flip-flop holds the low bit of all four
  always_ff @(posedge gated_clk) begin
    for (int v = 0; v < 4; v++) begin
      row_first_high[v] <= row_half[v][13:1];
    end
    row_first_odd <= row_half[0][0];
  end

  always_comb begin
    for (int v = 0; v < 4; v++) begin
      row_first[v] = {row_first_high[v], row_first_odd};
      row_new[v] = row_first[v];
      row_new[v + 4] = row_half[v];
    end
  end

  // transpose array: a block enters along one axis and leaves along the other,
  // and the axis alternates from step to step, so one array serves both blocks
  logic signed [13:0] array_word [8][8];
  logic               array_shift;
  logic signed [13:0] column_word [8];

  assign array_shift = array_active & array_odd;

  always_ff @(posedge gated_clk) begin
    if (array_shift) begin
      for (int r = 0; r < 8; r++) begin
        for (int c = 0; c < 8; c++) begin
          if (array_across) begin
            array_word[r][c] <= (c == 7) ? row_new[r] : array_word[r][(c + 1) % 8];
          end else begin
            array_word[r][c] <= (r == 7) ? row_new[c] : array_word[(r + 1) % 8][c];
          end
        end
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      column_word[i] = array_across ? array_word[i][0] : array_word[0][i];
    end
  end

  // column butterflies
  logic signed [14:0] column_pair [4];
  logic               column_valid;
  logic [3:0]         column_cycle;

  always_ff @(posedge gated_clk) begin
    for (int i = 0; i < 4; i++) begin
      if (array_odd) begin
        column_pair[i] <= 15'(column_word[i]) - 15'(column_word[i + 4]);
      end else begin
        column_pair[i] <= 15'(column_word[i]) + 15'(column_word[i + 4]);
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      array_columns <= 1'b0;
      column_valid <= 1'b0;
    end else begin
      array_columns <= step_active & step_columns;
      column_valid <= array_columns;
    end
    array_cycle <= step_cycle;
    column_cycle <= array_cycle;
  end

  // column transform of four
  logic signed [15:0] column_partial [4];
  logic signed [16:0] coefficient [4];
  logic [15:0]        coefficient_high [4];
  logic               coefficient_odd;
  logic               coefficient_valid;
  logic [3:0]         coefficient_cycle;

  always_comb begin
    column_partial[0] = 16'(column_pair[0]) + 16'(column_pair[1]);
    column_partial[1] = 16'(column_pair[0]) - 16'(column_pair[1]);
    column_partial[2] = 16'(column_pair[2]) + 16'(column_pair[3]);
    column_partial[3] = 16'(column_pair[2]) - 16'(column_pair[3]);
  end

  // low bit shared as in the row transform
  always_ff @(posedge gated_clk) begin
    coefficient_high[0] <= 16'((17'(column_partial[0]) + 17'(column_partial[2])) >> 1);
    coefficient_high[1] <= 16'((17'(column_partial[1]) + 17'(column_partial[3])) >> 1);
    coefficient_high[2] <= 16'((17'(column_partial[0]) - 17'(column_partial[2])) >> 1);
    coefficient_high[3] <= 16'((17'(column_partial[1]) - 17'(column_partial[3])) >> 1);
    coefficient_odd <= column_partial[0][0] ^ column_partial[2][0];
  end

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      coefficient[n] = {coefficient_high[n], coefficient_odd};
    end
  end

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      coefficient_valid <= 1'b0;
    end else begin
      coefficient_valid <= column_valid;
    end
    coefficient_cycle <= column_cycle;
  end

  // magnitudes
  logic [2:0]  shift;
  logic [16:0] ones [4];
  logic [15:0] magnitude [4];
  logic        magnitude_valid;
  logic [3:0]  magnitude_cycle;

  always_ff @(posedge gated_clk) begin
    shift <= probe_shift;
  end

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      ones[n] = coefficient[n] ^ {17{coefficient[n][16]}};
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int n = 0; n < 4; n++) begin
      magnitude[n] <= 16'(ones[n] + 17'(coefficient[n][16]));
    end
  end

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      magnitude_valid <= 1'b0;
    end else begin
      magnitude_valid <= coefficient_valid;
    end
    magnitude_cycle <= coefficient_cycle;
  end

  // satd terms, levels and their costs
  logic [12:0] level [4];
  logic [17:0] satd_term;
  logic [7:0]  full_cost [4];
  logic [6:0]  cost [4];
  logic [3:0]  nonzero;
  logic        cost_valid;
  logic [3:0]  cost_cycle;

  function automatic logic [7:0] level_cost(input logic [12:0] value);
    logic [7:0] result;
    casez (value)
      13'b1????????????: result = 8'd230;
      13'b01???????????: result = 8'd214;
      13'b001??????????: result = 8'd198;
      13'b0001?????????: result = 8'd182;
      13'b00001????????: result = 8'd166;
      13'b000001???????: result = 8'd150;
      13'b0000001??????: result = 8'd134;
      13'b00000001?????: result = 8'd118;
      13'b000000001????: result = 8'd102;
      default: begin
        case (value[3:0])
          4'd0: result = 8'd4;
          4'd1: result = 8'd24;
          4'd2: result = 8'd36;
          4'd3: result = 8'd44;
          4'd4: result = 8'd52;
          4'd5: result = 8'd56;
          4'd6: result = 8'd60;
          4'd7: result = 8'd64;
          4'd8: result = 8'd68;
          4'd9: result = 8'd72;
          4'd10: result = 8'd76;
          4'd11: result = 8'd78;
          4'd12: result = 8'd80;
          4'd13: result = 8'd82;
          4'd14: result = 8'd84;
          default: result = 8'd86;
        endcase
      end
    endcase
    return result;
  endfunction

  // (m + 2**(k-2)) >> k taken in quarter steps: the bits below a quarter step
  // never carry into the level, so the rounding add shrinks to an increment;
  // the level stays below 2**13 because the magnitude is at most 65,472
  logic [14:0] quarter [4];

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      quarter[n] = 15'(magnitude[n] >> (4'(shift) + 4'd1));
      level[n] = 13'((16'(quarter[n]) + 16'd1) >> 2);
      full_cost[n] = level_cost(level[n]);
    end
  end

  always_ff @(posedge gated_clk) begin
    // the dc coefficient counts in the levels but not in satd
    satd_term <= 18'(magnitude_cycle == 4'd0 ? 16'd0 : magnitude[0]) + 18'(magnitude[1]) + 18'(magnitude[2]) + 18'(magnitude[3]);
    for (int n = 0; n < 4; n++) begin
      cost[n] <= full_cost[n][7:1];
      nonzero[n] <= level[n] != 13'd0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      cost_valid <= 1'b0;
    end else begin
      cost_valid <= magnitude_valid;
    end
    cost_cycle <= magnitude_cycle;
  end

  // block sums
  logic [20:0] sum_satd;
  logic [13:1] sum_cost;
  logic [6:0]  sum_nz;
  logic [13:0] sum_mark;
  logic        cost_first;
  logic        cost_final;
  logic        sum_land;
  logic [20:0] satd_base;
  logic [13:1] cost_base;
  logic [6:0]  nz_base;

  assign cost_first = cost_valid & (cost_cycle == 4'd0);
  assign cost_final = cost_valid & (cost_cycle == 4'd15);
  assign sum_land = sum_full & (!res_valid | res_ready);

  // Costs are even and are summed in units of two. The sum starts at 4 so
  // that bits is its upper 11 bits.
  assign satd_base = cost_first ? 21'd0 : sum_satd;
  assign cost_base = cost_first ? 13'd2 : sum_cost;
  assign nz_base = cost_first ? 7'd0 : sum_nz;

  always_ff @(posedge gated_clk) begin
    if (cost_valid) begin
      sum_satd <= satd_base + 21'(satd_term);
      sum_cost <= cost_base + 13'(cost[0]) + 13'(cost[1]) + 13'(cost[2]) + 13'(cost[3]);
      sum_nz <= nz_base + 7'(nonzero[0]) + 7'(nonzero[1]) + 7'(nonzero[2]) + 7'(nonzero[3]);
    end
    if (cost_first) begin
      sum_mark <= column_mark;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      sum_full <= 1'b0;
    end else begin
      sum_full <= cost_final | (sum_full & !sum_land);
    end
  end

  // result register
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= sum_land | (res_valid & !res_ready);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (sum_land) begin
      res_satd <= sum_satd;
      res_bits <= sum_cost[13:3];
      res_nz <= sum_nz;
      {res_epoch, res_end, res_row, res_col} <= sum_mark;
    end
  end

  // the lane clock runs while any block, beat or result is in flight
  assign busy = beat_valid | !beat_ready | (|block_full) | array_full | step_active | array_active | array_columns | column_valid | coefficient_valid | magnitude_valid | cost_valid | sum_full | res_valid;

endmodule

module nrc_fitter (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         fit_start,
  output logic         fit_done,

  // working configuration
  input  logic [6:0]   ctu_cols,
  input  logic [6:0]   ctu_rows,
  input  logic [2:0]   n_min,
  input  logic [23:0]  d_floor,
  input  logic [10:0]  b_default,
  input  logic [10:0]  b_min,
  input  logic [10:0]  b_max,

  // region banks
  output logic         rgn_ce,
  output logic         rgn_we,
  output logic [8:0]   rgn_addr,
  output logic [127:0] rgn_wdata,
  input  logic [127:0] rgn_rdata
);

  // schedule of one region, in steps
  localparam logic [5:0] STEP_READ = 6'd0;
  localparam logic [5:0] STEP_WORD = 6'd4;
  localparam logic [5:0] STEP_PRODUCTS = 6'd5;
  localparam logic [5:0] STEP_D = 6'd11;
  localparam logic [5:0] STEP_D_TEST = 6'd12;
  localparam logic [5:0] STEP_NUM = 6'd13;
  localparam logic [5:0] STEP_SLOPE_DIVIDE = 6'd14;
  localparam logic [5:0] STEP_SLOPE = 6'd26;
  localparam logic [5:0] STEP_INTERCEPT_PRODUCT = 6'd27;
  localparam logic [5:0] STEP_ANUM = 6'd31;
  localparam logic [5:0] STEP_INTERCEPT_DIVIDE = 6'd32;
  localparam logic [5:0] STEP_WRITE = 6'd53;
  localparam logic [5:0] STEP_TAIL = 6'd54;

  logic               gated_clk;
  logic               busy;
  logic               running;

  logic [5:0]         step;
  logic [8:0]         region;
  logic [4:0]         region_row;
  logic [4:0]         region_col;
  logic [5:0]         region_rows;
  logic [5:0]         region_cols;
  logic               last_row;
  logic               last_col;

  logic [2:0]         word_n;
  logic signed [16:0] word_sx;
  logic [16:0]        word_sy;
  logic [30:0]        word_sxx;
  logic signed [31:0] word_sxy;

  logic signed [16:0] multiplicand;
  logic signed [31:0] multiplier;
  logic [24:0]        partial_0;
  logic [24:0]        partial_1;
  logic [19:0]        partial_2;
  logic [11:0]        partial_3;
  logic [33:0]        pair_low;
  logic [19:0]        pair_high;
  logic [35:0]        product;

  logic [17:0]        held;
  logic [18:0]        difference_low;
  logic [17:0]        minuend_high;
  logic [17:0]        subtrahend_high;
  logic [35:0]        difference;
  logic [35:0]        d;
  logic [35:0]        num;

  logic               fallback;
  logic               non_positive;
  logic               over_high_greater;
  logic               over_high_equal;
  logic               over_low;
  logic               overflow;

  logic [33:0]        remainder;
  logic [19:0]        quotient;
  logic [33:0]        divisor;
  logic [34:0]        shifted;
  logic [34:0]        trial;
  logic               fits;

  logic [10:0]        slope_min;
  logic [10:0]        slope_floor;
  logic [10:0]        clamped;
  logic [10:0]        slope;
  logic [20:0]        anum;
  logic               negative;
  logic [19:0]        intercept;
  logic [30:0]        model_word;

  assign busy = fit_start || running || fit_done;

  nrc_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (busy | reset),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // region walk
  assign region_rows = 6'((ctu_rows + 7'd1) >> 1);
  assign region_cols = 6'((ctu_cols + 7'd1) >> 1);
  assign last_row = {1'b0, region_row} + 6'd1 == region_rows;
  assign last_col = {1'b0, region_col} + 6'd1 == region_cols;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      running <= 1'b0;
      fit_done <= 1'b0;
    end else begin
      fit_done <= running && step == STEP_TAIL;
      if (!running) begin
        running <= fit_start;
      end else if (step == STEP_TAIL) begin
        running <= 1'b0;
      end
    end
  end

  // the last region runs on to the tail step, in which its write is presented
  always_ff @(posedge gated_clk) begin
    if (!running) begin
      step <= '0;
      region <= '0;
      region_row <= '0;
      region_col <= '0;
    end else if (step == STEP_WRITE && !(last_row && last_col)) begin
      step <= '0;
      region <= region + 9'd1;
      region_col <= last_col ? '0 : region_col + 5'd1;
      region_row <= last_col ? region_row + 5'd1 : region_row;
    end else begin
      step <= step + 6'd1;
    end
  end

  // region port
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      rgn_ce <= 1'b0;
      rgn_we <= 1'b0;
    end else begin
      rgn_ce <= running && (step == STEP_READ || step == STEP_WRITE);
      rgn_we <= running && step == STEP_WRITE;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (step == STEP_READ || step == STEP_WRITE) begin
      rgn_addr <= region;
    end
  end

  assign rgn_wdata = {97'd0, model_word};

  // region sums
  always_ff @(posedge gated_clk) begin
    if (step == STEP_WORD) begin
      word_n <= rgn_rdata[2:0];
      word_sx <= rgn_rdata[19:3];
      word_sy <= rgn_rdata[36:20];
      word_sxx <= rgn_rdata[67:37];
      word_sxy <= rgn_rdata[99:68];
    end
  end

  // multiplier operands: n * sxx, sx * sx, n * sxy, sx * sy, then b * sx
  always_ff @(posedge gated_clk) begin
    case (step)
      STEP_PRODUCTS: begin
        multiplicand <= 17'(word_n);
        multiplier <= 32'(word_sxx);
      end
      STEP_PRODUCTS + 6'd1: begin
        multiplicand <= 17'(word_sx);
        multiplier <= 32'(word_sx);
      end
      STEP_PRODUCTS + 6'd2: begin
        multiplicand <= 17'(word_n);
        multiplier <= 32'(word_sxy);
      end
      STEP_PRODUCTS + 6'd3: begin
        multiplicand <= 17'(word_sx);
        multiplier <= 32'(word_sy);
      end
      STEP_INTERCEPT_PRODUCT: begin
        multiplicand <= 17'(slope);
        multiplier <= 32'(word_sx);
      end
      default: begin
      end
    endcase
  end

  // product modulo 2**36, exact for every product taken: byte partial
  // products, then pairs, then the sum, four cycles from the operands
  // Every operand fits 17 and 32 bits signed, so the partial products and
  // the low pair are kept only as wide as their values and sign-extended.
  always_ff @(posedge gated_clk) begin
    partial_0 <= 25'(multiplicand) * 25'(multiplier[7:0]);
    partial_1 <= 25'(multiplicand) * 25'(multiplier[15:8]);
    partial_2 <= 20'(multiplicand) * 20'(multiplier[23:16]);
    partial_3 <= 12'(multiplicand) * 12'($signed(multiplier[31:24]));
    pair_low <= {26'($signed(partial_0[24:8])) + 26'($signed(partial_1)), partial_0[7:0]};
    pair_high <= {partial_2[19:8] + partial_3, partial_2[7:0]};
    product <= {20'($signed(pair_low[33:16])) + pair_high, pair_low[15:0]};
  end

  // difference of two successive products, in two halves
  // The upper half of the held product is subtrahend_high, so only the lower
  // half is held.
  always_ff @(posedge gated_clk) begin
    held <= product[17:0];
    difference_low <= {1'b0, held} - {1'b0, product[17:0]};
    minuend_high <= subtrahend_high;
    subtrahend_high <= product[35:18];
  end

  assign difference = {minuend_high - subtrahend_high - 18'(difference_low[18]), difference_low[17:0]};

  always_ff @(posedge gated_clk) begin
    if (step == STEP_D) begin
      d <= difference;
    end
    if (step == STEP_NUM) begin
      num <= difference;
    end
  end

  // slope tests
  // num >= d << 3 is taken as (num >> 3) >= d, in two 17-bit halves; it is
  // only used when d is at least d_floor and num is positive.
  always_ff @(posedge gated_clk) begin
    if (step == STEP_D_TEST) begin
      fallback <= word_n < n_min || d[35] || (d[34:24] == '0 && d[23:0] < d_floor);
    end
    if (step == STEP_SLOPE_DIVIDE) begin
      non_positive <= num[35] || num == '0;
      over_high_greater <= {2'd0, num[34:20]} > d[33:17];
      over_high_equal <= {2'd0, num[34:20]} == d[33:17];
      over_low <= num[19:3] >= d[16:0];
    end
  end

  assign overflow = over_high_greater || (over_high_equal && over_low);

  // restoring divider, one quotient bit a cycle
  // It divides num * 256 by d (11 bits) and then |anum| by n (20 bits), and
  // steps freely in between, since only those two quotients are taken.
  assign shifted = {remainder, quotient[19]};
  assign trial = {1'b0, shifted[33:0]} - {1'b0, divisor};
  assign fits = shifted[34] || !trial[34];

  always_ff @(posedge gated_clk) begin
    if (step == STEP_SLOPE_DIVIDE) begin
      remainder <= {2'd0, num[34:3]};
      quotient <= {num[2:0], 17'd0};
      divisor <= d[33:0];
    end else if (step == STEP_INTERCEPT_DIVIDE) begin
      remainder <= '0;
      quotient <= anum[20] ? 20'(-anum) : anum[19:0];
      divisor <= 34'(word_n);
    end else begin
      remainder <= fits ? trial[33:0] : shifted[33:0];
      quotient <= {quotient[18:0], fits};
    end
  end

  // slope
  assign slope_min = (b_min == '0) ? 11'd1 : b_min;
  assign slope_floor = (slope_min > b_max) ? b_max : slope_min;
  assign clamped = (quotient[10:0] < slope_min) ? slope_floor
                 : (quotient[10:0] > b_max) ? b_max : quotient[10:0];

  always_ff @(posedge gated_clk) begin
    if (step == STEP_SLOPE) begin
      if (fallback) begin
        slope <= b_default;
      end else if (non_positive) begin
        slope <= slope_min;
      end else if (overflow) begin
        slope <= b_max;
      end else begin
        slope <= clamped;
      end
    end
  end

  // intercept
  always_ff @(posedge gated_clk) begin
    if (step == STEP_ANUM) begin
      anum <= 21'(word_sy) - 21'($signed(product[27:8]));
    end
    if (step == STEP_INTERCEPT_DIVIDE) begin
      negative <= anum[20];
    end
  end

  assign intercept = (word_n == '0) ? '0 : negative ? -quotient : quotient;

  always_ff @(posedge gated_clk) begin
    if (step == STEP_WRITE) begin
      model_word <= {slope, intercept};
    end
  end

endmodule

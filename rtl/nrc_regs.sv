module nrc_regs (
  input  logic        clk,
  input  logic        reset,

  // register port
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  input  logic        reg_we,
  // byte address, bits 1:0 ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] reg_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // status and figures
  input  logic        frame_start,
  input  logic [3:0]  phase,
  input  logic        plan_loaded,
  input  logic [1:0]  plan_frame,
  input  logic        bist_active,
  input  logic [15:0] stale_count,
  input  logic [16:0] gap_cycles,
  input  logic [5:0]  offset,
  input  logic [43:0] plan_total,
  input  logic [15:0] frame_count,
  input  logic [31:0] deviation,
  input  logic [15:0] plan_end_count,
  input  logic [1:0]  plan_end_frame,
  input  logic        plan_end_released,

  // working configuration
  output logic [6:0]  ctu_cols,
  output logic [6:0]  ctu_rows,
  output logic [2:0]  probe_shift,
  output logic [31:0] budget,
  output logic [5:0]  qp_min,
  output logic [5:0]  qp_max,
  output logic [5:0]  fallback_qp,
  output logic [15:0] act_ref,
  output logic [3:0]  act_shift,
  output logic [2:0]  act_max,
  output logic [2:0]  n_min,
  output logic [23:0] d_floor,
  output logic [10:0] b_default,
  output logic [10:0] b_min,
  output logic [10:0] b_max,
  output logic        release_plan,
  output logic        clear_counters
);

  localparam logic [9:0] WORD_ID = 10'h000;
  localparam logic [9:0] WORD_CONTROL = 10'h001;
  localparam logic [9:0] WORD_STATUS = 10'h002;
  localparam logic [9:0] WORD_STALE = 10'h003;
  localparam logic [9:0] WORD_GAP = 10'h004;
  localparam logic [9:0] WORD_OFFSET = 10'h005;
  localparam logic [9:0] WORD_PLAN_TOTAL = 10'h006;
  localparam logic [9:0] WORD_FRAMES = 10'h007;
  localparam logic [9:0] WORD_DEVIATION = 10'h008;
  localparam logic [9:0] WORD_PLAN_END = 10'h009;
  localparam logic [9:0] WORD_GEOMETRY = 10'h010;
  localparam logic [9:0] WORD_PROBE = 10'h011;
  localparam logic [9:0] WORD_BUDGET = 10'h012;
  localparam logic [9:0] WORD_QP_RANGE = 10'h013;
  localparam logic [9:0] WORD_ACTIVITY = 10'h014;
  localparam logic [9:0] WORD_FIT_FLOOR = 10'h015;
  localparam logic [9:0] WORD_SLOPE = 10'h016;
  localparam logic [9:0] WORD_SLOPE_RANGE = 10'h017;

  // the low byte, the minor revision, comes from revision cells
  localparam logic [31:0] BLOCK_ID = 32'h4e52_0203;

  logic        front_reset;
  logic        crossing_reset;
  logic        port_request;
  logic        request;
  logic        port_we;
  logic [9:0]  port_word;
  logic [31:0] port_wdata;
  logic [6:0]  port_columns;
  logic [6:0]  port_rows;
  logic [5:0]  port_region_columns;
  logic [5:0]  port_region_rows;
  logic [13:0] port_ctu_count;
  logic [11:0] port_region_count;
  logic        port_geometry_fits;
  logic        request_sync;
  logic        acknowledge;
  logic        acknowledge_sync;
  logic        blocked;
  logic        serve;
  logic        write;
  logic [31:0] read_value;
  logic [31:0] read_data;
  logic [7:0]  minor_revision;

  logic [5:0]  shadow_last_column;
  logic [5:0]  shadow_last_row;
  logic [2:0]  shadow_probe_shift;
  logic [31:0] shadow_budget;
  logic [5:0]  shadow_qp_min;
  logic [5:0]  shadow_qp_max;
  logic [5:0]  shadow_fallback_qp;
  logic [15:0] shadow_act_ref;
  logic [3:0]  shadow_act_shift;
  logic [2:0]  shadow_act_max;
  logic [2:0]  shadow_n_min;
  logic [23:0] shadow_d_floor;
  logic [10:0] shadow_b_default;
  logic [10:0] shadow_b_min;
  logic [10:0] shadow_b_max;
  logic        commit_pending;
  logic        geometry_refused;
  logic        geometry_fits;
  logic        commit;

  // front end in reg_clk
  nrc_reset_sync u_front_reset (
    .clk(reg_clk),
    .rst_n(reg_rst_n),
    .reset(front_reset)
  );

  // The host holds we, address and data while the request is up, so the
  // port registers are the held data that the core end samples.
  always_ff @(posedge reg_clk) begin
    port_we <= reg_we;
    port_word <= reg_addr[11:2];
    port_wdata <= reg_wdata;
  end

  // The geometry check takes a reg_clk cycle behind the port registers, and
  // the request waits one cycle for it, so no product crosses to the core.
  assign port_columns = {1'b0, port_wdata[5:0]} + 7'd1;
  assign port_rows = {1'b0, port_wdata[13:8]} + 7'd1;
  assign port_region_columns = {1'b0, port_wdata[5:1]} + 6'd1;
  assign port_region_rows = {1'b0, port_wdata[13:9]} + 6'd1;
  assign port_ctu_count = port_columns * port_rows;
  assign port_region_count = port_region_columns * port_region_rows;

  always_ff @(posedge reg_clk) begin
    port_geometry_fits <= (port_ctu_count <= 14'd2048) & (port_region_count <= 12'd512);
  end

  // The request pipeline is left out of the front end's reset. A request that
  // the host holds through reg_rst_n then stays up at the core end, whose
  // blocked flag keeps it from being served again until it has fallen.
  always_ff @(posedge reg_clk) begin
    port_request <= reg_req;
    request <= port_request;
  end

  always_ff @(posedge reg_clk) begin
    if (front_reset) begin
      reg_ack <= 1'b0;
    end else begin
      reg_ack <= acknowledge_sync;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (acknowledge_sync & ~reg_ack) begin
      reg_rdata <= read_data;
    end
  end

  nrc_sync #(
    .WIDTH(1)
  ) u_acknowledge_sync (
    .clk(reg_clk),
    .d(acknowledge),
    .q(acknowledge_sync)
  );

  // core end of the crossing
  nrc_reset_sync u_crossing_reset (
    .clk(clk),
    .rst_n(reg_rst_n),
    .reset(crossing_reset)
  );

  nrc_sync #(
    .WIDTH(1)
  ) u_request_sync (
    .clk(clk),
    .d(request),
    .q(request_sync)
  );

  // The core reset holds a new request back but never breaks a handshake
  // that has been served. A request still high from before reg_rst_n must
  // fall before the core end serves again.
  assign serve = request_sync & ~acknowledge & ~blocked & ~reset;
  assign write = serve & port_we;

  always_ff @(posedge clk) begin
    if (crossing_reset) begin
      acknowledge <= 1'b0;
      blocked <= 1'b1;
    end else begin
      if (serve) begin
        acknowledge <= 1'b1;
      end else if (~request_sync) begin
        acknowledge <= 1'b0;
      end
      if (~request_sync) begin
        blocked <= 1'b0;
      end
    end
  end

  // revision cells
  for (genvar index = 0; index < 8; index++) begin : revision
    nrc_revision_bit #(
      .VALUE(BLOCK_ID[index])
    ) u_bit (
      .value(minor_revision[index])
    );
  end

  // read mux
  always_comb begin
    case (port_word)
      WORD_ID: read_value = {BLOCK_ID[31:8], minor_revision};
      WORD_CONTROL: read_value = {31'd0, commit_pending};
      WORD_STATUS: read_value = {23'd0, geometry_refused, bist_active, plan_frame, plan_loaded, phase};
      WORD_STALE: read_value = {16'd0, stale_count};
      WORD_GAP: read_value = {15'd0, gap_cycles};
      WORD_OFFSET: read_value = {{26{offset[5]}}, offset};
      WORD_PLAN_TOTAL: read_value = (plan_total[43:32] != 12'd0) ? 32'hffff_ffff : plan_total[31:0];
      WORD_FRAMES: read_value = {16'd0, frame_count};
      WORD_DEVIATION: read_value = deviation;
      WORD_PLAN_END: read_value = {13'd0, plan_end_released, plan_end_frame, plan_end_count};
      WORD_GEOMETRY: read_value = {18'd0, shadow_last_row, 2'd0, shadow_last_column};
      WORD_PROBE: read_value = {29'd0, shadow_probe_shift};
      WORD_BUDGET: read_value = shadow_budget;
      WORD_QP_RANGE: read_value = {10'd0, shadow_fallback_qp, 2'd0, shadow_qp_max, 2'd0, shadow_qp_min};
      WORD_ACTIVITY: read_value = {5'd0, shadow_act_max, 4'd0, shadow_act_shift, shadow_act_ref};
      WORD_FIT_FLOOR: read_value = {shadow_d_floor, 5'd0, shadow_n_min};
      WORD_SLOPE: read_value = {21'd0, shadow_b_default};
      WORD_SLOPE_RANGE: read_value = {5'd0, shadow_b_max, 5'd0, shadow_b_min};
      default: read_value = 32'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (serve) begin
      read_data <= read_value;
    end
  end

  // shadow set
  always_ff @(posedge clk) begin
    if (reset) begin
      shadow_last_column <= 6'd59;
      shadow_last_row <= 6'd33;
      geometry_fits <= 1'b1;
      shadow_probe_shift <= 3'd4;
      shadow_budget <= 32'd16_000_000;
      shadow_qp_min <= 6'd4;
      shadow_qp_max <= 6'd51;
      shadow_fallback_qp <= 6'd32;
      shadow_act_ref <= 16'd4096;
      shadow_act_shift <= 4'd9;
      shadow_act_max <= 3'd2;
      shadow_n_min <= 3'd2;
      shadow_d_floor <= 24'd4096;
      shadow_b_default <= 11'd256;
      shadow_b_min <= 11'd64;
      shadow_b_max <= 11'd1024;
    end else if (write) begin
      case (port_word)
        WORD_GEOMETRY: begin
          shadow_last_column <= port_wdata[5:0];
          shadow_last_row <= port_wdata[13:8];
          geometry_fits <= port_geometry_fits;
        end
        WORD_PROBE: begin
          shadow_probe_shift <= port_wdata[2:0];
        end
        WORD_BUDGET: begin
          shadow_budget <= port_wdata;
        end
        WORD_QP_RANGE: begin
          shadow_qp_min <= port_wdata[5:0];
          shadow_qp_max <= port_wdata[13:8];
          shadow_fallback_qp <= port_wdata[21:16];
        end
        WORD_ACTIVITY: begin
          shadow_act_ref <= port_wdata[15:0];
          shadow_act_shift <= port_wdata[19:16];
          shadow_act_max <= port_wdata[26:24];
        end
        WORD_FIT_FLOOR: begin
          shadow_n_min <= port_wdata[2:0];
          shadow_d_floor <= port_wdata[31:8];
        end
        WORD_SLOPE: begin
          shadow_b_default <= port_wdata[10:0];
        end
        WORD_SLOPE_RANGE: begin
          shadow_b_min <= port_wdata[10:0];
          shadow_b_max <= port_wdata[26:16];
        end
        default: begin
        end
      endcase
    end
  end

  // commit and control pulses
  assign commit = frame_start & commit_pending;

  always_ff @(posedge clk) begin
    if (reset) begin
      commit_pending <= 1'b0;
      release_plan <= 1'b0;
      clear_counters <= 1'b0;
    end else begin
      if (write & (port_word == WORD_CONTROL) & port_wdata[0]) begin
        commit_pending <= 1'b1;
      end else if (frame_start) begin
        commit_pending <= 1'b0;
      end
      release_plan <= write & (port_word == WORD_CONTROL) & port_wdata[1];
      clear_counters <= write & (port_word == WORD_CONTROL) & port_wdata[2];
    end
  end

  // working set
  always_ff @(posedge clk) begin
    if (reset) begin
      ctu_cols <= 7'd60;
      ctu_rows <= 7'd34;
      probe_shift <= 3'd4;
      budget <= 32'd16_000_000;
      qp_min <= 6'd4;
      qp_max <= 6'd51;
      fallback_qp <= 6'd32;
      act_ref <= 16'd4096;
      act_shift <= 4'd9;
      act_max <= 3'd2;
      n_min <= 3'd2;
      d_floor <= 24'd4096;
      b_default <= 11'd256;
      b_min <= 11'd64;
      b_max <= 11'd1024;
      geometry_refused <= 1'b0;
    end else if (commit) begin
      if (geometry_fits) begin
        ctu_cols <= {1'b0, shadow_last_column} + 7'd1;
        ctu_rows <= {1'b0, shadow_last_row} + 7'd1;
      end
      geometry_refused <= ~geometry_fits;
      probe_shift <= shadow_probe_shift;
      budget <= shadow_budget;
      qp_min <= shadow_qp_min;
      qp_max <= shadow_qp_max;
      fallback_qp <= shadow_fallback_qp;
      act_ref <= shadow_act_ref;
      act_shift <= shadow_act_shift;
      act_max <= shadow_act_max;
      n_min <= shadow_n_min;
      d_floor <= shadow_d_floor;
      b_default <= shadow_b_default;
      b_min <= (shadow_b_min == 11'd0) ? 11'd1 : shadow_b_min;
      b_max <= shadow_b_max;
    end
  end

endmodule

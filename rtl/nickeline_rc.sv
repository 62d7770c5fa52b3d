module nickeline_rc #(
  parameter int LANES = 2,
  parameter logic [3:0] IDCODE_VERSION = 4'h7,
  parameter logic [15:0] IDCODE_PART = 16'h4e52,
  parameter logic [10:0] IDCODE_MANUFACTURER = 11'h000
) (
  // core
  input  logic         clk,
  input  logic         rst_n,

  // sample stream
  input  logic         smp_valid,
  output logic         smp_ready,
  input  logic [159:0] smp_data,
  input  logic [15:0]  smp_mark,

  // qp requests
  input  logic         qp_req_valid,
  output logic         qp_req_ready,
  input  logic [10:0]  qp_req_ctu,
  input  logic [1:0]   qp_req_frame,
  output logic         qp_rsp_valid,
  output logic [5:0]   qp_rsp_qp,
  output logic         qp_rsp_fallback,
  output logic         qp_plan_ready,
  output logic [1:0]   qp_plan_frame,

  // bit reports
  input  logic         bits_valid,
  output logic         bits_ready,
  input  logic [10:0]  bits_ctu,
  input  logic [23:0]  bits_count,
  input  logic [1:0]   bits_frame,
  input  logic         bits_last,

  // register port
  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [11:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  // tap
  input  logic         tck,
  input  logic         tms,
  input  logic         tdi,
  output logic         tdo,
  output logic         tdo_en,

  // scan
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [23:0]  scan_in,
  output logic [23:0]  scan_out
);

  localparam logic [1:0] OWNER_SEQUENCER = 2'd0;
  localparam logic [1:0] OWNER_ACCUMULATOR = 2'd1;
  localparam logic [1:0] OWNER_FITTER = 2'd2;
  localparam logic [1:0] OWNER_ALLOCATOR = 2'd3;

  logic reset;

  // working configuration
  logic [6:0] ctu_cols;
  logic [6:0] ctu_rows;
  logic [2:0] probe_shift;
  logic [31:0] budget;
  logic [5:0] qp_min;
  logic [5:0] qp_max;
  logic [5:0] fallback_qp;
  logic [15:0] act_ref;
  logic [3:0] act_shift;
  logic [2:0] act_max;
  logic [2:0] n_min;
  logic [23:0] d_floor;
  logic [10:0] b_default;
  logic [10:0] b_min;
  logic [10:0] b_max;
  logic release_plan;
  logic clear_counters;

  // stream to lanes
  logic stream_open;
  logic frame_start;
  logic [1:0] frame_number;
  logic frame_end;
  logic [LANES-1:0] beat_valid;
  logic [LANES-1:0] beat_ready;
  logic [159:0] beat_data;
  logic [1:0] beat_index;
  logic [5:0] beat_row;
  logic [5:0] beat_col;
  logic beat_end;
  logic beat_epoch;

  // lanes to accumulator
  logic [LANES-1:0] res_valid;
  logic [LANES-1:0] res_ready;
  logic [LANES-1:0][20:0] res_satd;
  logic [LANES-1:0][10:0] res_bits;
  logic [LANES-1:0][6:0] res_nz;
  logic [LANES-1:0][5:0] res_row;
  logic [LANES-1:0][5:0] res_col;
  logic [LANES-1:0] res_end;
  logic [LANES-1:0] res_epoch;

  // sequencing
  logic accum_idle;
  logic flush_hold;
  logic fit_start;
  logic fit_done;
  logic search_start;
  logic search_done;
  logic plan_start;
  logic plan_done;
  logic [5:0] offset;
  logic [43:0] plan_total;
  logic plan_load;
  logic [1:0] load_frame;
  logic plan_released;
  logic clear_write;
  logic [7:0] clear_word;
  logic [1:0] bank_owner;
  logic plan_owner;
  logic [3:0] phase;
  logic [16:0] gap_cycles;
  logic [15:0] frame_count;
  logic [5:0] last_offset;
  logic [31:0] last_plan_total;
  logic [15:0] stale_count;
  logic [31:0] deviation;
  logic [15:0] plan_end_count;
  logic [1:0] plan_end_frame;
  logic plan_end_released;

  // bank ports of the units
  logic accum_ctu_ce;
  logic accum_ctu_we;
  logic [10:0] accum_ctu_addr;
  logic [63:0] accum_ctu_wdata;
  logic accum_rgn_ce;
  logic accum_rgn_we;
  logic [8:0] accum_rgn_addr;
  logic [127:0] accum_rgn_wdata;
  logic fitter_rgn_ce;
  logic fitter_rgn_we;
  logic [8:0] fitter_rgn_addr;
  logic [127:0] fitter_rgn_wdata;
  logic alloc_ctu_ce;
  logic [10:0] alloc_ctu_addr;
  logic alloc_rgn_ce;
  logic [8:0] alloc_rgn_addr;
  logic alloc_plan_ce;
  logic alloc_plan_we;
  logic [10:0] alloc_plan_addr;
  logic [38:0] alloc_plan_wdata;
  logic corrector_plan_ce;
  logic [10:0] corrector_plan_addr;
  logic [63:0] ctu_rdata;
  logic [127:0] rgn_rdata;
  logic [38:0] plan_rdata;

  // bist
  logic bist_start;
  logic bist_active;
  logic bist_done;
  logic [10:0] bist_fail;
  logic [15:0] bist_cycles;
  logic bist_bank_ce;
  logic bist_bank_we;
  logic [7:0] bist_bank_addr;
  logic bist_bank_data;
  logic bist_plan_ce;
  logic bist_plan_we;
  logic [10:0] bist_plan_addr;
  logic bist_plan_data;

  // macro side of the bank ports
  logic [7:0] ctu_bank_ce;
  logic ctu_bank_we;
  logic [7:0] ctu_bank_addr;
  logic [63:0] ctu_bank_wdata;
  logic [7:0][63:0] ctu_bank_rdata;
  logic [1:0] rgn_bank_ce;
  logic rgn_bank_we;
  logic [7:0] rgn_bank_addr;
  logic [127:0] rgn_bank_wdata;
  logic [1:0][127:0] rgn_bank_rdata;
  logic plan_bank_ce;
  logic plan_bank_we;
  logic [10:0] plan_bank_addr;
  logic [38:0] plan_bank_wdata;
  logic [38:0] plan_bank_rdata;
  logic [2:0][2:0] ctu_read_bank;
  logic [2:0] rgn_read_bank;

  nrc_reset_sync u_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .reset (reset)
  );

  nrc_regs u_regs (
    .clk            (clk),
    .reset          (reset),
    .reg_clk        (reg_clk),
    .reg_rst_n      (reg_rst_n),
    .reg_req        (reg_req),
    .reg_we         (reg_we),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .frame_start    (frame_start),
    .phase          (phase),
    .plan_loaded    (qp_plan_ready),
    .plan_frame     (qp_plan_frame),
    .bist_active    (bist_active),
    .stale_count    (stale_count),
    .gap_cycles     (gap_cycles),
    .offset         (last_offset),
    .plan_total     ({12'd0, last_plan_total}),
    .frame_count    (frame_count),
    .deviation      (deviation),
    .plan_end_count (plan_end_count),
    .plan_end_frame (plan_end_frame),
    .plan_end_released (plan_end_released),
    .ctu_cols       (ctu_cols),
    .ctu_rows       (ctu_rows),
    .probe_shift    (probe_shift),
    .budget         (budget),
    .qp_min         (qp_min),
    .qp_max         (qp_max),
    .fallback_qp    (fallback_qp),
    .act_ref        (act_ref),
    .act_shift      (act_shift),
    .act_max        (act_max),
    .n_min          (n_min),
    .d_floor        (d_floor),
    .b_default      (b_default),
    .b_min          (b_min),
    .b_max          (b_max),
    .release_plan   (release_plan),
    .clear_counters (clear_counters)
  );

  nrc_input #(
    .LANES (LANES)
  ) u_input (
    .clk          (clk),
    .reset        (reset),
    .smp_valid    (smp_valid),
    .smp_ready    (smp_ready),
    .smp_data     (smp_data),
    .smp_mark     (smp_mark),
    .stream_open  (stream_open),
    .frame_start  (frame_start),
    .frame_number (frame_number),
    .frame_end    (frame_end),
    .beat_valid   (beat_valid),
    .beat_ready   (beat_ready),
    .beat_data    (beat_data),
    .beat_index   (beat_index),
    .beat_row     (beat_row),
    .beat_col     (beat_col),
    .beat_end     (beat_end),
    .beat_epoch   (beat_epoch)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    nrc_lane u_lane (
      .clk         (clk),
      .reset       (reset),
      .scan_en     (scan_en),
      .probe_shift (probe_shift),
      .beat_valid  (beat_valid[lane]),
      .beat_ready  (beat_ready[lane]),
      .beat_data   (beat_data),
      .beat_index  (beat_index),
      .beat_row    (beat_row),
      .beat_col    (beat_col),
      .beat_end    (beat_end),
      .beat_epoch  (beat_epoch),
      .res_valid   (res_valid[lane]),
      .res_ready   (res_ready[lane]),
      .res_satd    (res_satd[lane]),
      .res_bits    (res_bits[lane]),
      .res_nz      (res_nz[lane]),
      .res_row     (res_row[lane]),
      .res_col     (res_col[lane]),
      .res_end     (res_end[lane]),
      .res_epoch   (res_epoch[lane])
    );
  end

  nrc_accum #(
    .LANES (LANES)
  ) u_accum (
    .clk         (clk),
    .reset       (reset),
    .frame_start (frame_start),
    .flush_hold  (flush_hold),
    .probe_shift (probe_shift),
    .ctu_cols    (ctu_cols),
    .ctu_rows    (ctu_rows),
    .res_valid   (res_valid),
    .res_ready   (res_ready),
    .res_satd    (res_satd),
    .res_bits    (res_bits),
    .res_nz      (res_nz),
    .res_row     (res_row),
    .res_col     (res_col),
    .res_end     (res_end),
    .res_epoch   (res_epoch),
    .ctu_ce      (accum_ctu_ce),
    .ctu_we      (accum_ctu_we),
    .ctu_addr    (accum_ctu_addr),
    .ctu_wdata   (accum_ctu_wdata),
    .ctu_rdata   (ctu_rdata),
    .rgn_ce      (accum_rgn_ce),
    .rgn_we      (accum_rgn_we),
    .rgn_addr    (accum_rgn_addr),
    .rgn_wdata   (accum_rgn_wdata),
    .rgn_rdata   (rgn_rdata),
    .accum_idle  (accum_idle)
  );

  nrc_fitter u_fitter (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .fit_start (fit_start),
    .fit_done  (fit_done),
    .ctu_cols  (ctu_cols),
    .ctu_rows  (ctu_rows),
    .n_min     (n_min),
    .d_floor   (d_floor),
    .b_default (b_default),
    .b_min     (b_min),
    .b_max     (b_max),
    .rgn_ce    (fitter_rgn_ce),
    .rgn_we    (fitter_rgn_we),
    .rgn_addr  (fitter_rgn_addr),
    .rgn_wdata (fitter_rgn_wdata),
    .rgn_rdata (rgn_rdata)
  );

  nrc_alloc u_alloc (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .search_start (search_start),
    .plan_start   (plan_start),
    .search_done  (search_done),
    .plan_done    (plan_done),
    .offset       (offset),
    .plan_total   (plan_total),
    .ctu_cols     (ctu_cols),
    .ctu_rows     (ctu_rows),
    .probe_shift  (probe_shift),
    .budget       (budget),
    .qp_min       (qp_min),
    .qp_max       (qp_max),
    .act_ref      (act_ref),
    .act_shift    (act_shift),
    .act_max      (act_max),
    .ctu_ce       (alloc_ctu_ce),
    .ctu_addr     (alloc_ctu_addr),
    .ctu_satd     (ctu_rdata[63:36]),
    .rgn_ce       (alloc_rgn_ce),
    .rgn_addr     (alloc_rgn_addr),
    .rgn_model    (rgn_rdata[30:0]),
    .plan_ce      (alloc_plan_ce),
    .plan_we      (alloc_plan_we),
    .plan_addr    (alloc_plan_addr),
    .plan_wdata   (alloc_plan_wdata)
  );

  nrc_corrector u_corrector (
    .clk             (clk),
    .reset           (reset),
    .qp_req_valid    (qp_req_valid),
    .qp_req_ready    (qp_req_ready),
    .qp_req_ctu      (qp_req_ctu),
    .qp_req_frame    (qp_req_frame),
    .qp_rsp_valid    (qp_rsp_valid),
    .qp_rsp_qp       (qp_rsp_qp),
    .qp_rsp_fallback (qp_rsp_fallback),
    .qp_plan_ready   (qp_plan_ready),
    .qp_plan_frame   (qp_plan_frame),
    .bits_valid      (bits_valid),
    .bits_ready      (bits_ready),
    .bits_ctu        (bits_ctu),
    .bits_count      (bits_count),
    .bits_frame      (bits_frame),
    .bits_last       (bits_last),
    .plan_ce         (corrector_plan_ce),
    .plan_addr       (corrector_plan_addr),
    .plan_rdata      (plan_rdata),
    .plan_load       (plan_load),
    .load_frame      (load_frame),
    .load_total      (plan_total),
    .plan_released   (plan_released),
    .release_plan    (release_plan),
    .clear_counters  (clear_counters),
    .ctu_cols        (ctu_cols),
    .ctu_rows        (ctu_rows),
    .qp_min          (qp_min),
    .qp_max          (qp_max),
    .fallback_qp     (fallback_qp),
    .stale_count     (stale_count),
    .deviation       (deviation),
    .plan_end_count  (plan_end_count),
    .plan_end_frame  (plan_end_frame),
    .plan_end_released (plan_end_released)
  );

  nrc_seq u_seq (
    .clk             (clk),
    .reset           (reset),
    .frame_start     (frame_start),
    .frame_number    (frame_number),
    .frame_end       (frame_end),
    .stream_open     (stream_open),
    .accum_idle      (accum_idle),
    .flush_hold      (flush_hold),
    .fit_start       (fit_start),
    .fit_done        (fit_done),
    .search_start    (search_start),
    .search_done     (search_done),
    .plan_start      (plan_start),
    .plan_done       (plan_done),
    .offset          (offset),
    .plan_total      (plan_total),
    .plan_load       (plan_load),
    .load_frame      (load_frame),
    .plan_released   (plan_released),
    .clear_write     (clear_write),
    .clear_word      (clear_word),
    .bank_owner      (bank_owner),
    .plan_owner      (plan_owner),
    .clear_counters  (clear_counters),
    .phase           (phase),
    .gap_cycles      (gap_cycles),
    .frame_count     (frame_count),
    .last_offset     (last_offset),
    .last_plan_total (last_plan_total)
  );

  nrc_tap #(
    .IDCODE_VERSION      (IDCODE_VERSION),
    .IDCODE_PART         (IDCODE_PART),
    .IDCODE_MANUFACTURER (IDCODE_MANUFACTURER)
  ) u_tap (
    .tck         (tck),
    .tms         (tms),
    .tdi         (tdi),
    .tdo         (tdo),
    .tdo_en      (tdo_en),
    .bist_start  (bist_start),
    .bist_active (bist_active),
    .bist_done   (bist_done),
    .bist_fail   (bist_fail),
    .bist_cycles (bist_cycles)
  );

  nrc_bist u_bist (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .bist_start     (bist_start),
    .bist_active    (bist_active),
    .bist_done      (bist_done),
    .bist_fail      (bist_fail),
    .bist_cycles    (bist_cycles),
    .bist_bank_ce   (bist_bank_ce),
    .bist_bank_we   (bist_bank_we),
    .bist_bank_addr (bist_bank_addr),
    .bist_bank_data (bist_bank_data),
    .ctu_rdata      (ctu_bank_rdata),
    .region_rdata   (rgn_bank_rdata),
    .bist_plan_ce   (bist_plan_ce),
    .bist_plan_we   (bist_plan_we),
    .bist_plan_addr (bist_plan_addr),
    .bist_plan_data (bist_plan_data),
    .plan_rdata     (plan_bank_rdata)
  );

  // ctu bank port by owner
  always_comb begin
    ctu_bank_ce = '0;
    ctu_bank_we = 1'b0;
    ctu_bank_addr = '0;
    ctu_bank_wdata = '0;
    case (bank_owner)
      OWNER_SEQUENCER: begin
        ctu_bank_ce = {8{clear_write}};
        ctu_bank_we = 1'b1;
        ctu_bank_addr = clear_word;
      end
      OWNER_ACCUMULATOR: begin
        ctu_bank_ce[accum_ctu_addr[10:8]] = accum_ctu_ce;
        ctu_bank_we = accum_ctu_we;
        ctu_bank_addr = accum_ctu_addr[7:0];
        ctu_bank_wdata = accum_ctu_wdata;
      end
      OWNER_ALLOCATOR: begin
        ctu_bank_ce[alloc_ctu_addr[10:8]] = alloc_ctu_ce;
        ctu_bank_addr = alloc_ctu_addr[7:0];
      end
      default: begin
        ctu_bank_ce = '0;
      end
    endcase
  end

  // region bank port by owner
  always_comb begin
    rgn_bank_ce = '0;
    rgn_bank_we = 1'b0;
    rgn_bank_addr = '0;
    rgn_bank_wdata = '0;
    case (bank_owner)
      OWNER_SEQUENCER: begin
        rgn_bank_ce = {2{clear_write}};
        rgn_bank_we = 1'b1;
        rgn_bank_addr = clear_word;
      end
      OWNER_ACCUMULATOR: begin
        rgn_bank_ce[accum_rgn_addr[8]] = accum_rgn_ce;
        rgn_bank_we = accum_rgn_we;
        rgn_bank_addr = accum_rgn_addr[7:0];
        rgn_bank_wdata = accum_rgn_wdata;
      end
      OWNER_FITTER: begin
        rgn_bank_ce[fitter_rgn_addr[8]] = fitter_rgn_ce;
        rgn_bank_we = fitter_rgn_we;
        rgn_bank_addr = fitter_rgn_addr[7:0];
        rgn_bank_wdata = fitter_rgn_wdata;
      end
      default: begin
        rgn_bank_ce[alloc_rgn_addr[8]] = alloc_rgn_ce;
        rgn_bank_addr = alloc_rgn_addr[7:0];
      end
    endcase
  end

  // plan map port by owner
  always_comb begin
    if (plan_owner) begin
      plan_bank_ce = alloc_plan_ce;
      plan_bank_we = alloc_plan_we;
      plan_bank_addr = alloc_plan_addr;
      plan_bank_wdata = alloc_plan_wdata;
    end else begin
      plan_bank_ce = corrector_plan_ce;
      plan_bank_we = 1'b0;
      plan_bank_addr = corrector_plan_addr;
      plan_bank_wdata = alloc_plan_wdata;
    end
  end

  // read data follows the bank of the read, three cycles late
  always_ff @(posedge clk) begin
    ctu_read_bank[0] <= bank_owner == OWNER_ALLOCATOR ? alloc_ctu_addr[10:8] : accum_ctu_addr[10:8];
    ctu_read_bank[1] <= ctu_read_bank[0];
    ctu_read_bank[2] <= ctu_read_bank[1];
    rgn_read_bank[0] <= rgn_bank_ce[1];
    rgn_read_bank[1] <= rgn_read_bank[0];
    rgn_read_bank[2] <= rgn_read_bank[1];
  end

  assign ctu_rdata = ctu_bank_rdata[ctu_read_bank[2]];
  assign rgn_rdata = rgn_bank_rdata[rgn_read_bank[2]];
  assign plan_rdata = plan_bank_rdata;

  nrc_sram_ctu u_ctu_ram_0 (
    .clk        (clk),
    .scan_mode  (scan_mode),
    .func_ce    (ctu_bank_ce[0]),
    .func_we    (ctu_bank_we),
    .func_addr  (ctu_bank_addr),
    .func_wdata (ctu_bank_wdata),
    .bist_sel   (bist_active),
    .bist_ce    (bist_bank_ce),
    .bist_we    (bist_bank_we),
    .bist_addr  (bist_bank_addr),
    .bist_wdata ({64{bist_bank_data}}),
    .rdata      (ctu_bank_rdata[0])
  );

  nrc_sram_ctu u_ctu_ram_1 (
    .clk        (clk),
    .scan_mode  (scan_mode),
    .func_ce    (ctu_bank_ce[1]),
    .func_we    (ctu_bank_we),
    .func_addr  (ctu_bank_addr),
    .func_wdata (ctu_bank_wdata),
    .bist_sel   (bist_active),
    .bist_ce    (bist_bank_ce),
    .bist_we    (bist_bank_we),
    .bist_addr  (bist_bank_addr),
    .bist_wdata ({64{bist_bank_data}}),
    .rdata      (ctu_bank_rdata[1])
  );

  nrc_sram_ctu u_ctu_ram_2 (
    .clk        (clk),
    .scan_mode  (scan_mode),
    .func_ce    (ctu_bank_ce[2]),
    .func_we    (ctu_bank_we),
    .func_addr  (ctu_bank_addr),
    .func_wdata (ctu_bank_wdata),
    .bist_sel   (bist_active),
    .bist_ce    (bist_bank_ce),
    .bist_we    (bist_bank_we),
    .bist_addr  (bist_bank_addr),
    .bist_wdata ({64{bist_bank_data}}),
    .rdata      (ctu_bank_rdata[2])
  );

  nrc_sram_ctu u_ctu_ram_3 (
    .clk        (clk),
    .scan_mode  (scan_mode),
    .func_ce    (ctu_bank_ce[3]),
    .func_we    (ctu_bank_we),
    .func_addr  (ctu_bank_addr),
    .func_wdata (ctu_bank_wdata),
    .bist_sel   (bist_active),
    .bist_ce    (bist_bank_ce),
    .bist_we    (bist_bank_we),
    .bist_addr  (bist_bank_addr),
    .bist_wdata ({64{bist_bank_data}}),
    .rdata      (ctu_bank_rdata[3])
  );

  nrc_sram_ctu u_ctu_ram_4 (
    .clk        (clk),
    .scan_mode  (scan_mode),
    .func_ce    (ctu_bank_ce[4]),
    .func_we    (ctu_bank_we),
    .func_addr  (ctu_bank_addr),
    .func_wdata (ctu_bank_wdata),
    .bist_sel   (bist_active),
    .bist_ce    (bist_bank_ce),
    .bist_we    (bist_bank_we),
    .bist_addr  (bist_bank_addr),
    .bist_wdata ({64{bist_bank_data}}),
    .rdata      (ctu_bank_rdata[4])
  );

  nrc_sram_ctu u_ctu_ram_5 (
    .clk        (clk),
    .scan_mode  (scan_mode),
    .func_ce    (ctu_bank_ce[5]),
    .func_we    (ctu_bank_we),
    .func_addr  (ctu_bank_addr),
    .func_wdata (ctu_bank_wdata),
    .bist_sel   (bist_active),
    .bist_ce    (bist_bank_ce),
    .bist_we    (bist_bank_we),
    .bist_addr  (bist_bank_addr),
    .bist_wdata ({64{bist_bank_data}}),
    .rdata      (ctu_bank_rdata[5])
  );

  nrc_sram_ctu u_ctu_ram_6 (
    .clk        (clk),
    .scan_mode  (scan_mode),
    .func_ce    (ctu_bank_ce[6]),
    .func_we    (ctu_bank_we),
    .func_addr  (ctu_bank_addr),
    .func_wdata (ctu_bank_wdata),
    .bist_sel   (bist_active),
    .bist_ce    (bist_bank_ce),
    .bist_we    (bist_bank_we),
    .bist_addr  (bist_bank_addr),
    .bist_wdata ({64{bist_bank_data}}),
    .rdata      (ctu_bank_rdata[6])
  );

  nrc_sram_ctu u_ctu_ram_7 (
    .clk        (clk),
    .scan_mode  (scan_mode),
    .func_ce    (ctu_bank_ce[7]),
    .func_we    (ctu_bank_we),
    .func_addr  (ctu_bank_addr),
    .func_wdata (ctu_bank_wdata),
    .bist_sel   (bist_active),
    .bist_ce    (bist_bank_ce),
    .bist_we    (bist_bank_we),
    .bist_addr  (bist_bank_addr),
    .bist_wdata ({64{bist_bank_data}}),
    .rdata      (ctu_bank_rdata[7])
  );

  nrc_sram_region u_region_ram_0 (
    .clk        (clk),
    .scan_mode  (scan_mode),
    .func_ce    (rgn_bank_ce[0]),
    .func_we    (rgn_bank_we),
    .func_addr  (rgn_bank_addr),
    .func_wdata (rgn_bank_wdata),
    .bist_sel   (bist_active),
    .bist_ce    (bist_bank_ce),
    .bist_we    (bist_bank_we),
    .bist_addr  (bist_bank_addr),
    .bist_wdata ({128{bist_bank_data}}),
    .rdata      (rgn_bank_rdata[0])
  );

  nrc_sram_region u_region_ram_1 (
    .clk        (clk),
    .scan_mode  (scan_mode),
    .func_ce    (rgn_bank_ce[1]),
    .func_we    (rgn_bank_we),
    .func_addr  (rgn_bank_addr),
    .func_wdata (rgn_bank_wdata),
    .bist_sel   (bist_active),
    .bist_ce    (bist_bank_ce),
    .bist_we    (bist_bank_we),
    .bist_addr  (bist_bank_addr),
    .bist_wdata ({128{bist_bank_data}}),
    .rdata      (rgn_bank_rdata[1])
  );

  nrc_sram_plan u_plan_ram (
    .clk        (clk),
    .scan_mode  (scan_mode),
    .func_ce    (plan_bank_ce),
    .func_we    (plan_bank_we),
    .func_addr  (plan_bank_addr),
    .func_wdata (plan_bank_wdata),
    .bist_sel   (bist_active),
    .bist_ce    (bist_plan_ce),
    .bist_we    (bist_plan_we),
    .bist_addr  (bist_plan_addr),
    .bist_wdata ({39{bist_plan_data}}),
    .rdata      (plan_bank_rdata)
  );

  // scan chains are stitched in the layout
  assign scan_out = '0;

endmodule

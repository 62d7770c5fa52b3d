interface nrc_port_if (
  input logic clk,
  input logic reg_clk,
  input logic tck
);

  // resets
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;

  // sample stream
  logic         smp_valid = 1'b0;
  logic         smp_ready;
  logic [159:0] smp_data = '0;
  logic [15:0]  smp_mark = '0;

  // qp requests
  logic        qp_req_valid = 1'b0;
  logic        qp_req_ready;
  logic [10:0] qp_req_ctu = '0;
  logic [1:0]  qp_req_frame = '0;
  logic        qp_rsp_valid;
  logic [5:0]  qp_rsp_qp;
  logic        qp_rsp_fallback;
  logic        qp_plan_ready;
  logic [1:0]  qp_plan_frame;

  // bit reports
  logic        bits_valid = 1'b0;
  logic        bits_ready;
  logic [10:0] bits_ctu = '0;
  logic [23:0] bits_count = '0;
  logic [1:0]  bits_frame = '0;
  logic        bits_last = 1'b0;

  // register port
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;

  // tap
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic tdo;
  logic tdo_en;
  logic tck_enable = 1'b1;

  // scan, held off
  logic        scan_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [23:0] scan_in = '0;
  logic [23:0] scan_out;

  // edge counts, read at an edge they give the number of earlier edges
  longint cycle = 0;
  longint reg_cycle = 0;
  longint tck_cycle = 0;

  // input skew after the launching edge, in ns
  real skew = 0.2;
  real reg_skew = 0.5;

  // time of the latest clk edge, for drivers that may start between edges
  realtime clk_edge_time = 0.0;

  always @(posedge clk) clk_edge_time = $realtime;

  // whether now is the time of a clk edge, taken or still to come in this time step
  real period = 0.909;

  function automatic bit at_clk_edge();
    realtime since = $realtime - clk_edge_time;
    return since < 0.0005 || since > period - 0.0005;
  endfunction
  always @(posedge clk) cycle <= cycle + 1;
  always @(posedge reg_clk) reg_cycle <= reg_cycle + 1;

  // both clocks are periodic from their first two edges, which give the time of every edge
  realtime clk_origin = -1.0;
  realtime clk_step = 0.0;
  realtime reg_origin = -1.0;
  realtime reg_step = 0.0;

  always @(posedge clk) begin
    if (cycle == 0) clk_origin = $realtime;
    if (cycle == 1) clk_step = $realtime - clk_origin;
  end

  always @(posedge reg_clk) begin
    if (reg_cycle == 0) reg_origin = $realtime;
    if (reg_cycle == 1) reg_step = $realtime - reg_origin;
  end

  function automatic realtime reg_edge_time(longint index);
    return reg_origin + real'(index) * reg_step;
  endfunction

  // The number of the first clk edge later than `at`, counted in whole picoseconds. They are
  // rounded as reals, since $rtoi gives 32 bits, which end at 2.1 ms.
  function automatic longint clk_edge_after(realtime at);
    longint since = longint'($floor((at - clk_origin) * 1000.0 + 0.5));
    longint step = longint'($floor(clk_step * 1000.0 + 0.5));
    if (since < 0) return 0;
    return since / step + 1;
  endfunction
  always @(posedge tck) tck_cycle <= tck_cycle + 1;

endinterface

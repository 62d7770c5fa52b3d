`timescale 1ns/1ps

// counting model of the kit clock gate, read in place of the kit's own
module ICGx1_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;

  reg enable_latch;
  reg count_latch;

  always @(CLK or ENA or SE)
    if (!CLK) begin
      enable_latch = ENA | SE;
      count_latch = ENA;
    end

  assign GCLK = CLK & enable_latch;

  // window in ns, from the plusargs
  real window_from = -1.0;
  real window_to = -1.0;

  longint window_edges = 0;
  longint window_on = 0;
  longint window_unknown = 0;
  longint run_edges = 0;
  longint run_on = 0;
  longint run_unknown = 0;

  initial begin
    if (!$value$plusargs("enable_from_ns=%f", window_from)) window_from = -1.0;
    if (!$value$plusargs("enable_to_ns=%f", window_to)) window_to = -1.0;
  end

  // ENA is taken from the latch of the low phase, because the registers that drive it may
  // change in the same time step as the rising edge
  always @(posedge CLK) begin
    run_edges++;
    if (count_latch === 1'b1) run_on++;
    else if (count_latch !== 1'b0) run_unknown++;
    if ($realtime >= window_from && $realtime <= window_to) begin
      window_edges++;
      if (count_latch === 1'b1) window_on++;
      else if (count_latch !== 1'b0) window_unknown++;
    end
  end

  final
    $display("ENABLE_COUNT %m window %0.1f %0.1f %0d %0d %0d run %0d %0d %0d", window_from, window_to,
             window_edges, window_on, window_unknown, run_edges, run_on, run_unknown);

endmodule

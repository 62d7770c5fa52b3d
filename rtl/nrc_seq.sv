module nrc_seq (
  input  logic        clk,
  input  logic        reset,

  // input
  input  logic        frame_start,
  input  logic [1:0]  frame_number,
  input  logic        frame_end,
  output logic        stream_open,

  // accumulator and fitter
  input  logic        accum_idle,
  output logic        flush_hold,
  output logic        fit_start,
  input  logic        fit_done,

  // allocator
  output logic        search_start,
  input  logic        search_done,
  output logic        plan_start,
  input  logic        plan_done,
  input  logic [5:0]  offset,
  input  logic [43:0] plan_total,

  // corrector
  output logic        plan_load,
  output logic [1:0]  load_frame,
  input  logic        plan_released,

  // bank clear and owners
  output logic        clear_write,
  output logic [7:0]  clear_word,
  output logic [1:0]  bank_owner,
  output logic        plan_owner,

  // status
  input  logic        clear_counters,
  output logic [3:0]  phase,
  output logic [16:0] gap_cycles,
  output logic [15:0] frame_count,
  output logic [5:0]  last_offset,
  output logic [31:0] last_plan_total
);

  localparam logic [3:0] CLEAR = 4'd0;
  localparam logic [3:0] OPEN = 4'd1;
  localparam logic [3:0] FIRST_PASS = 4'd2;
  localparam logic [3:0] DRAIN = 4'd3;
  localparam logic [3:0] FIT = 4'd4;
  localparam logic [3:0] SEARCH = 4'd5;
  localparam logic [3:0] WAIT_MAP = 4'd6;
  localparam logic [3:0] PLAN_WRITE = 4'd7;
  localparam logic [3:0] RESTART = 4'd8;

  localparam logic [1:0] OWNER_SEQUENCER = 2'd0;
  localparam logic [1:0] OWNER_ACCUMULATOR = 2'd1;
  localparam logic [1:0] OWNER_FITTER = 2'd2;
  localparam logic [1:0] OWNER_ALLOCATOR = 2'd3;

  // frame_end rises one edge after the port takes the last beat and qp_plan_ready one
  // edge after plan_load, so starting at 5 counts to the first edge that reads it high
  localparam logic [16:0] GAP_START = 17'd5;

  logic resume;
  logic ended;
  logic resumed_end;
  logic plan_held;
  logic map_free;

  assign map_free = !plan_held | plan_released;

  // the frame that replaced a cut-off one ends before the clear is over
  assign resumed_end = frame_end & resume;

  // The accumulator writes no word during the restart and the clear, since the clear would
  // zero it. A frame that ends there keeps its last run in the accumulator until the drain.
  assign flush_hold = phase == RESTART || phase == CLEAR;

  always_ff @(posedge clk) begin
    if (reset) begin
      // the clear after a reset starts one cycle late, so no bank is written while the reset is held
      phase <= CLEAR;
      clear_write <= 1'b0;
      clear_word <= 8'd0;
      resume <= 1'b0;
      ended <= 1'b0;
      stream_open <= 1'b0;
      bank_owner <= OWNER_SEQUENCER;
      plan_owner <= 1'b0;
      fit_start <= 1'b0;
      search_start <= 1'b0;
      plan_start <= 1'b0;
      plan_load <= 1'b0;
    end else begin
      fit_start <= 1'b0;
      search_start <= 1'b0;
      plan_start <= 1'b0;
      plan_load <= 1'b0;
      case (phase)
        CLEAR: begin
          clear_write <= 1'b1;
          if (clear_write) begin
            clear_word <= clear_word + 8'd1;
          end
          // beats taken while the stream closes after a restart may still start or end a frame
          if (frame_start) begin
            resume <= 1'b1;
            ended <= 1'b0;
          end else if (resumed_end) begin
            ended <= 1'b1;
          end
          if (clear_write && clear_word == 8'hff) begin
            clear_write <= 1'b0;
            bank_owner <= OWNER_ACCUMULATOR;
            resume <= 1'b0;
            ended <= 1'b0;
            // a frame that ended during the restart is drained with the stream still closed
            if (ended || resumed_end) begin
              phase <= DRAIN;
            end else begin
              phase <= frame_start || resume ? FIRST_PASS : OPEN;
              stream_open <= 1'b1;
            end
          end
        end
        OPEN: begin
          if (frame_start) begin
            phase <= FIRST_PASS;
          end
        end
        FIRST_PASS: begin
          if (frame_end) begin
            phase <= DRAIN;
            stream_open <= 1'b0;
          end else if (frame_start) begin
            phase <= RESTART;
            stream_open <= 1'b0;
            resume <= 1'b1;
          end
        end
        // Blocks of the abandoned frame may still leave the lanes after the restart, and the
        // accumulator holds the new frame's first run in registers, so accum_idle may never
        // rise here. The clear waits 256 cycles instead, counted on the clear word.
        RESTART: begin
          clear_word <= clear_word + 8'd1;
          if (frame_start) begin
            resume <= 1'b1;
            ended <= 1'b0;
          end else if (resumed_end) begin
            ended <= 1'b1;
          end
          if (clear_word == 8'hff) begin
            phase <= CLEAR;
            clear_write <= 1'b1;
            bank_owner <= OWNER_SEQUENCER;
          end
        end
        DRAIN: begin
          if (accum_idle) begin
            phase <= FIT;
            fit_start <= 1'b1;
            bank_owner <= OWNER_FITTER;
          end
        end
        FIT: begin
          if (fit_done) begin
            phase <= SEARCH;
            search_start <= 1'b1;
            bank_owner <= OWNER_ALLOCATOR;
          end
        end
        SEARCH: begin
          if (search_done) begin
            phase <= WAIT_MAP;
          end
        end
        WAIT_MAP: begin
          if (map_free) begin
            phase <= PLAN_WRITE;
            plan_start <= 1'b1;
            plan_owner <= 1'b1;
          end
        end
        PLAN_WRITE: begin
          if (plan_done) begin
            phase <= CLEAR;
            plan_load <= 1'b1;
            plan_owner <= 1'b0;
            clear_write <= 1'b1;
            resume <= 1'b0;
            bank_owner <= OWNER_SEQUENCER;
          end
        end
        default: begin
          phase <= CLEAR;
          stream_open <= 1'b0;
          clear_write <= 1'b1;
          clear_word <= 8'd0;
          bank_owner <= OWNER_SEQUENCER;
        end
      endcase
    end
  end

  // frame being measured, handed to the plan
  always_ff @(posedge clk) begin
    if (frame_start && (phase == OPEN || phase == FIRST_PASS || phase == RESTART || phase == CLEAR)) begin
      load_frame <= frame_number;
    end
  end

  // plan map held by the corrector
  always_ff @(posedge clk) begin
    if (reset) begin
      plan_held <= 1'b0;
    end else if (plan_load) begin
      plan_held <= 1'b1;
    end else if (plan_released) begin
      plan_held <= 1'b0;
    end
  end

  // frame gap and status
  logic [16:0] gap_count;
  logic        gap_running;

  assign gap_running = phase == DRAIN || phase == FIT || phase == SEARCH || phase == WAIT_MAP
                     || phase == PLAN_WRITE || ended;

  always_ff @(posedge clk) begin
    if ((phase == FIRST_PASS && frame_end) || resumed_end) begin
      gap_count <= GAP_START;
    end else if (gap_running && gap_count != 17'h1ffff) begin
      gap_count <= gap_count + 17'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      gap_cycles <= 17'd0;
      frame_count <= 16'd0;
      last_offset <= 6'd0;
      last_plan_total <= 32'd0;
    end else begin
      if (clear_counters) begin
        frame_count <= {15'd0, phase == PLAN_WRITE && plan_done};
      end else if (phase == PLAN_WRITE && plan_done) begin
        frame_count <= frame_count + 16'd1;
      end
      if (phase == PLAN_WRITE && plan_done) begin
        gap_cycles <= gap_count;
        last_offset <= offset;
        last_plan_total <= |plan_total[43:32] ? 32'hffff_ffff : plan_total[31:0];
      end
    end
  end

endmodule

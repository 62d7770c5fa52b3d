module nrc_tap #(
  parameter logic [3:0]  IDCODE_VERSION = 4'h7,
  parameter logic [15:0] IDCODE_PART = 16'h4e52,
  parameter logic [10:0] IDCODE_MANUFACTURER = 11'h000
) (
  input  logic        tck,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  output logic        tdo_en,

  // bist
  output logic        bist_start,
  input  logic        bist_active,
  input  logic        bist_done,
  input  logic [10:0] bist_fail,
  input  logic [15:0] bist_cycles
);

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET = 4'hf,
    RUN_TEST_IDLE = 4'hc,
    SELECT_DR = 4'h7,
    CAPTURE_DR = 4'h6,
    SHIFT_DR = 4'h2,
    EXIT1_DR = 4'h1,
    PAUSE_DR = 4'h3,
    EXIT2_DR = 4'h0,
    UPDATE_DR = 4'h5,
    SELECT_IR = 4'h4,
    CAPTURE_IR = 4'he,
    SHIFT_IR = 4'ha,
    EXIT1_IR = 4'h9,
    PAUSE_IR = 4'hb,
    EXIT2_IR = 4'h8,
    UPDATE_IR = 4'hd
  } tap_state_t;

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_BIST_CONTROL = 4'b0010;
  localparam logic [3:0] IR_BIST_STATUS = 4'b0011;
  localparam logic [3:0] IR_CAPTURE = 4'b0101;


  tap_state_t  state;
  tap_state_t  state_next;
  logic [3:0]  tms_history;
  logic        tms_reset;
  logic [3:0]  instruction;
  logic [3:0]  instruction_shift;
  logic [31:0] data_shift;
  logic [31:0] data_shift_next;
  logic        select_idcode;
  logic        select_status;
  logic        select_control;
  logic        done_sync;
  logic        running_sync;
  logic [28:0] status;
  logic [3:0]  version;

  // state walk
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE: state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR: state_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR: state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR: state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: state_next = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR: state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  end

  // The walk reaches Test-Logic-Reset after five TMS-high edges from any
  // state, but not from an unknown state in simulation. The history of the
  // last four edges and TMS itself force it on the fifth edge.
  assign tms_reset = (&tms_history) & tms;

  always_ff @(posedge tck) begin
    tms_history <= {tms_history[2:0], tms};
    if (tms_reset) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // instruction register
  always_ff @(posedge tck) begin
    if (state == CAPTURE_IR) begin
      instruction_shift <= IR_CAPTURE;
    end else if (state == SHIFT_IR) begin
      instruction_shift <= {tdi, instruction_shift[3:1]};
    end
  end

  always_ff @(posedge tck) begin
    if (tms_reset | (state_next == TEST_LOGIC_RESET)) begin
      instruction <= IR_IDCODE;
    end else if (state == UPDATE_IR) begin
      instruction <= instruction_shift;
    end
  end

  assign select_idcode = (instruction == IR_IDCODE);
  assign select_control = (instruction == IR_BIST_CONTROL);
  assign select_status = (instruction == IR_BIST_STATUS);

  // bist status from the core
  nrc_sync #(
    .WIDTH(2)
  ) u_status_sync (
    .clk(tck),
    .d({bist_active, bist_done}),
    .q({running_sync, done_sync})
  );

  // The fail flags and the cycle count hold still while done is high, so
  // they are taken only then and read as zero otherwise.
  assign status = {bist_cycles & {16{done_sync}}, bist_fail & {11{done_sync}}, running_sync, done_sync};

  // revision cells: the version field of IDCODE
  for (genvar index = 0; index < 4; index++) begin : revision
    nrc_revision_bit #(
      .VALUE(IDCODE_VERSION[index])
    ) u_bit (
      .value(version[index])
    );
  end

  // data registers share one shift register, entered by tdi at the length
  // of the selected register
  always_comb begin
    data_shift_next = {tdi, data_shift[31:1]};
    if (select_status) begin
      data_shift_next[28] = tdi;
    end
    if (~select_idcode & ~select_status) begin
      data_shift_next[0] = tdi;
    end
  end

  always_ff @(posedge tck) begin
    if (state == CAPTURE_DR) begin
      if (select_idcode) begin
        data_shift <= {version, IDCODE_PART, IDCODE_MANUFACTURER, 1'b1};
      end else if (select_status) begin
        data_shift <= {3'd0, status};
      end else begin
        data_shift <= {31'd0, select_control & bist_start};
      end
    end else if (state == SHIFT_DR) begin
      data_shift <= data_shift_next;
    end
  end

  always_ff @(posedge tck) begin
    if (tms_reset | (state_next == TEST_LOGIC_RESET)) begin
      bist_start <= 1'b0;
    end else if ((state == UPDATE_DR) & select_control) begin
      bist_start <= data_shift[0];
    end
  end

  // tdo on the falling edge
  always_ff @(negedge tck) begin
    tdo_en <= (state == SHIFT_IR) | (state == SHIFT_DR);
    tdo <= (state == SHIFT_IR) ? instruction_shift[0] : data_shift[0];
  end

endmodule

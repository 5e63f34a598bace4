// IEEE 1149.1 test access port

module cta_tap (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  // MBIST request handshake
  output logic        mbist_request,
  input  logic        mbist_acknowledge,
  // MBIST status from the fabric clock side
  input  logic        mbist_done,
  input  logic        mbist_passed,
  input  logic [15:0] mbist_fail
);

  typedef enum logic [3:0] {
    EXIT2_DR         = 4'h0,
    EXIT1_DR         = 4'h1,
    SHIFT_DR         = 4'h2,
    PAUSE_DR         = 4'h3,
    SELECT_IR        = 4'h4,
    UPDATE_DR        = 4'h5,
    CAPTURE_DR       = 4'h6,
    SELECT_DR        = 4'h7,
    EXIT2_IR         = 4'h8,
    EXIT1_IR         = 4'h9,
    SHIFT_IR         = 4'hA,
    PAUSE_IR         = 4'hB,
    RUN_IDLE         = 4'hC,
    UPDATE_IR        = 4'hD,
    CAPTURE_IR       = 4'hE,
    TEST_LOGIC_RESET = 4'hF
  } tap_state_t;

  localparam logic [3:0]  IDCODE       = 4'b0001;
  localparam logic [3:0]  MBIST_START  = 4'b1000;
  localparam logic [3:0]  MBIST_STAT   = 4'b1001;
  localparam logic [3:0]  IR_CAPTURE   = 4'b0101;
  localparam logic [31:0] IDCODE_VALUE = 32'h1C7A1001;

  tap_state_t  state_q;
  tap_state_t  state_next;
  logic [3:0]  ir_shift_q;
  logic [3:0]  ir_q;
  logic [31:0] dr_q;
  logic [31:0] dr_capture;
  logic [31:0] dr_shifted;
  logic        tdo_q;
  logic        request_q;
  logic        acknowledge;
  logic        status_done;
  logic        entering_idle;
  logic [3:0]  instruction_next;

  // Step the controller
  always_comb begin
    case (state_q)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_IDLE;
      RUN_IDLE:         state_next = tms ? SELECT_DR : RUN_IDLE;
      SELECT_DR:        state_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR : RUN_IDLE;
      SELECT_IR:        state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      default:          state_next = tms ? SELECT_DR : RUN_IDLE;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state_q <= TEST_LOGIC_RESET;
    end else begin
      state_q <= state_next;
    end
  end

  // Shift the instruction register, also on the edge that leaves Shift-IR
  always_ff @(posedge tck) begin
    if (state_q == CAPTURE_IR) begin
      ir_shift_q <= IR_CAPTURE;
    end else if (state_q == SHIFT_IR) begin
      ir_shift_q <= {tdi, ir_shift_q[3:1]};
    end
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_q <= IDCODE;
    end else if (state_q == TEST_LOGIC_RESET) begin
      ir_q <= IDCODE;
    end else if (state_q == UPDATE_IR) begin
      ir_q <= ir_shift_q;
    end
  end

  // Share one shift register among the data registers, with tdi entering at the selected register's top bit
  cta_sync u_done_sync (
    .clk      (tck),
    .rst_n    (trst_n),
    .data_in  (mbist_done),
    .data_out (status_done)
  );

  always_comb begin
    case (ir_q)
      IDCODE:     dr_capture = IDCODE_VALUE;
      MBIST_STAT: dr_capture = {14'b0, status_done & mbist_passed, status_done, {16{status_done}} & mbist_fail};
      default:    dr_capture = 32'b0;
    endcase
  end

  always_comb begin
    dr_shifted = {tdi, dr_q[31:1]};
    if (ir_q == MBIST_STAT) begin
      dr_shifted[17] = tdi;
    end else if (ir_q != IDCODE) begin
      dr_shifted[0] = tdi;
    end
  end

  always_ff @(posedge tck) begin
    if (state_q == CAPTURE_DR) begin
      dr_q <= dr_capture;
    end else if (state_q == SHIFT_DR) begin
      dr_q <= dr_shifted;
    end
  end

  // Drive tdo on the falling edge and hold it outside the shift states
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo_q <= 1'b0;
    end else if (state_q == SHIFT_IR) begin
      tdo_q <= ir_shift_q[0];
    end else if (state_q == SHIFT_DR) begin
      tdo_q <= dr_q[0];
    end
  end

  // Request MBIST on entering Run-Test/Idle with MBIST_START
  cta_sync u_acknowledge_sync (
    .clk      (tck),
    .rst_n    (trst_n),
    .data_in  (mbist_acknowledge),
    .data_out (acknowledge)
  );

  assign entering_idle    = ~tms & (state_q == UPDATE_IR | state_q == UPDATE_DR);
  assign instruction_next = state_q == UPDATE_IR ? ir_shift_q : ir_q;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      request_q <= 1'b0;
    end else if (acknowledge) begin
      request_q <= 1'b0;
    end else if (entering_idle & instruction_next == MBIST_START) begin
      request_q <= 1'b1;
    end
  end

  assign tdo           = tdo_q;
  assign mbist_request = request_q;

endmodule

// IEEE 1149.1 test access port with scan select, BIST start and BIST status.
module tap_controller
  import torgau_pkg::*;
(
  input  logic              tck,
  input  logic              trst_n,
  input  logic              tms,
  input  logic              tdi,
  output logic              tdo,
  output logic              test_mode,
  output logic              bist_request,
  input  logic              bist_busy,
  input  logic              bist_done,
  input  logic [MACROS-1:0] bist_fail
);

  // INSTRUCTIONS
  localparam logic [3:0] IDCODE      = 4'b0001;
  localparam logic [3:0] SCAN_MODE   = 4'b0100;
  localparam logic [3:0] BIST_RUN    = 4'b0101;
  localparam logic [3:0] BIST_STATUS = 4'b0110;
  localparam logic [3:0] IR_CAPTURE  = 4'b0101;

  localparam logic [31:0] IDCODE_VALUE = 32'h17A0_B001;
  localparam int          STATUS_BITS  = 3 + MACROS;

  // TAP STATES
  localparam logic [3:0] TEST_LOGIC_RESET = 4'd0;
  localparam logic [3:0] RUN_TEST_IDLE    = 4'd1;
  localparam logic [3:0] SELECT_DR_SCAN   = 4'd2;
  localparam logic [3:0] CAPTURE_DR       = 4'd3;
  localparam logic [3:0] SHIFT_DR         = 4'd4;
  localparam logic [3:0] EXIT1_DR         = 4'd5;
  localparam logic [3:0] PAUSE_DR         = 4'd6;
  localparam logic [3:0] EXIT2_DR         = 4'd7;
  localparam logic [3:0] UPDATE_DR        = 4'd8;
  localparam logic [3:0] SELECT_IR_SCAN   = 4'd9;
  localparam logic [3:0] CAPTURE_IR       = 4'd10;
  localparam logic [3:0] SHIFT_IR         = 4'd11;
  localparam logic [3:0] EXIT1_IR         = 4'd12;
  localparam logic [3:0] PAUSE_IR         = 4'd13;
  localparam logic [3:0] EXIT2_IR         = 4'd14;
  localparam logic [3:0] UPDATE_IR        = 4'd15;

  logic [3:0] state_q;
  logic [3:0] state_next;

  always_comb begin
    case (state_q)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_DR_SCAN:   state_next = tms ? SELECT_IR_SCAN : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_IR_SCAN:   state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state_q <= TEST_LOGIC_RESET;
    end else begin
      state_q <= state_next;
    end
  end

  // CORE STATUS SYNCHRONIZERS
  logic busy_sync;
  logic done_sync;

  bit_sync u_busy_sync (
    .clk (tck),
    .d   (bist_busy),
    .q   (busy_sync)
  );

  bit_sync u_done_sync (
    .clk (tck),
    .d   (bist_done),
    .q   (done_sync)
  );

  // INSTRUCTION REGISTER
  logic [3:0] ir_shift_q;
  logic [3:0] ir_q;
  logic       test_mode_q;

  always_ff @(posedge tck) begin
    if (state_q == CAPTURE_IR) begin
      ir_shift_q <= IR_CAPTURE;
    end else if (state_q == SHIFT_IR) begin
      ir_shift_q <= {tdi, ir_shift_q[3:1]};
    end
  end

  // The instruction and test_mode change on the falling edge, and test_mode has its
  // own flop so that no decode glitch reaches the reset bypass muxes
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_q        <= IDCODE;
      test_mode_q <= 1'b0;
    end else if (state_q == TEST_LOGIC_RESET) begin
      ir_q        <= IDCODE;
      test_mode_q <= 1'b0;
    end else if (state_q == UPDATE_IR) begin
      ir_q        <= ir_shift_q;
      test_mode_q <= (ir_shift_q == SCAN_MODE);
    end
  end

  // DATA REGISTERS
  // One shift register serves every data register, with its length set by the instruction
  logic [STATUS_BITS-1:0] dr_shift_q;
  logic [STATUS_BITS-1:0] dr_capture;
  logic [STATUS_BITS-1:0] dr_shifted;
  logic [MACROS-1:0]      fail_seen;
  logic                   bist_pass;

  // Fail is taken only once the synchronized done is high, since it is stable then
  assign fail_seen = done_sync ? bist_fail : '0;
  assign bist_pass = done_sync && !(|bist_fail);

  always_comb begin
    case (ir_q)
      IDCODE: begin
        dr_capture = {{(STATUS_BITS-32){1'b0}}, IDCODE_VALUE};
        dr_shifted = {{(STATUS_BITS-32){1'b0}}, tdi, dr_shift_q[31:1]};
      end
      BIST_STATUS: begin
        dr_capture = {fail_seen, bist_pass, done_sync, busy_sync};
        dr_shifted = {tdi, dr_shift_q[STATUS_BITS-1:1]};
      end
      default: begin
        dr_capture = '0;
        dr_shifted = {{(STATUS_BITS-1){1'b0}}, tdi};
      end
    endcase
  end

  always_ff @(posedge tck) begin
    if (state_q == CAPTURE_DR) begin
      dr_shift_q <= dr_capture;
    end else if (state_q == SHIFT_DR) begin
      dr_shift_q <= dr_shifted;
    end
  end

  // BIST REQUEST
  // The request is a level held until the synchronized busy is seen, so that a TAP reset
  // clearing it never looks like a new request to the BIST controller
  logic request_q;

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      request_q <= 1'b0;
    end else if (state_q == UPDATE_DR && ir_q == BIST_RUN && dr_shift_q[0]) begin
      request_q <= 1'b1;
    end else if (busy_sync) begin
      request_q <= 1'b0;
    end
  end

  // TDO
  logic tdo_q;

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo_q <= 1'b0;
    end else if (state_q == SHIFT_IR) begin
      tdo_q <= ir_shift_q[0];
    end else if (state_q == SHIFT_DR) begin
      tdo_q <= dr_shift_q[0];
    end else begin
      tdo_q <= 1'b0;
    end
  end

  assign tdo          = tdo_q;
  assign test_mode    = test_mode_q;
  assign bist_request = request_q;

endmodule

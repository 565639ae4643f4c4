`timescale 1ns/1ps

module tap_master (
  output logic tck,
  output logic trst_n,
  output logic tms,
  output logic tdi,
  input  logic tdo
);

  typedef enum int {
    TEST_LOGIC_RESET, RUN_TEST_IDLE,
    SELECT_DR, CAPTURE_DR, SHIFT_DR, EXIT1_DR, PAUSE_DR, EXIT2_DR, UPDATE_DR,
    SELECT_IR, CAPTURE_IR, SHIFT_IR, EXIT1_IR, PAUSE_IR, EXIT2_IR, UPDATE_IR
  } tap_state_e;

  localparam real HALF_PERIOD = 10.0;
  localparam real PHASE = 3.7;          // tck is asynchronous to the core clock
  localparam real SAMPLE_AHEAD = 0.5;

  tap_state_e   state;
  int           errors;
  string        last_error;
  bit [31:0]    random_state = 32'h1;
  bit         running;
  int         sequences;

  // TCK
  // Stopping the clock lets the current high phase finish, so tck rests low.
  initial begin
    tck = 0;
    trst_n = 1;
    tms = 1;
    tdi = 0;
    running = 1;
    state = TEST_LOGIC_RESET;
    #(PHASE);
    forever begin
      #(HALF_PERIOD);
      if (running || tck)
        tck = ~tck;
    end
  end

  // CHECKS AND RANDOM
  function automatic void error(string text);
    errors++;
    last_error = text;
  endfunction

  function automatic bit chance(int percent);
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return int'(random_state % 100) < percent;
  endfunction

  function automatic tap_state_e next_state(tap_state_e current, bit mode);
    case (current)
      TEST_LOGIC_RESET: return mode ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    return mode ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        return mode ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       return mode ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         return mode ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         return mode ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         return mode ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         return mode ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        return mode ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        return mode ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       return mode ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         return mode ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         return mode ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         return mode ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         return mode ? UPDATE_IR : SHIFT_IR;
      default:          return mode ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  endfunction

  // SEQUENCE
  // TMS and TDI change at the falling edge. TDO is sampled just ahead of the next falling edge,
  // a full period after it was launched, so tdo_bits[i] is the TDO seen by the rising edge that
  // takes tms_bits[i]. A second look just after the falling edge checks that TDO launches there
  // and holds across the rising edge. Outside Shift-IR and Shift-DR it must be low.
  task automatic run(input bit tms_bits[$], input bit tdi_bits[$], output bit tdo_bits[$]);
    tap_state_e states_before[$];
    logic       launched;
    bit         moved;
    tdo_bits.delete();
    moved = 0;
    foreach (tms_bits[i]) begin
      @(negedge tck);
      tms = tms_bits[i];
      tdi = tdi_bits[i];
      states_before.push_back(state);
      state = next_state(state, tms_bits[i]);
      #(SAMPLE_AHEAD);
      launched = tdo;
      @(posedge tck);
      #(HALF_PERIOD - SAMPLE_AHEAD);
      tdo_bits.push_back(tdo);
      if (tdo !== launched)
        moved = 1;
    end
    if (moved)
      error("TAP: tdo changed between falling edges");

    // Hold the final state while no sequence runs
    @(negedge tck);
    tms = state == TEST_LOGIC_RESET;
    tdi = 0;
    sequences++;

    foreach (states_before[i])
      if (states_before[i] != SHIFT_DR && states_before[i] != SHIFT_IR && tdo_bits[i] !== 1'b0) begin
        error($sformatf("TAP: tdo high in state %s", states_before[i].name()));
        break;
      end
  endtask

  task automatic reset_by_tms();
    bit tms_bits[$];
    bit tdi_bits[$];
    bit tdo_bits[$];
    for (int i = 0; i < 5; i++) begin
      tms_bits.push_back(1);
      tdi_bits.push_back(0);
    end
    run(tms_bits, tdi_bits, tdo_bits);
  endtask

  // Shift-IR from Test-Logic-Reset or Run-Test/Idle, ending in Run-Test/Idle.
  task automatic shift_ir(input bit [3:0] code, output bit [3:0] captured);
    bit tms_bits[$];
    bit tdi_bits[$];
    bit tdo_bits[$];
    int first;

    if (state != TEST_LOGIC_RESET && state != RUN_TEST_IDLE)
      error($sformatf("TAP: instruction load from state %s", state.name()));
    if (state == TEST_LOGIC_RESET) begin
      tms_bits.push_back(0);
      tdi_bits.push_back(0);
    end
    tms_bits = {tms_bits, 1'b1, 1'b1, 1'b0, 1'b0};
    tdi_bits = {tdi_bits, 1'b0, 1'b0, 1'b0, 1'b0};
    first = tms_bits.size();
    for (int i = 0; i < 4; i++) begin
      tms_bits.push_back(i == 3);
      tdi_bits.push_back(code[i]);
    end
    tms_bits = {tms_bits, 1'b1, 1'b0};
    tdi_bits = {tdi_bits, 1'b0, 1'b0};
    run(tms_bits, tdi_bits, tdo_bits);
    for (int i = 0; i < 4; i++)
      captured[i] = tdo_bits[first + i];
  endtask

  // Shift-DR of length bits, first bit in and out at bit 0.
  task automatic shift_dr(input bit [63:0] value, input int length, output bit [63:0] result);
    bit tms_bits[$];
    bit tdi_bits[$];
    bit tdo_bits[$];
    int first;

    if (state != TEST_LOGIC_RESET && state != RUN_TEST_IDLE)
      error($sformatf("TAP: data shift from state %s", state.name()));
    if (state == TEST_LOGIC_RESET) begin
      tms_bits.push_back(0);
      tdi_bits.push_back(0);
    end
    tms_bits = {tms_bits, 1'b1, 1'b0, 1'b0};
    tdi_bits = {tdi_bits, 1'b0, 1'b0, 1'b0};
    first = tms_bits.size();
    for (int i = 0; i < length; i++) begin
      tms_bits.push_back(i == length - 1);
      tdi_bits.push_back(value[i]);
    end
    tms_bits = {tms_bits, 1'b1, 1'b0};
    tdi_bits = {tdi_bits, 1'b0, 1'b0};
    run(tms_bits, tdi_bits, tdo_bits);
    result = '0;
    for (int i = 0; i < length; i++)
      result[i] = tdo_bits[first + i];
  endtask

  // Any TMS path from Test-Logic-Reset or Run-Test/Idle. Data bits go in at the edges taken in
  // Shift-IR or Shift-DR, in order, and the TDO seen at those edges comes back the same way.
  task automatic walk(input bit tms_bits[$], input bit [63:0] value, output bit [63:0] result,
                      output int shifted);
    tap_state_e start;
    tap_state_e position;
    bit         tdi_bits[$];
    bit         tdo_bits[$];

    start = state;
    position = start;
    shifted = 0;
    foreach (tms_bits[i]) begin
      if (position == SHIFT_DR || position == SHIFT_IR) begin
        tdi_bits.push_back(value[shifted]);
        shifted++;
      end
      else
        tdi_bits.push_back(0);
      position = next_state(position, tms_bits[i]);
    end
    run(tms_bits, tdi_bits, tdo_bits);

    result = '0;
    shifted = 0;
    position = start;
    foreach (tms_bits[i]) begin
      if (position == SHIFT_DR || position == SHIFT_IR) begin
        result[shifted] = tdo_bits[i];
        shifted++;
      end
      position = next_state(position, tms_bits[i]);
    end
  endtask

  // RESET PIN
  task automatic pulse_trst(input bit stop_clock, input real low_ns);
    if (stop_clock) begin
      running = 0;
      #(2 * HALF_PERIOD + 1.0);
    end
    trst_n = 0;
    #(low_ns);
    trst_n = 1;
    state = TEST_LOGIC_RESET;
    tms = 1;
    if (stop_clock) begin
      #(3.0);
      running = 1;
    end
  endtask

  // TMS and TDI move at random while trst_n is low, and TDO must stay low.
  task automatic trst_with_activity(input int tck_cycles);
    @(negedge tck);
    #(3.0);
    trst_n = 0;
    for (int i = 0; i < tck_cycles; i++) begin
      @(negedge tck);
      tms = chance(50);
      tdi = chance(50);
      @(posedge tck);
      #(HALF_PERIOD - SAMPLE_AHEAD);
      if (tdo !== 1'b0)
        error("TAP: tdo high while trst_n is low");
    end

    // The first rising edge after release already moves to Run-Test/Idle
    @(negedge tck);
    #(3.0);
    tms = 0;
    trst_n = 1;
    state = RUN_TEST_IDLE;
  endtask

  task automatic set_trst(input bit value);
    trst_n = value;
    if (!value)
      state = TEST_LOGIC_RESET;
  endtask

endmodule

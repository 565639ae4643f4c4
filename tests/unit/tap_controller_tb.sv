// Unit testbench of the IEEE 1149.1 TAP controller.
module tap_controller_tb;

  import torgau_pkg::*;

  // TCK can be stopped high or low
  logic tck = 1'b0;
  logic tck_running = 1'b1;
  logic trst_n = 1'b1;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  int   errors = 0;

  always begin
    #10;
    if (tck_running) begin
      tck = ~tck;
    end
  end

  initial begin
    #2000000;
    $display("tap_controller_tb: FAIL watchdog");
    $fatal(1);
  end

  // DUT
  logic              tdo;
  logic              test_mode;
  logic              bist_request;
  logic              bist_busy = 1'b0;
  logic              bist_done = 1'b0;
  logic [MACROS-1:0] bist_fail = '0;

  tap_controller dut (
    .tck          (tck),
    .trst_n       (trst_n),
    .tms          (tms),
    .tdi          (tdi),
    .tdo          (tdo),
    .test_mode    (test_mode),
    .bist_request (bist_request),
    .bist_busy    (bist_busy),
    .bist_done    (bist_done),
    .bist_fail    (bist_fail)
  );

  // CHECKS
  task automatic check(input bit condition, input string what);
    if (!condition) begin
      $display("tap_controller_tb: FAIL %s", what);
      errors++;
    end
  endtask

  // TDO may change only on a falling edge of TCK or as the TAP reset asserts
  always @(tdo) begin
    if (tck !== 1'b0 && trst_n) begin
      check(1'b0, "TDO changed away from a falling edge");
    end
  end

  // TAP DRIVER
  // TMS and TDI change on the falling edge, and TDO is read just before the next falling edge
  task automatic clock(input logic tms_value, input logic tdi_value, output logic tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    #9;
    tdo_value = tdo;
  endtask

  task automatic step(input logic tms_value);
    logic unused;
    clock(tms_value, 1'b0, unused);
  endtask

  task automatic reset_by_tms();
    repeat (5) step(1'b1);
    step(1'b0);
  endtask

  // From Run-Test/Idle, shift count bits LSB first and return to Run-Test/Idle
  task automatic scan(input bit instruction, input logic [63:0] data_in, input int count,
                      output logic [63:0] data_out);
    logic bit_out;
    step(1'b1);
    if (instruction) begin
      step(1'b1);
    end
    step(1'b0);
    step(1'b0);
    data_out = '0;
    for (int i = 0; i < count; i++) begin
      clock(i == count - 1, data_in[i], bit_out);
      data_out[i] = bit_out;
    end
    step(1'b1);
    step(1'b0);
  endtask

  task automatic load_ir(input logic [3:0] code, output logic [3:0] captured);
    logic [63:0] out;
    scan(1'b1, {60'd0, code}, 4, out);
    captured = out[3:0];
  endtask

  localparam logic [3:0] IDCODE = 4'b0001;
  localparam logic [3:0] BYPASS = 4'b1111;
  localparam logic [3:0] SCAN_MODE = 4'b0100;
  localparam logic [3:0] BIST_RUN = 4'b0101;
  localparam logic [3:0] BIST_STATUS = 4'b0110;

  // SEQUENCE
  logic [3:0]  captured;
  logic [63:0] out;
  int          walk;
  int          scan_mode_before_reset;

  // The TAP reset falls just after time zero, so that four-state simulators see the edge
  initial begin
    #0.5;
    trst_n = 1'b0;
    #1;
    check(!test_mode && !tdo && !bist_request, "cleared by trst_n at power-up");
    #40;
    trst_n = 1'b1;
    step(1'b0);

    // IDCODE is the instruction after reset
    scan(1'b0, 64'd0, 32, out);
    check(out[31:0] == 32'h17A0_B001, "IDCODE after reset");
    check(tdo == 1'b0, "TDO low outside shift");

    // Instruction capture and IDCODE loaded explicitly
    load_ir(BYPASS, captured);
    check(captured == 4'b0101, "instruction capture value");
    load_ir(IDCODE, captured);
    scan(1'b0, 64'h0000_00C3_0000_0000, 40, out);
    check(out[31:0] == 32'h17A0_B001, "IDCODE loaded");
    check(out[39:32] == 8'h00, "IDCODE register is 32 bits");
    scan(1'b0, 64'h0000_0000_0000_00C3, 40, out);
    check(out[39:32] == 8'hC3, "TDI reaches TDO after 32 bits");

    // BYPASS and an unused code: one bit, captured as 0
    load_ir(BYPASS, captured);
    scan(1'b0, 64'h0000_0000_0000_00B5, 9, out);
    check(out[8:0] == {8'hB5, 1'b0}, "BYPASS delays by one bit");
    load_ir(4'b0010, captured);
    scan(1'b0, 64'h0000_0000_0000_006C, 9, out);
    check(out[8:0] == {8'h6C, 1'b0}, "unused code acts as BYPASS");
    check(!test_mode, "no test_mode outside SCAN_MODE");

    // SCAN_MODE drives test_mode while it is the instruction, with a bypass DR
    load_ir(SCAN_MODE, captured);
    check(test_mode, "test_mode under SCAN_MODE");
    scan(1'b0, 64'h0000_0000_0000_0003, 3, out);
    check(out[2:0] == 3'b110, "SCAN_MODE data register is one bit");
    check(test_mode, "test_mode held through a DR scan");
    load_ir(IDCODE, captured);
    check(!test_mode, "test_mode dropped by the next instruction");
    load_ir(SCAN_MODE, captured);
    reset_by_tms();
    check(!test_mode, "test_mode dropped in Test-Logic-Reset");

    // BIST_RUN: a 1 raises the request until busy is seen, a 0 does nothing
    load_ir(BIST_RUN, captured);
    scan(1'b0, 64'd0, 1, out);
    repeat (4) step(1'b0);
    check(!bist_request, "BIST_RUN with 0 makes no request");
    scan(1'b0, 64'd1, 1, out);
    check(bist_request, "BIST_RUN with 1 requests");
    repeat (6) step(1'b0);
    check(bist_request, "request held until busy is seen");
    bist_busy = 1'b1;
    repeat (4) step(1'b0);
    check(!bist_request, "request dropped once busy is seen");
    scan(1'b0, 64'd1, 1, out);
    repeat (4) step(1'b0);
    check(!bist_request, "request while busy is not held");
    bist_busy = 1'b0;
    scan(1'b0, 64'd1, 1, out);
    check(bist_request, "second request");
    #3;
    trst_n = 1'b0;
    #1;
    check(!bist_request, "TAP reset clears a request");
    #20;
    trst_n = 1'b1;
    step(1'b0);

    // BIST_STATUS: fail bits only once the synchronized done is high
    bist_busy = 1'b1;
    bist_fail = 40'h80_0000_0101;
    load_ir(BIST_STATUS, captured);
    scan(1'b0, 64'd0, 43, out);
    check(out[42:0] == 43'b001, "status while busy: no done, fail hidden");
    bist_busy = 1'b0;
    bist_done = 1'b1;
    step(1'b0);
    scan(1'b0, 64'd0, 43, out);
    check(out[42:0] == {40'h80_0000_0101, 3'b010}, "status done with fails");
    bist_fail = '0;
    scan(1'b0, 64'd0, 43, out);
    check(out[42:0] == {40'h0, 3'b110}, "status done and pass");
    bist_fail = 40'hFF_FFFF_FFFF;
    bist_done = 1'b0;
    step(1'b0);
    step(1'b0);
    scan(1'b0, 64'd0, 43, out);
    check(out[42:0] == 43'b0, "fail ignored without done");

    // TAP reset with TCK stopped clears test_mode from random states
    scan_mode_before_reset = 0;
    for (int trial = 0; trial < 40; trial++) begin
      load_ir(SCAN_MODE, captured);
      walk = $urandom_range(0, 12);
      for (int i = 0; i < walk; i++) begin
        logic unused;
        clock(1'($urandom_range(0, 1)), 1'($urandom_range(0, 1)), unused);
      end
      if (test_mode) begin
        scan_mode_before_reset++;
      end
      if ($urandom_range(0, 1) == 1) begin
        @(posedge tck);
      end else begin
        @(negedge tck);
      end
      #3;
      tck_running = 1'b0;
      #($urandom_range(5, 50));
      trst_n = 1'b0;
      #1;
      check(!test_mode && !tdo, "trst_n with TCK stopped clears test_mode and TDO");
      #($urandom_range(5, 50));
      trst_n = 1'b1;
      #7;
      tck_running = 1'b1;
      step(1'b0);
      scan(1'b0, 64'd0, 32, out);
      check(out[31:0] == 32'h17A0_B001 && !test_mode, "IDCODE after trst_n");
    end
    $display("tap_controller_tb: %0d of 40 resets hit with test_mode set", scan_mode_before_reset);
    check(scan_mode_before_reset >= 10, "enough resets from SCAN_MODE");

    if (errors == 0) begin
      $display("tap_controller_tb: PASS");
    end else begin
      $display("tap_controller_tb: FAIL %0d errors", errors);
      $fatal(1);
    end
    $finish;
  end

endmodule

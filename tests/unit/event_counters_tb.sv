// Unit testbench of the event counters.
module event_counters_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   errors = 0;

  always #0.5555 clk = ~clk;

  initial begin
    #20000;
    $display("event_counters_tb: FAIL watchdog");
    $fatal(1);
  end

  logic        clear = 1'b0;
  logic        header_in = 1'b0;
  logic        header_out = 1'b0;
  logic        egress_stall = 1'b0;
  logic [31:0] headers_in;
  logic [31:0] headers_out;
  logic [31:0] stalls;

  event_counters dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .clear        (clear),
    .header_in    (header_in),
    .header_out   (header_out),
    .egress_stall (egress_stall),
    .headers_in   (headers_in),
    .headers_out  (headers_out),
    .stalls       (stalls)
  );

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      $display("event_counters_tb: FAIL %s (in %0d out %0d stalls %0d)", what, headers_in, headers_out, stalls);
      errors++;
    end
  endtask

  // Random events, with the expected counts kept alongside
  int expected_in;
  int expected_out;
  int expected_stalls;

  task automatic random_events(input int cycles);
    for (int i = 0; i < cycles; i++) begin
      @(negedge clk);
      header_in = 1'($urandom_range(0, 1));
      header_out = 1'($urandom_range(0, 2) == 0);
      egress_stall = 1'($urandom_range(0, 3) != 0);
      expected_in += int'(header_in);
      expected_out += int'(header_out);
      expected_stalls += int'(egress_stall);
    end
    @(negedge clk);
    header_in = 1'b0;
    header_out = 1'b0;
    egress_stall = 1'b0;
    repeat (2) @(negedge clk);
  endtask

  initial begin
    header_in = 1'b1;
    repeat (3) @(negedge clk);
    check(headers_in == 0 && headers_out == 0 && stalls == 0, "zero in reset");
    header_in = 1'b0;
    rst_n = 1'b1;

    expected_in = 0;
    expected_out = 0;
    expected_stalls = 0;
    random_events(300);
    check(headers_in == expected_in && headers_out == expected_out && stalls == expected_stalls, "random counts");

    // Clear for two core cycles, as one AXI cycle gives
    clear = 1'b1;
    repeat (2) @(negedge clk);
    clear = 1'b0;
    check(headers_in == 0 && headers_out == 0 && stalls == 0, "cleared");
    expected_in = 0;
    expected_out = 0;
    expected_stalls = 0;
    random_events(100);
    check(headers_in == expected_in && headers_out == expected_out && stalls == expected_stalls, "counts after clear");

    // Lag per input: the stall comes registered from the egress port, the headers do not
    @(negedge clk);
    header_in = 1'b1;
    egress_stall = 1'b1;
    @(negedge clk);
    header_in = 1'b0;
    egress_stall = 1'b0;
    check(stalls == expected_stalls + 1 && headers_in == expected_in, "stall counted one cycle after its input");
    @(negedge clk);
    check(headers_in == expected_in + 1, "header counted two cycles after its input");
    expected_in++;
    expected_stalls++;

    // Reset in mid-count, then counting from the first cycle after it
    header_in = 1'b1;
    egress_stall = 1'b1;
    repeat (5) @(negedge clk);
    #0.2;
    rst_n = 1'b0;
    @(negedge clk);
    check(headers_in == 0 && stalls == 0, "reset clears in mid-count");
    rst_n = 1'b1;
    header_in = 1'b1;
    egress_stall = 1'b0;
    @(negedge clk);
    header_in = 1'b0;
    repeat (3) @(negedge clk);
    check(headers_in == 1 && stalls == 0, "event in the first cycle after reset");

    if (errors == 0) begin
      $display("event_counters_tb: PASS");
    end else begin
      $display("event_counters_tb: FAIL %0d errors", errors);
      $fatal(1);
    end
    $finish;
  end

endmodule

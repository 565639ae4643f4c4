// Unit testbench of the reset synchronizer and its test-mode bypass.
module reset_sync_tb;

  logic clk = 1'b0;
  logic rst_n_raw = 1'b0;
  logic test_mode = 1'b0;
  logic rst_n;
  int   errors = 0;
  int   bypass_checks = 0;

  always #0.5555 clk = ~clk;

  reset_sync dut (
    .clk       (clk),
    .rst_n_raw (rst_n_raw),
    .test_mode (test_mode),
    .rst_n     (rst_n)
  );

  // BYPASS
  // In shift and capture the constraints drop the removal check at the stages' clear pins,
  // because no register may take the stages' output while test_mode is set. Checked on every
  // change of an input or of the output, once the time step has settled.
  always @(rst_n_raw or test_mode or rst_n) begin
    #0;
    if (test_mode) begin
      bypass_checks++;
      if (rst_n !== rst_n_raw) begin
        errors++;
        $display("reset_sync_tb: FAIL rst_n %b with rst_n_raw %b in test mode at %t", rst_n, rst_n_raw, $time);
      end
    end
  end

  // RELEASE
  task automatic functional_release();
    test_mode = 1'b0;
    rst_n_raw = 1'b0;
    #0.2;
    if (rst_n !== 1'b0) begin
      errors++;
      $display("reset_sync_tb: FAIL rst_n not asserted at once");
    end
    @(negedge clk);
    rst_n_raw = 1'b1;
    @(posedge clk);
    #0.1;
    if (rst_n !== 1'b0) begin
      errors++;
      $display("reset_sync_tb: FAIL released on the first edge");
    end
    @(posedge clk);
    #0.1;
    if (rst_n !== 1'b1) begin
      errors++;
      $display("reset_sync_tb: FAIL not released on the second edge");
    end
  endtask

  initial begin
    functional_release();

    // RANDOM TESTER RESETS
    // The tester toggles the raw reset at any time against the clock, with test mode on and off.
    for (int step = 0; step < 2000; step++) begin
      #($urandom_range(1, 1500) * 0.001);
      if ($urandom_range(0, 9) == 0) begin
        test_mode = ~test_mode;
      end else begin
        rst_n_raw = ~rst_n_raw;
      end
    end

    functional_release();
    if (bypass_checks < 1000) begin
      errors++;
      $display("reset_sync_tb: FAIL only %0d bypass checks", bypass_checks);
    end
    if (errors == 0) begin
      $display("reset_sync_tb: %0d bypass checks PASS", bypass_checks);
    end
    $finish;
  end

endmodule

// Scan shift testbench that flushes a pattern through every chain of a netlist and checks scan_out.
`ifndef SCAN_PORTS
`define SCAN_PORTS 16
`endif

module scan_shift_tb;

  localparam int PORTS = `SCAN_PORTS;
  localparam time HALF_PERIOD = 5ns;

  // TESTER SIGNALS
  logic             core_clk = 1'b0;
  logic             scan_en = 1'b1;
  logic [PORTS-1:0] scan_in = '0;
  logic [PORTS-1:0] scan_out;
`ifdef SCAN_TOP
  logic             tck = 1'b0;
  logic             trst_n = 1'b0;
  logic             tap_tms = 1'b1;
  logic             tap_tdi = 1'b0;
`endif

  // Shift clocks of both domains run at 100 MHz in phase
  always #(HALF_PERIOD) core_clk = ~core_clk;

  // DESIGN
`ifdef SCAN_TOP
  torgau_rob dut (
    .core_clk   (core_clk),
    .axi_clk    (core_clk),
    .tck        (tck),
    .core_rst_n (1'b1),
    .axi_rst_n  (1'b1),
    .trst_n     (trst_n),
    .tap_tms    (tap_tms),
    .tap_tdi    (tap_tdi),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`else
  context_store dut (
    .core_clk   (core_clk),
    .core_rst_n (1'b1),
    .test_mode  (1'b1),
    .store_id   (2'd0),
    .ret_east   (1'b0),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`endif

  // CHAIN TABLE
  int length [PORTS];
  bit inverted [PORTS];
  bit used [PORTS];
  int chains = 0;
  int longest = 0;

  task automatic read_table();
    string path;
    int file;
    int port;
    int flops;
    int inversion;
    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "no +chains= table given");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "can't open chain table %s", path);
    end
    while ($fscanf(file, "%d %d %d", port, flops, inversion) == 3) begin
      if (port < 0 || port >= PORTS || used[port] || flops < 1) begin
        $fatal(1, "bad chain table line: port %0d, %0d flops", port, flops);
      end
      used[port] = 1'b1;
      length[port] = flops;
      inverted[port] = inversion[0];
      chains++;
      if (flops > longest) begin
        longest = flops;
      end
    end
    $fclose(file);
    if (chains == 0) begin
      $fatal(1, "chain table %s lists no chain", path);
    end
  endtask

  // Pseudo-random stimulus bit of a chain in a shift cycle
  function automatic bit stimulus(int port, int cycle);
    logic [31:0] mixed;
    mixed = (32'(port) * 32'h9E37_79B9) ^ (32'(cycle) * 32'h85EB_CA6B);
    mixed = mixed ^ (mixed >> 15);
    mixed = mixed * 32'h2C1B_3C6D;
    mixed = mixed ^ (mixed >> 12);
    return mixed[7];
  endfunction

`ifdef SCAN_TOP
  // TAP
  task automatic tap_step(input bit tms, input bit tdi);
    tap_tms = tms;
    tap_tdi = tdi;
    #10ns tck = 1'b1;
    #10ns tck = 1'b0;
  endtask

  // SCAN_MODE (4'b0100) into the instruction register, shifted LSB first
  task automatic select_scan_mode();
    #40ns trst_n = 1'b1;
    repeat (5) tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
    tap_step(1'b1, 1'b0);
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
    tap_step(1'b0, 1'b0);
    tap_step(1'b0, 1'b0);
    tap_step(1'b0, 1'b0);
    tap_step(1'b0, 1'b1);
    tap_step(1'b1, 1'b0);
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
  endtask
`endif

  // SHIFT
  // Each bit is driven after the falling edge and scan_out is sampled just before the next
  // rising edge, when the lockup latch at the chain's end is transparent. A chain of n flops
  // returns the bit driven n cycles earlier, inverted when n is odd.
  int errors [PORTS];
  int cycles;
  int failed = 0;
  int compared = 0;

  initial begin
    read_table();
    cycles = 2 * longest + 16;
`ifdef SCAN_TOP
    select_scan_mode();
`endif
    @(negedge core_clk);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int port = 0; port < PORTS; port++) begin
        scan_in[port] = stimulus(port, cycle);
      end
      #(HALF_PERIOD - 1ns);
      for (int port = 0; port < PORTS; port++) begin
        if (used[port] && cycle >= length[port]) begin
          compared++;
          if (scan_out[port] !== (stimulus(port, cycle - length[port]) ^ inverted[port])) begin
            if (errors[port] < 3) begin
              $display("MISMATCH scan_out[%0d] cycle %0d: got %b", port, cycle, scan_out[port]);
            end
            errors[port]++;
          end
        end
      end
      @(negedge core_clk);
    end

    for (int port = 0; port < PORTS; port++) begin
      if (used[port]) begin
        $display("chain %2d  %5d flops  %s  %s", port, length[port], inverted[port] ? "inverting" : "true     ",
                 errors[port] ? "FAIL" : "ok");
        if (errors[port]) begin
          failed++;
        end
      end
    end
    if (failed) begin
      $fatal(1, "scan shift: %0d of %0d chains fail", failed, chains);
    end
    $display("scan shift: PASS, %0d chains, %0d cycles, %0d bits compared", chains, cycles, compared);
    $finish;
  end

endmodule

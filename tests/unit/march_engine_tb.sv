// Unit testbench of the March C- engine on SRAM, regfile and faulty memory models.
module march_engine_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic start = 1'b0;
  int   errors = 0;

  always #0.5555 clk = ~clk;

  initial begin
    #200000;
    $display("march_engine_tb: FAIL watchdog");
    $fatal(1);
  end

  // SRAM GROUP, EIGHT GOOD MACROS
  logic           sram_busy;
  logic           sram_done;
  logic [7:0]     sram_fail;
  logic           sram_en;
  logic           sram_ce;
  logic           sram_we;
  logic [5:0]     sram_addr;
  logic [255:0]   sram_wdata;
  logic [8*256-1:0] sram_rdata;

  march_engine #(.ADDR_BITS(6), .DATA_BITS(256), .MEMS(8)) u_sram_engine (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (start),
    .busy      (sram_busy),
    .done      (sram_done),
    .fail      (sram_fail),
    .mem_en    (sram_en),
    .mem_ce    (sram_ce),
    .mem_we    (sram_we),
    .mem_addr  (sram_addr),
    .mem_wdata (sram_wdata),
    .mem_rdata (sram_rdata)
  );

  for (genvar m = 0; m < 8; m++) begin : g_sram
    sram_64x256 u_sram (
      .clk        (clk),
      .ce         (1'b0),
      .we         (1'b0),
      .addr       (6'd0),
      .wdata      ('0),
      .rdata      (sram_rdata[m*256 +: 256]),
      .bist_en    (sram_en),
      .bist_ce    (sram_ce),
      .bist_we    (sram_we),
      .bist_addr  (sram_addr),
      .bist_wdata (sram_wdata)
    );
  end

  // REGFILE GROUP, FOUR GOOD MACROS
  logic           rf_busy;
  logic           rf_done;
  logic [3:0]     rf_fail;
  logic           rf_en;
  logic           rf_ce;
  logic           rf_we;
  logic [6:0]     rf_addr;
  logic [63:0]    rf_wdata;
  logic [4*64-1:0] rf_rdata;

  march_engine #(.ADDR_BITS(7), .DATA_BITS(64), .MEMS(4)) u_rf_engine (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (start),
    .busy      (rf_busy),
    .done      (rf_done),
    .fail      (rf_fail),
    .mem_en    (rf_en),
    .mem_ce    (rf_ce),
    .mem_we    (rf_we),
    .mem_addr  (rf_addr),
    .mem_wdata (rf_wdata),
    .mem_rdata (rf_rdata)
  );

  // Functional ports are active so that a mux select error shows as a fail
  for (genvar m = 0; m < 4; m++) begin : g_rf
    regfile_128x64 u_rf (
      .clk        (clk),
      .wen        (1'b1),
      .waddr      (7'(m)),
      .wdata      ({64{1'b1}}),
      .wmask      ({64{1'b1}}),
      .ren        (1'b1),
      .raddr      (7'(m)),
      .rdata      (rf_rdata[m*64 +: 64]),
      .bist_en    (rf_en),
      .bist_ce    (rf_ce),
      .bist_we    (rf_we),
      .bist_addr  (rf_addr),
      .bist_wdata (rf_wdata)
    );
  end

  // FAULTY GROUP: GOOD, GOOD, STUCK BIT, ADDRESS ALIAS
  logic           bad_busy;
  logic           bad_done;
  logic [3:0]     bad_fail;
  logic           bad_en;
  logic           bad_ce;
  logic           bad_we;
  logic [5:0]     bad_addr;
  logic [255:0]   bad_wdata;
  logic [4*256-1:0] bad_rdata;

  march_engine #(.ADDR_BITS(6), .DATA_BITS(256), .MEMS(4)) u_bad_engine (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (start),
    .busy      (bad_busy),
    .done      (bad_done),
    .fail      (bad_fail),
    .mem_en    (bad_en),
    .mem_ce    (bad_ce),
    .mem_we    (bad_we),
    .mem_addr  (bad_addr),
    .mem_wdata (bad_wdata),
    .mem_rdata (bad_rdata)
  );

  for (genvar m = 0; m < 2; m++) begin : g_good
    sram_64x256 u_sram (
      .clk        (clk),
      .ce         (1'b0),
      .we         (1'b0),
      .addr       (6'd0),
      .wdata      ('0),
      .rdata      (bad_rdata[m*256 +: 256]),
      .bist_en    (bad_en),
      .bist_ce    (bad_ce),
      .bist_we    (bad_we),
      .bist_addr  (bad_addr),
      .bist_wdata (bad_wdata)
    );
  end

  march_fault_memory #(.ALIAS_FAULT(1'b0), .FAULT_ADDR(37), .FAULT_BIT(200), .STUCK_VALUE(1'b0)) u_stuck (
    .clk   (clk),
    .ce    (bad_ce),
    .we    (bad_we),
    .addr  (bad_addr),
    .wdata (bad_wdata),
    .rdata (bad_rdata[2*256 +: 256])
  );

  march_fault_memory #(.ALIAS_FAULT(1'b1), .FAULT_ADDR(5), .ALIAS_ADDR(9)) u_alias (
    .clk   (clk),
    .ce    (bad_ce),
    .we    (bad_we),
    .addr  (bad_addr),
    .wdata (bad_wdata),
    .rdata (bad_rdata[3*256 +: 256])
  );

  // CHECKS
  task automatic check(input bit condition, input string what);
    if (!condition) begin
      $display("march_engine_tb: FAIL %s", what);
      errors++;
    end
  endtask

  task automatic pulse_start();
    @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
  endtask

  int cycles;

  initial begin
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    check(!sram_busy && !sram_done && !sram_en, "idle after reset");

    // Full run, length and results
    pulse_start();
    cycles = 0;
    while (!rf_done) begin
      @(negedge clk);
      cycles++;
      if (cycles == 10 * 64) begin
        check(!sram_done && sram_busy, "SRAM run still busy at 10N");
      end
      if (cycles == 10 * 64 + 1) begin
        check(sram_done && !sram_busy, "SRAM run length 10N+1");
        check(sram_fail == 8'h00, "SRAM group passes");
        check(bad_done && bad_fail == 4'b1100, "stuck bit and alias fail, good macros pass");
      end
      if (cycles == 300) begin
        // A start while busy is ignored
        start = 1'b1;
        @(negedge clk);
        start = 1'b0;
        cycles++;
      end
    end
    $display("march_engine_tb: regfile done after %0d cycles", cycles);
    check(cycles == 10 * 128 + 1, "regfile run length 10N+1");
    check(rf_fail == 4'h0, "regfile group passes");
    check(sram_done && sram_fail == 8'h00 && !sram_en, "SRAM result holds while done");
    check(bad_fail == 4'b1100, "faulty result holds while done");
    repeat (20) @(negedge clk);
    check(bad_fail == 4'b1100 && bad_done && !bad_busy, "result stable");

    // Restart clears done and fail, reset aborts
    pulse_start();
    check(bad_busy && !bad_done && bad_fail == 4'b0000, "start clears result");
    repeat (100) @(negedge clk);
    rst_n = 1'b0;
    @(negedge clk);
    check(!bad_busy && !bad_en && !bad_ce && !rf_en && !sram_en, "reset aborts");
    rst_n = 1'b1;
    pulse_start();
    repeat (10 * 64 + 2) @(negedge clk);
    check(bad_done && bad_fail == 4'b1100 && sram_done && sram_fail == 8'h00, "run after abort");

    if (errors == 0) begin
      $display("march_engine_tb: PASS");
    end else begin
      $display("march_engine_tb: FAIL %0d errors", errors);
      $fatal(1);
    end
    $finish;
  end

endmodule

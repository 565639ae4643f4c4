// Unit testbench of the BIST controller with the top-level March engines and partition stand-ins.
module bist_controller_tb;

  import torgau_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   errors = 0;

  always #0.5555 clk = ~clk;

  initial begin
    #200000;
    $display("bist_controller_tb: FAIL watchdog");
    $fatal(1);
  end

  // DUT
  logic              axi_start = 1'b0;
  logic              tap_request = 1'b0;
  logic              dispatch_idle;
  logic              dispatch_hold;
  logic              engine_start;
  logic [5:0]        engine_done;
  logic [MACROS-1:0] engine_fail;
  logic              busy;
  logic              done;
  logic [MACROS-1:0] fail;

  bist_controller dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .axi_start     (axi_start),
    .tap_request   (tap_request),
    .dispatch_idle (dispatch_idle),
    .dispatch_hold (dispatch_hold),
    .engine_start  (engine_start),
    .engine_done   (engine_done),
    .engine_fail   (engine_fail),
    .busy          (busy),
    .done          (done),
    .fail          (fail)
  );

  // DISPATCHER STAND-IN
  // Ready is registered from hold, a header taken stays in flight for 40 cycles,
  // and idle is registered, as in the dispatcher
  logic parser_valid = 1'b0;
  logic ready_q;
  int   in_flight;
  logic idle_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q   <= 1'b0;
      in_flight <= 0;
      idle_q    <= 1'b1;
    end else begin
      ready_q <= !dispatch_hold;
      if (parser_valid && ready_q) begin
        in_flight <= 40;
      end else if (in_flight > 0) begin
        in_flight <= in_flight - 1;
      end
      idle_q <= (in_flight == 0);
    end
  end

  assign dispatch_idle = idle_q;

  // PARTITION STAND-INS
  // Start and done each pass one register at the partition edge
  logic [3:0]  store_start_q;
  logic [3:0]  store_done;
  int          store_count [4];
  logic [31:0] store_fail_pattern = 32'h0020_0000;

  for (genvar s = 0; s < 4; s++) begin : g_store
    logic done_q;
    logic done_out_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        store_start_q[s] <= 1'b0;
        done_q           <= 1'b0;
        done_out_q       <= 1'b0;
        store_count[s]   <= 0;
      end else begin
        store_start_q[s] <= engine_start;
        done_out_q       <= done_q;
        if (store_start_q[s]) begin
          done_q         <= 1'b0;
          store_count[s] <= 10 * 64 + 1;
        end else if (store_count[s] > 1) begin
          store_count[s] <= store_count[s] - 1;
        end else if (store_count[s] == 1) begin
          store_count[s] <= 0;
          done_q         <= 1'b1;
        end
      end
    end

    assign store_done[s] = done_out_q;
  end

  // EAST-BAND START
  // The staging and link engines take the start through a register beside them, one cycle after
  // the controller, as the top wires them. Like the top's, it has no reset.
  logic east_start;

  always_ff @(posedge clk) begin
    east_start <= engine_start;
  end

  // STAGING ENGINE, MACRO 3 HAS A STUCK BIT
  logic             staging_done;
  logic [3:0]       staging_fail;
  logic             staging_en;
  logic             staging_ce;
  logic             staging_we;
  logic [5:0]       staging_addr;
  logic [255:0]     staging_wdata;
  logic [4*256-1:0] staging_rdata;

  march_engine #(.ADDR_BITS(6), .DATA_BITS(256), .MEMS(4)) u_staging_engine (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (east_start),
    .busy      (),
    .done      (staging_done),
    .fail      (staging_fail),
    .mem_en    (staging_en),
    .mem_ce    (staging_ce),
    .mem_we    (staging_we),
    .mem_addr  (staging_addr),
    .mem_wdata (staging_wdata),
    .mem_rdata (staging_rdata)
  );

  for (genvar m = 0; m < 3; m++) begin : g_staging
    sram_64x256 u_sram (
      .clk        (clk),
      .ce         (1'b0),
      .we         (1'b0),
      .addr       (6'd0),
      .wdata      ('0),
      .rdata      (staging_rdata[m*256 +: 256]),
      .bist_en    (staging_en),
      .bist_ce    (staging_ce),
      .bist_we    (staging_we),
      .bist_addr  (staging_addr),
      .bist_wdata (staging_wdata)
    );
  end

  march_fault_memory #(.FAULT_ADDR(63), .FAULT_BIT(255), .STUCK_VALUE(1'b1)) u_staging_stuck (
    .clk   (clk),
    .ce    (staging_ce),
    .we    (staging_we),
    .addr  (staging_addr),
    .wdata (staging_wdata),
    .rdata (staging_rdata[3*256 +: 256])
  );

  // LINK REGFILE ENGINE
  logic            links_done;
  logic [3:0]      links_fail;
  logic            links_en;
  logic            links_ce;
  logic            links_we;
  logic [6:0]      links_addr;
  logic [63:0]     links_wdata;
  logic [4*64-1:0] links_rdata;

  march_engine #(.ADDR_BITS(7), .DATA_BITS(64), .MEMS(4)) u_links_engine (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (east_start),
    .busy      (),
    .done      (links_done),
    .fail      (links_fail),
    .mem_en    (links_en),
    .mem_ce    (links_ce),
    .mem_we    (links_we),
    .mem_addr  (links_addr),
    .mem_wdata (links_wdata),
    .mem_rdata (links_rdata)
  );

  for (genvar m = 0; m < 4; m++) begin : g_links
    regfile_128x64 u_rf (
      .clk        (clk),
      .wen        (1'b0),
      .waddr      (7'd0),
      .wdata      ('0),
      .wmask      ('0),
      .ren        (1'b0),
      .raddr      (7'd0),
      .rdata      (links_rdata[m*64 +: 64]),
      .bist_en    (links_en),
      .bist_ce    (links_ce),
      .bist_we    (links_we),
      .bist_addr  (links_addr),
      .bist_wdata (links_wdata)
    );
  end

  assign engine_done = {links_done, staging_done, store_done};
  assign engine_fail = {links_fail, staging_fail, store_fail_pattern};

  // MONITORS
  task automatic check(input bit condition, input string what);
    if (!condition) begin
      $display("bist_controller_tb: FAIL %s", what);
      errors++;
    end
  endtask

  int starts = 0;
  logic done_last = 1'b0;
  logic [MACROS-1:0] fail_last;

  always @(posedge clk) begin
    if (engine_start) begin
      starts++;
      check(dispatch_idle && in_flight == 0, "engines start only with dispatch drained");
      check(dispatch_hold, "engines start under hold");
    end
    if (rst_n && done && done_last && fail !== fail_last) begin
      check(1'b0, "fail changes while done");
    end
    if (rst_n && busy) begin
      check(dispatch_hold, "hold while busy");
    end
    done_last <= done;
    fail_last <= fail;
  end

  localparam logic [MACROS-1:0] EXPECTED_FAIL = {4'b0000, 4'b1000, 32'h0020_0000};

  task automatic wait_done();
    while (!(done && !busy)) @(negedge clk);
  endtask

  // AXI start with the dispatcher idle, counted in rising edges to the first cycle with done.
  // Done of an earlier run is still high as the start is given.
  task automatic timed_run(output int cycles);
    axi_start = 1'b1;
    cycles = 0;
    do begin
      @(negedge clk);
      cycles++;
      if (cycles == 2) begin
        axi_start = 1'b0;
        check(busy && dispatch_hold, "busy and hold after AXI start");
      end
    end while (!done);
  endtask

  // SEQUENCE
  int length;
  int starts_before;

  initial begin
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    check(!busy && !done && !dispatch_hold && !engine_start, "idle after reset");

    // AXI start, one cycle after reset
    timed_run(length);
    $display("bist_controller_tb: AXI start to done in %0d cycles", length);
    check(length == 1289, "sequence length 1289 cycles from an idle dispatcher");
    check(starts == 1, "one engine start for one AXI start");
    check(fail == EXPECTED_FAIL, "fail map of staging macro 3 and partition 2 macro 5");
    check(!dispatch_hold, "hold released at done");
    repeat (30) @(negedge clk);
    check(done && fail == EXPECTED_FAIL, "result held while done");

    // TAP start: a level from the TCK domain, changed off the clock edge
    store_fail_pattern = 32'h0000_0000;
    #0.27;
    tap_request = 1'b1;
    repeat (5) @(negedge clk);
    check(busy && !done, "busy and done cleared after TAP request");
    check(fail == EXPECTED_FAIL, "old result held until the run ends");
    wait_done();
    repeat (40) @(negedge clk);
    check(starts == 2, "one engine start for a TAP request held past done");
    #0.13;
    tap_request = 1'b0;
    check(fail == {4'b0000, 4'b1000, 32'h0}, "new result at done");
    repeat (50) @(negedge clk);
    check(starts == 2 && !busy, "falling TAP request starts nothing");

    // AXI and TAP at once give one run
    axi_start = 1'b1;
    tap_request = 1'b1;
    repeat (2) @(negedge clk);
    axi_start = 1'b0;
    repeat (20) @(negedge clk);
    tap_request = 1'b0;
    wait_done();
    repeat (20) @(negedge clk);
    check(starts == 3, "AXI and TAP together start one run");

    // Starts while busy are ignored
    axi_start = 1'b1;
    repeat (2) @(negedge clk);
    axi_start = 1'b0;
    repeat (100) @(negedge clk);
    axi_start = 1'b1;
    repeat (2) @(negedge clk);
    axi_start = 1'b0;
    tap_request = 1'b1;
    repeat (30) @(negedge clk);
    tap_request = 1'b0;
    wait_done();
    repeat (50) @(negedge clk);
    check(starts == 4 && !busy, "starts while busy ignored");

    // A run after a finished one takes as long, although every engine still shows the old done
    timed_run(length);
    $display("bist_controller_tb: AXI start to done in %0d cycles after a finished run", length);
    check(length == 1289, "sequence length 1289 cycles after a finished run");
    check(starts == 5 && fail == {4'b0000, 4'b1000, 32'h0}, "result of the run after a finished run");

    // A header taken as hold rises is drained before the engines start
    starts_before = starts;
    axi_start = 1'b1;
    parser_valid = 1'b1;
    repeat (2) @(negedge clk);
    axi_start = 1'b0;
    parser_valid = 1'b0;
    repeat (30) @(negedge clk);
    check(starts == starts_before && busy, "engines wait for the header in flight");
    wait_done();
    check(starts == starts_before + 1, "run after drain");

    // Core reset aborts a run, and a start in the first cycle after reset works
    axi_start = 1'b1;
    repeat (2) @(negedge clk);
    axi_start = 1'b0;
    repeat (300) @(negedge clk);
    rst_n = 1'b0;
    @(negedge clk);
    check(!busy && !done && !dispatch_hold && !staging_en && !links_en, "reset aborts the run");
    repeat (3) @(negedge clk);
    starts_before = starts;
    rst_n = 1'b1;
    axi_start = 1'b1;
    repeat (2) @(negedge clk);
    axi_start = 1'b0;
    check(busy, "start in the first cycle after reset");
    wait_done();
    check(starts == starts_before + 1 && fail == {4'b0000, 4'b1000, 32'h0}, "run after reset");

    // A TAP request still high when reset ends is served once
    rst_n = 1'b0;
    tap_request = 1'b1;
    repeat (4) @(negedge clk);
    starts_before = starts;
    rst_n = 1'b1;
    repeat (10) @(negedge clk);
    check(busy, "TAP request held over reset starts a run");
    tap_request = 1'b0;
    wait_done();
    repeat (20) @(negedge clk);
    check(starts == starts_before + 1, "one run for the held request");

    if (errors == 0) begin
      $display("bist_controller_tb: PASS");
    end else begin
      $display("bist_controller_tb: FAIL %0d errors", errors);
      $fatal(1);
    end
    $finish;
  end

endmodule

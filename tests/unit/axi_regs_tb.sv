// Unit testbench of the AXI4-Lite register slave.
module axi_regs_tb;

  import torgau_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   errors = 0;

  always #1.111 clk = ~clk;

  initial begin
    #100000;
    $display("axi_regs_tb: FAIL watchdog");
    $fatal(1);
  end

  // DUT
  logic [11:0]       awaddr = '0;
  logic              awvalid = 1'b0;
  logic              awready;
  logic [31:0]       wdata = '0;
  logic [3:0]        wstrb = '0;
  logic              wvalid = 1'b0;
  logic              wready;
  logic [1:0]        bresp;
  logic              bvalid;
  logic              bready = 1'b0;
  logic [11:0]       araddr = '0;
  logic              arvalid = 1'b0;
  logic              arready;
  logic [31:0]       rdata;
  logic [1:0]        rresp;
  logic              rvalid;
  logic              rready = 1'b0;
  logic              dispatch_enable;
  logic              bist_start;
  logic              counter_clear;
  logic [31:0]       headers_in = 32'h0000_1234;
  logic [31:0]       headers_out = 32'h0000_1200;
  logic [31:0]       stalls = 32'h0000_0077;
  logic              dispatch_idle = 1'b1;
  logic              bist_busy = 1'b0;
  logic              bist_done = 1'b0;
  logic [MACROS-1:0] bist_fail = 40'hA5_0000_0003;

  axi_regs dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .s_axi_awaddr    (awaddr),
    .s_axi_awvalid   (awvalid),
    .s_axi_awready   (awready),
    .s_axi_wdata     (wdata),
    .s_axi_wstrb     (wstrb),
    .s_axi_wvalid    (wvalid),
    .s_axi_wready    (wready),
    .s_axi_bresp     (bresp),
    .s_axi_bvalid    (bvalid),
    .s_axi_bready    (bready),
    .s_axi_araddr    (araddr),
    .s_axi_arvalid   (arvalid),
    .s_axi_arready   (arready),
    .s_axi_rdata     (rdata),
    .s_axi_rresp     (rresp),
    .s_axi_rvalid    (rvalid),
    .s_axi_rready    (rready),
    .dispatch_enable (dispatch_enable),
    .bist_start      (bist_start),
    .counter_clear   (counter_clear),
    .headers_in      (headers_in),
    .headers_out     (headers_out),
    .stalls          (stalls),
    .dispatch_idle   (dispatch_idle),
    .bist_busy       (bist_busy),
    .bist_done       (bist_done),
    .bist_fail       (bist_fail)
  );

  // CHECKS
  task automatic check(input bit condition, input string what);
    if (!condition) begin
      $display("axi_regs_tb: FAIL %s", what);
      errors++;
    end
  endtask

  // Pulse widths of the control outputs
  int bist_start_pulses = 0;
  int counter_clear_pulses = 0;
  logic bist_start_last = 1'b0;
  logic counter_clear_last = 1'b0;

  always @(posedge clk) begin
    if (bist_start && !bist_start_last) begin
      bist_start_pulses++;
    end
    if (counter_clear && !counter_clear_last) begin
      counter_clear_pulses++;
    end
    if (bist_start && bist_start_last) begin
      check(1'b0, "bist_start longer than one cycle");
    end
    if (counter_clear && counter_clear_last) begin
      check(1'b0, "counter_clear longer than one cycle");
    end
    bist_start_last <= bist_start;
    counter_clear_last <= counter_clear;
  end

  // MASTER
  // Signals change at the falling edge and are looked at a little later, once the
  // combinational outputs have settled. What is seen then is sampled at the next rising edge.
  task automatic next_cycle();
    @(negedge clk);
    #0.1;
  endtask

  task automatic send_address(input logic [11:0] address, input int delay);
    repeat (delay) @(negedge clk);
    awaddr = address;
    awvalid = 1'b1;
    #0.1;
    while (!awready) next_cycle();
    @(negedge clk);
    awvalid = 1'b0;
    awaddr = 'x;
  endtask

  task automatic send_data(input logic [31:0] data, input logic [3:0] strobe, input int delay);
    repeat (delay) @(negedge clk);
    wdata = data;
    wstrb = strobe;
    wvalid = 1'b1;
    #0.1;
    while (!wready) next_cycle();
    @(negedge clk);
    wvalid = 1'b0;
    wdata = 'x;
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                       input int address_delay, input int data_delay, output logic [1:0] response);
    fork
      send_address(address, address_delay);
      send_data(data, strobe, data_delay);
    join
    bready = 1'b1;
    #0.1;
    while (!bvalid) next_cycle();
    response = bresp;
    @(negedge clk);
    bready = 1'b0;
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    araddr = address;
    arvalid = 1'b1;
    #0.1;
    while (!arready) next_cycle();
    @(negedge clk);
    arvalid = 1'b0;
    rready = 1'b1;
    #0.1;
    while (!rvalid) next_cycle();
    data = rdata;
    response = rresp;
    @(negedge clk);
    rready = 1'b0;
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] value, input logic [1:0] resp_expected,
                             input string what);
    logic [31:0] data;
    logic [1:0]  response;
    read(address, data, response);
    if (data !== value || response !== resp_expected) begin
      $display("axi_regs_tb: FAIL %s: read 0x%03h gave 0x%08h resp %0d, expected 0x%08h resp %0d",
               what, address, data, response, value, resp_expected);
      errors++;
    end
  endtask

  task automatic expect_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                              input int address_delay, input int data_delay, input logic [1:0] resp_expected,
                              input string what);
    logic [1:0] response;
    write(address, data, strobe, address_delay, data_delay, response);
    check(response === resp_expected, what);
  endtask

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // SEQUENCE
  int          clear_before;
  int          start_before;
  logic [31:0] data;
  logic [1:0]  response;

  initial begin
    check(!awready && !wready && !arready && !bvalid && !rvalid, "no ready or valid in reset");
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // First cycle after reset, then identity and defaults
    expect_read(12'h000, 32'h5452_4F42, OKAY, "ID in the first cycle after reset");
    expect_read(12'h004, 32'h0000_0001, OKAY, "CONTROL reset value");
    check(dispatch_enable, "dispatch enabled after reset");
    expect_read(12'h030, 32'h0000_0000, OKAY, "SCRATCH reset value");

    // Address and data in any order
    expect_write(12'h030, 32'hDEAD_BEEF, 4'hF, 0, 0, OKAY, "write, address and data together");
    expect_read(12'h030, 32'hDEAD_BEEF, OKAY, "SCRATCH after full write");
    expect_write(12'h030, 32'h1111_2222, 4'hF, 0, 5, OKAY, "write, address first");
    expect_read(12'h030, 32'h1111_2222, OKAY, "SCRATCH after address first");
    expect_write(12'h030, 32'h3333_4444, 4'hF, 6, 0, OKAY, "write, data first");
    expect_read(12'h030, 32'h3333_4444, OKAY, "SCRATCH after data first");

    // Byte strobes
    expect_write(12'h030, 32'hAABB_CCDD, 4'b0101, 0, 1, OKAY, "strobed write");
    expect_read(12'h030, 32'h33BB_44DD, OKAY, "SCRATCH bytes 0 and 2 only");
    expect_write(12'h030, 32'h0000_0000, 4'b0000, 1, 0, OKAY, "empty strobe");
    expect_read(12'h030, 32'h33BB_44DD, OKAY, "SCRATCH unchanged by empty strobe");
    expect_write(12'h004, 32'h0000_0000, 4'b1110, 0, 0, OKAY, "CONTROL without byte 0");
    check(dispatch_enable, "CONTROL byte 0 unwritten keeps dispatch enabled");

    // Unmapped and read-only addresses
    expect_write(12'h00C, 32'h1, 4'hF, 0, 0, SLVERR, "write to a hole is SLVERR");
    expect_write(12'hFFC, 32'h1, 4'hF, 0, 0, SLVERR, "write at the top is SLVERR");
    expect_read(12'h028, 32'h0, SLVERR, "read of a hole is SLVERR with zero data");
    expect_read(12'h800, 32'h0, SLVERR, "read at 0x800 is SLVERR");
    expect_write(12'h000, 32'h0, 4'hF, 0, 0, OKAY, "write to ID is accepted");
    expect_read(12'h000, 32'h5452_4F42, OKAY, "ID unchanged");
    expect_read(12'h031, 32'h33BB_44DD, OKAY, "low address bits ignored");

    // Control pulses
    start_before = bist_start_pulses;
    clear_before = counter_clear_pulses;
    expect_write(12'h004, 32'h0000_0006, 4'h1, 0, 0, OKAY, "start and clear");
    repeat (2) @(negedge clk);
    check(bist_start_pulses == start_before + 1, "one bist_start pulse");
    check(counter_clear_pulses == clear_before + 1, "one counter_clear pulse");
    check(!dispatch_enable, "dispatch disabled by bit 0 low");
    expect_read(12'h004, 32'h0000_0000, OKAY, "start and clear read as zero");
    expect_write(12'h004, 32'h0000_0001, 4'h1, 0, 0, OKAY, "enable again");
    check(dispatch_enable && bist_start_pulses == start_before + 1, "enable without start");

    // Core values
    expect_read(12'h010, 32'h0000_1234, OKAY, "HEADERS_IN");
    expect_read(12'h014, 32'h0000_1200, OKAY, "HEADERS_OUT");
    expect_read(12'h018, 32'h0000_0077, OKAY, "EGRESS_STALLS");
    bist_busy = 1'b1;
    dispatch_idle = 1'b0;
    expect_read(12'h008, 32'h0000_0001, OKAY, "STATUS busy");
    expect_read(12'h020, 32'h0000_0000, OKAY, "BIST_FAIL0 hidden until done");
    bist_busy = 1'b0;
    bist_done = 1'b1;
    dispatch_idle = 1'b1;
    expect_read(12'h008, 32'h0000_000A, OKAY, "STATUS done with fails, idle");
    expect_read(12'h020, 32'h0000_0003, OKAY, "BIST_FAIL0");
    expect_read(12'h024, 32'h0000_00A5, OKAY, "BIST_FAIL1");
    bist_fail = '0;
    expect_read(12'h008, 32'h0000_000E, OKAY, "STATUS pass");

    // One write outstanding: a second address waits for the response
    awaddr = 12'h030;
    awvalid = 1'b1;
    wdata = 32'h5555_0000;
    wstrb = 4'hF;
    wvalid = 1'b1;
    @(negedge clk);
    awvalid = 1'b0;
    wvalid = 1'b0;
    awaddr = 12'h030;
    awvalid = 1'b1;
    repeat (4) begin
      @(negedge clk);
      check(!awready && !wready, "no second write while response waits");
      check(bvalid, "response held without bready");
    end
    bready = 1'b1;
    @(negedge clk);
    bready = 1'b0;
    #0.1;
    while (!awready) next_cycle();
    @(negedge clk);
    awvalid = 1'b0;
    wdata = 32'h6666_0000;
    wvalid = 1'b1;
    #0.1;
    while (!wready) next_cycle();
    @(negedge clk);
    wvalid = 1'b0;
    bready = 1'b1;
    #0.1;
    while (!bvalid) next_cycle();
    @(negedge clk);
    bready = 1'b0;
    expect_read(12'h030, 32'h6666_0000, OKAY, "second write after response");

    // One read outstanding: the data is held without rready
    araddr = 12'h000;
    arvalid = 1'b1;
    @(negedge clk);
    arvalid = 1'b0;
    repeat (4) @(negedge clk);
    check(rvalid && rdata == 32'h5452_4F42 && !arready, "read response held without rready");
    rready = 1'b1;
    @(negedge clk);
    rready = 1'b0;
    check(!rvalid, "read response taken");

    // Reset in mid-transaction
    expect_write(12'h030, 32'h7777_7777, 4'hF, 0, 0, OKAY, "scratch before reset");
    awaddr = 12'h004;
    awvalid = 1'b1;
    @(negedge clk);
    awvalid = 1'b0;
    araddr = 12'h000;
    arvalid = 1'b1;
    @(negedge clk);
    arvalid = 1'b0;
    @(negedge clk);
    check(rvalid, "read response pending before reset");
    @(posedge clk);
    #0.3;
    rst_n = 1'b0;
    #0.01;
    check(!awready && !wready && !arready && !rvalid && !bvalid, "ready and valid drop as reset asserts");
    wdata = 32'h0;
    wstrb = 4'hF;
    wvalid = 1'b1;
    repeat (3) @(negedge clk);
    check(!wready && !bvalid, "no data taken in reset");
    wvalid = 1'b0;
    check(dispatch_enable && !bist_start, "CONTROL at defaults in reset");
    rst_n = 1'b1;
    expect_write(12'h030, 32'h0000_00AB, 4'h1, 0, 0, OKAY, "write in the first cycle after reset");
    check(!bvalid, "one response only");
    expect_read(12'h030, 32'h0000_00AB, OKAY, "SCRATCH reset and written once");
    check(dispatch_enable, "reset left dispatch enabled");

    repeat (4) @(negedge clk);
    if (errors == 0) begin
      $display("axi_regs_tb: PASS");
    end else begin
      $display("axi_regs_tb: FAIL %0d errors", errors);
      $fatal(1);
    end
    $finish;
  end

endmodule

// BIST of all 40 macros, started from the TAP and from AXI, on the RTL or a netlist of the block.
`timescale 1ns/1ps
module bist_tb;
  import torgau_pkg::*;

  localparam real        CORE_HALF = 0.5555;
  localparam bit [3:0]   IR_CAPTURE = 4'b0101;
  localparam bit [3:0]   IR_BIST_RUN = 4'b0101;
  localparam bit [3:0]   IR_BIST_STATUS = 4'b0110;
  localparam bit [11:0]  REG_CONTROL = 12'h004;
  localparam bit [11:0]  REG_STATUS = 12'h008;
  localparam bit [11:0]  REG_BIST_FAIL0 = 12'h020;
  localparam bit [11:0]  REG_BIST_FAIL1 = 12'h024;

  // CLOCKS
  logic core_clk = 1'b0;
  logic axi_clk = 1'b0;

  always #(CORE_HALF) core_clk = !core_clk;

  always @(posedge core_clk) axi_clk <= !axi_clk;

  // PORTS
  logic                          core_rst_n = 1'b1;
  logic                          axi_rst_n = 1'b1;
  logic                          tck;
  logic                          trst_n;
  logic                          prs_valid = 1'b0;
  logic                          prs_ready;
  logic [BEAT_BITS-1:0]          prs_data = '0;
  logic                          prs_last = 1'b0;
  logic [SOURCE_BITS-1:0]        prs_source = '0;
  logic [LENGTH_BITS-1:0]        prs_length = '0;
  logic [META_BITS-1:0]          prs_meta = '0;
  logic [PROCS-1:0]              proc_start_valid;
  logic [PROCS-1:0]              proc_start_ready = '0;
  logic [PROCS*CONTEXT_BITS-1:0] proc_start_context;
  logic [PROCS-1:0]              proc_req_valid = '0;
  logic [PROCS-1:0]              proc_req_ready;
  logic [PROCS-1:0]              proc_req_write = '0;
  logic [PROCS*CONTEXT_BITS-1:0] proc_req_context = '0;
  logic [PROCS*2-1:0]            proc_req_word = '0;
  logic [PROCS*WORD_BITS-1:0]    proc_req_data = '0;
  logic [PROCS-1:0]              proc_rsp_valid;
  logic [PROCS*WORD_BITS-1:0]    proc_rsp_data;
  logic [PROCS-1:0]              proc_done_valid = '0;
  logic [PROCS-1:0]              proc_done_ready;
  logic [PROCS*CONTEXT_BITS-1:0] proc_done_context = '0;
  logic                          egr_valid;
  logic                          egr_ready = 1'b1;
  logic [BEAT_BITS-1:0]          egr_data;
  logic                          egr_last;
  logic [SOURCE_BITS-1:0]        egr_source;
  logic [LENGTH_BITS-1:0]        egr_length;
  logic [META_BITS-1:0]          egr_meta;
  logic [11:0]                   s_axi_awaddr;
  logic                          s_axi_awvalid;
  logic                          s_axi_awready;
  logic [31:0]                   s_axi_wdata;
  logic [3:0]                    s_axi_wstrb;
  logic                          s_axi_wvalid;
  logic                          s_axi_wready;
  logic [1:0]                    s_axi_bresp;
  logic                          s_axi_bvalid;
  logic                          s_axi_bready;
  logic [11:0]                   s_axi_araddr;
  logic                          s_axi_arvalid;
  logic                          s_axi_arready;
  logic [31:0]                   s_axi_rdata;
  logic [1:0]                    s_axi_rresp;
  logic                          s_axi_rvalid;
  logic                          s_axi_rready;
  logic                          tap_tms;
  logic                          tap_tdi;
  logic                          tap_tdo;
  logic                          scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0]        scan_in = '0;
  logic [SCAN_CHAINS-1:0]        scan_out;

  torgau_rob dut (.*);

  axi_master u_axi (
    .clk     (axi_clk),
    .awaddr  (s_axi_awaddr),
    .awvalid (s_axi_awvalid),
    .awready (s_axi_awready),
    .wdata   (s_axi_wdata),
    .wstrb   (s_axi_wstrb),
    .wvalid  (s_axi_wvalid),
    .wready  (s_axi_wready),
    .bresp   (s_axi_bresp),
    .bvalid  (s_axi_bvalid),
    .bready  (s_axi_bready),
    .araddr  (s_axi_araddr),
    .arvalid (s_axi_arvalid),
    .arready (s_axi_arready),
    .rdata   (s_axi_rdata),
    .rresp   (s_axi_rresp),
    .rvalid  (s_axi_rvalid),
    .rready  (s_axi_rready)
  );

  tap_master u_tap (
    .tck    (tck),
    .trst_n (trst_n),
    .tms    (tap_tms),
    .tdi    (tap_tdi),
    .tdo    (tap_tdo)
  );

  // CHECKS
  int errors;

  task automatic fail(string what);
    $display("bist: FAIL %s", what);
    errors++;
  endtask

  // Fail bits [8s+7:8s] are store s, [35:32] staging and [39:36] the link regfiles
  function automatic string macro_name(int bit_index);
    if (bit_index < 32) return $sformatf("store %0d processor %0d SRAM %s", bit_index / 8, (bit_index % 8) / 2,
                                         bit_index % 2 ? "B" : "A");
    if (bit_index < 36) return $sformatf("staging SRAM %0d", bit_index - 32);
    return $sformatf("link regfile %0d", bit_index - 36);
  endfunction

  task automatic check_flags(string where, logic [MACROS-1:0] flags);
    for (int i = 0; i < MACROS; i++) begin
      if (flags[i] !== 1'b0) fail($sformatf("%s: %s fails", where, macro_name(i)));
    end
  endtask

  task automatic tap_load(bit [3:0] code);
    bit [3:0] captured;
    u_tap.shift_ir(code, captured);
    if (captured != IR_CAPTURE) fail($sformatf("TAP: instruction register captured %b", captured));
  endtask

  task automatic tap_status(string where, output bit [63:0] status);
    tap_load(IR_BIST_STATUS);
    for (int polls = 0; polls < 200; polls++) begin
      u_tap.shift_dr(64'h0, 43, status);
      if (status[1]) break;
    end
    if (!status[1]) fail($sformatf("%s: BIST_STATUS never done", where));
    else if (!status[2]) fail($sformatf("%s: BIST_STATUS done without pass", where));
    check_flags($sformatf("%s, BIST_STATUS", where), status[42:3]);
  endtask

  task automatic axi_read(bit [11:0] address, output bit [31:0] data);
    bit [1:0] response;
    u_axi.read(address, data, response);
    if (response != 2'b00) fail($sformatf("AXI read of %h answered %0d", address, response));
  endtask

  task automatic axi_result(string where);
    bit [31:0] status;
    bit [31:0] fail0;
    bit [31:0] fail1;
    axi_read(REG_STATUS, status);
    axi_read(REG_BIST_FAIL0, fail0);
    axi_read(REG_BIST_FAIL1, fail1);
    if (status[2:0] != 3'b110) fail($sformatf("%s: STATUS %h, expected done and pass", where, status));
    check_flags($sformatf("%s, BIST_FAIL0 and BIST_FAIL1", where), {fail1[7:0], fail0});
  endtask

  // SEQUENCE
  bit [63:0] status;
  bit [63:0] unused;
  bit [31:0] axi_status;
  bit        busy_seen;

  // Each reset falls shortly after time zero, so that its synchronizers clear at the edge.
  initial begin
    #0.2;
    core_rst_n = 1'b0;
    axi_rst_n = 1'b0;
    u_tap.pulse_trst(1'b0, 45.0);
    repeat (8) @(negedge axi_clk);
    axi_rst_n = 1'b1;
    repeat (16) @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (50) @(negedge core_clk);

    // From the TAP: BIST_RUN with a 1 in Update-DR, then BIST_STATUS until done
    tap_load(IR_BIST_RUN);
    u_tap.shift_dr(64'h1, 1, unused);
    tap_status("TAP run", status);
    axi_result("TAP run");

    // From AXI: BIST_START with dispatch left enabled, STATUS until busy and then done
    u_axi.expect_write(REG_CONTROL, 32'h3);
    busy_seen = 1'b0;
    for (int polls = 0; polls < 2000; polls++) begin
      axi_read(REG_STATUS, axi_status);
      busy_seen |= axi_status[0];
      if (busy_seen && axi_status[1]) break;
    end
    if (!busy_seen) fail("AXI run: BIST_BUSY never seen");
    if (!axi_status[1]) fail("AXI run: BIST_DONE never seen");
    axi_result("AXI run");
    tap_status("AXI run", status);

    if (u_axi.errors != 0) fail($sformatf("AXI master: %s", u_axi.last_error));
    if (u_tap.errors != 0) fail($sformatf("TAP master: %s", u_tap.last_error));
    if (errors == 0) $display("bist: PASS, 40 of 40 macros pass from the TAP and from AXI");
    else $display("bist: FAIL, %0d errors", errors);
    $finish;
  end

  initial begin
    #100000.0;
    $display("bist: FAIL watchdog");
    $finish;
  end

endmodule

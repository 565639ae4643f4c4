// Four-state check that no control output of the block is unknown once its resets are released.
`timescale 1ns/1ps
module xcheck_tb;
  import torgau_pkg::*;

  localparam real CORE_HALF = 0.5555;
  localparam int  HEADERS = 24;

  // CLOCKS
  // axi_clk is core_clk divided by two with its rising edges aligned, and tck is unrelated.
  logic core_clk = 1'b0;
  logic axi_clk = 1'b0;
  logic tck = 1'b0;

  always #(CORE_HALF) core_clk = !core_clk;

  always @(posedge core_clk) axi_clk <= !axi_clk;

  initial begin
    #3.7;
    forever #10.0 tck = !tck;
  end

  // PORTS
  logic                        core_rst_n = 1'b1;
  logic                        axi_rst_n = 1'b1;
  logic                        trst_n = 1'b1;
  logic                        prs_valid = 1'b0;
  logic                        prs_ready;
  logic [BEAT_BITS-1:0]        prs_data = '0;
  logic                        prs_last = 1'b0;
  logic [SOURCE_BITS-1:0]      prs_source = '0;
  logic [LENGTH_BITS-1:0]      prs_length = '0;
  logic [META_BITS-1:0]        prs_meta = '0;
  logic [PROCS-1:0]            proc_start_valid;
  logic [PROCS-1:0]            proc_start_ready;
  logic [PROCS*CONTEXT_BITS-1:0] proc_start_context;
  logic [PROCS-1:0]            proc_req_valid = '0;
  logic [PROCS-1:0]            proc_req_ready;
  logic [PROCS-1:0]            proc_req_write = '0;
  logic [PROCS*CONTEXT_BITS-1:0] proc_req_context = '0;
  logic [PROCS*2-1:0]          proc_req_word = '0;
  logic [PROCS*WORD_BITS-1:0]  proc_req_data = '0;
  logic [PROCS-1:0]            proc_rsp_valid;
  logic [PROCS*WORD_BITS-1:0]  proc_rsp_data;
  logic [PROCS-1:0]            proc_done_valid = '0;
  logic [PROCS-1:0]            proc_done_ready;
  logic [PROCS*CONTEXT_BITS-1:0] proc_done_context = '0;
  logic                        egr_valid;
  logic                        egr_ready = 1'b0;
  logic [BEAT_BITS-1:0]        egr_data;
  logic                        egr_last;
  logic [SOURCE_BITS-1:0]      egr_source;
  logic [LENGTH_BITS-1:0]      egr_length;
  logic [META_BITS-1:0]        egr_meta;
  logic [11:0]                 s_axi_awaddr;
  logic                        s_axi_awvalid;
  logic                        s_axi_awready;
  logic [31:0]                 s_axi_wdata;
  logic [3:0]                  s_axi_wstrb;
  logic                        s_axi_wvalid;
  logic                        s_axi_wready;
  logic [1:0]                  s_axi_bresp;
  logic                        s_axi_bvalid;
  logic                        s_axi_bready;
  logic [11:0]                 s_axi_araddr;
  logic                        s_axi_arvalid;
  logic                        s_axi_arready;
  logic [31:0]                 s_axi_rdata;
  logic [1:0]                  s_axi_rresp;
  logic                        s_axi_rvalid;
  logic                        s_axi_rready;
  logic                        tap_tms = 1'b1;
  logic                        tap_tdi = 1'b0;
  logic                        tap_tdo;
  logic                        scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0]      scan_in = '0;
  logic [SCAN_CHAINS-1:0]      scan_out;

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

  // UNKNOWN CONTROL OUTPUTS
  // Each domain's outputs are watched from the release of its own reset.
  localparam int WATCHED = 16;

  bit    core_watch;
  bit    axi_watch;
  bit    tap_watch;
  int    unknowns;
  int    unknown_count [WATCHED];
  real   unknown_first [WATCHED];
  real   unknown_last  [WATCHED];
  string unknown_value [WATCHED];

  function automatic string watched_name(int id);
    case (id)
      0:       return "prs_ready";
      1:       return "proc_start_valid";
      2:       return "proc_req_ready";
      3:       return "proc_rsp_valid";
      4:       return "proc_done_ready";
      5:       return "egr_valid";
      6:       return "egr_last";
      7:       return "scan_out";
      8:       return "s_axi_awready";
      9:       return "s_axi_wready";
      10:      return "s_axi_bvalid";
      11:      return "s_axi_bresp";
      12:      return "s_axi_arready";
      13:      return "s_axi_rvalid";
      14:      return "s_axi_rresp";
      default: return "tap_tdo";
    endcase
  endfunction

  task automatic watch(int id, bit unknown, string value);
    if (unknown) begin
      if (unknown_count[id] == 0) unknown_first[id] = $realtime;
      unknown_count[id]++;
      unknown_last[id] = $realtime;
      unknown_value[id] = value;
      unknowns++;
    end
  endtask

  always @(negedge core_clk) begin
    if (core_watch) begin
      watch(0, $isunknown(prs_ready), $sformatf("%b", prs_ready));
      watch(1, $isunknown(proc_start_valid), $sformatf("%b", proc_start_valid));
      watch(2, $isunknown(proc_req_ready), $sformatf("%b", proc_req_ready));
      watch(3, $isunknown(proc_rsp_valid), $sformatf("%b", proc_rsp_valid));
      watch(4, $isunknown(proc_done_ready), $sformatf("%b", proc_done_ready));
      watch(5, $isunknown(egr_valid), $sformatf("%b", egr_valid));
      watch(6, $isunknown(egr_last), $sformatf("%b", egr_last));
      watch(7, $isunknown(scan_out), $sformatf("%b", scan_out));
    end
    if (axi_watch) begin
      watch(8, $isunknown(s_axi_awready), $sformatf("%b", s_axi_awready));
      watch(9, $isunknown(s_axi_wready), $sformatf("%b", s_axi_wready));
      watch(10, $isunknown(s_axi_bvalid), $sformatf("%b", s_axi_bvalid));
      watch(11, $isunknown(s_axi_bresp), $sformatf("%b", s_axi_bresp));
      watch(12, $isunknown(s_axi_arready), $sformatf("%b", s_axi_arready));
      watch(13, $isunknown(s_axi_rvalid), $sformatf("%b", s_axi_rvalid));
      watch(14, $isunknown(s_axi_rresp), $sformatf("%b", s_axi_rresp));
    end
    if (tap_watch) watch(15, $isunknown(tap_tdo), $sformatf("%b", tap_tdo));
  end

  // PARSER
  // Headers go to sources 0 to 3 with known data, each beat held until prs_ready takes it.
  int headers_in;
  int headers_out;
  bit traffic;

  always @(posedge core_clk) begin
    if (prs_valid && prs_ready) begin
      if (prs_last) begin
        headers_in <= headers_in + 1;
        prs_valid <= 1'b0;
        prs_last <= 1'b0;
      end else begin
        prs_last <= 1'b1;
        prs_data <= ~prs_data;
      end
    end else if (!prs_valid && traffic && headers_in < HEADERS) begin
      prs_valid <= 1'b1;
      prs_data <= {16{32'(headers_in)}};
      prs_source <= SOURCE_BITS'(headers_in % 4);
      prs_length <= LENGTH_BITS'(64 + headers_in);
      prs_meta <= 32'(headers_in);
    end
  end

  // PROCESSORS
  // A processor takes one start at a time and sends its done in the next cycle.
  assign proc_start_ready = {PROCS{traffic}} & ~proc_done_valid;

  always @(posedge core_clk) begin
    for (int p = 0; p < PROCS; p++) begin
      if (proc_done_valid[p] && proc_done_ready[p]) begin
        proc_done_valid[p] <= 1'b0;
      end
      if (proc_start_valid[p] && proc_start_ready[p]) begin
        proc_done_valid[p] <= 1'b1;
        proc_done_context[p*CONTEXT_BITS +: CONTEXT_BITS] <= proc_start_context[p*CONTEXT_BITS +: CONTEXT_BITS];
      end
    end
  end

  // EGRESS
  always @(posedge core_clk) begin
    if (egr_valid && egr_ready && egr_last) headers_out <= headers_out + 1;
    egr_ready <= traffic && ($urandom_range(3) != 0);
  end

  // TAP
  // TMS changes at the falling edge of tck, and TDO, launched at the falling edge, is read at
  // the rising edge that follows.
  task automatic tap_step(input bit tms, output logic tdo);
    @(negedge tck);
    tap_tms = tms;
    @(posedge tck);
    tdo = tap_tdo;
  endtask

  // From Test-Logic-Reset through Shift-DR of the IDCODE register to Run-Test/Idle
  task automatic tap_read_idcode(output logic [31:0] idcode);
    logic tdo;
    tap_step(1'b0, tdo);
    tap_step(1'b1, tdo);
    tap_step(1'b0, tdo);
    tap_step(1'b0, tdo);
    for (int i = 0; i < 32; i++) begin
      tap_step(i == 31, tdo);
      idcode[i] = tdo;
    end
    tap_step(1'b1, tdo);
    tap_step(1'b0, tdo);
  endtask

  // SEQUENCE
  bit [1:0]    response;
  bit [31:0]   data;
  logic [31:0] idcode;
  int          mismatches;

  // Each reset falls shortly after time zero, so that its synchronizers clear at the edge, and
  // the domains are released one at a time.
  initial begin
    #0.2;
    core_rst_n = 1'b0;
    axi_rst_n = 1'b0;
    trst_n = 1'b0;
    #40.0;
    trst_n = 1'b1;
    tap_watch = 1'b1;
    @(negedge axi_clk);
    repeat (8) @(negedge axi_clk);
    axi_rst_n = 1'b1;
    axi_watch = 1'b1;
    repeat (16) @(negedge core_clk);
    core_rst_n = 1'b1;
    core_watch = 1'b1;
    repeat (50) @(negedge core_clk);

    // AXI and TAP accesses
    u_axi.write(12'h030, 32'h1234_5678, 4'hF, response);
    u_axi.read(12'h000, data, response);
    if (data != 32'h5452_4F42) begin
      $display("xcheck: ID read %h", data);
      mismatches++;
    end
    u_axi.read(12'h008, data, response);
    tap_read_idcode(idcode);
    if (idcode !== 32'h17A0_B001) begin
      $display("xcheck: IDCODE %h", idcode);
      mismatches++;
    end

    // headers through the block
    traffic = 1'b1;
    for (int i = 0; i < 4000 && headers_out < HEADERS; i++) @(negedge core_clk);
    traffic = 1'b0;
    repeat (50) @(negedge core_clk);
    u_axi.read(12'h014, data, response);

    for (int id = 0; id < WATCHED; id++) begin
      if (unknown_count[id] != 0) begin
        $display("xcheck: %s unknown in %0d samples, %0.3f to %0.3f ns, last %s", watched_name(id),
                 unknown_count[id], unknown_first[id], unknown_last[id], unknown_value[id]);
      end
    end
    $display("xcheck: %0d headers in, %0d out, %0d unknown samples of control outputs", headers_in, headers_out, unknowns);
    if (unknowns == 0 && mismatches == 0 && headers_out == HEADERS && u_axi.errors == 0) $display("xcheck: PASS");
    else $display("xcheck: FAIL");
    $finish;
  end

  initial begin
    #20000.0;
    $display("xcheck: FAIL watchdog");
    $finish;
  end

endmodule

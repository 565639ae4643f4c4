`timescale 1ns/1ps

module torgau_tb;
  import torgau_ref_model::*;

  // REGISTER MAP
  localparam bit [11:0] REG_ID            = 12'h000;
  localparam bit [11:0] REG_CONTROL       = 12'h004;
  localparam bit [11:0] REG_STATUS        = 12'h008;
  localparam bit [11:0] REG_HEADERS_IN    = 12'h010;
  localparam bit [11:0] REG_HEADERS_OUT   = 12'h014;
  localparam bit [11:0] REG_EGRESS_STALLS = 12'h018;
  localparam bit [11:0] REG_BIST_FAIL0    = 12'h020;
  localparam bit [11:0] REG_BIST_FAIL1    = 12'h024;
  localparam bit [11:0] REG_SCRATCH       = 12'h030;
  localparam bit [31:0] ID_VALUE          = 32'h5452_4F42;
  localparam bit [1:0]  OKAY              = 2'b00;
  localparam bit [1:0]  SLVERR            = 2'b10;

  // TAP INSTRUCTIONS
  localparam bit [3:0]  IR_IDCODE      = 4'b0001;
  localparam bit [3:0]  IR_SCAN_MODE   = 4'b0100;
  localparam bit [3:0]  IR_BIST_RUN    = 4'b0101;
  localparam bit [3:0]  IR_BIST_STATUS = 4'b0110;
  localparam bit [3:0]  IR_BYPASS      = 4'b1111;
  localparam bit [3:0]  IR_CAPTURE     = 4'b0101;
  localparam bit [31:0] IDCODE_VALUE   = 32'h17A0_B001;

  // Completion to first egress beat, header at its queue's head and egress idle
  localparam int LATENCY_LIMIT = 8;

  // Beat 0 to start with the start channel always ready and every processor dealt in turn. That is
  // 6 cycles unblocked, plus at most 12 cycles that a dispatch write can lose at its SRAM pair.
  localparam int START_LIMIT = 18;
  localparam real THROUGHPUT_FLOOR = 402.0;   // headers per microsecond

  // CLOCKS AND RESETS
  real  period_ns;
  logic core_clk;
  logic axi_clk;
  logic tck;
  logic core_rst_n;
  logic axi_rst_n;
  logic trst_n;

  // PARSER PORT
  logic               prs_valid;
  logic               prs_ready;
  logic [511:0]       prs_data;
  logic               prs_last;
  logic [5:0]         prs_source;
  logic [13:0]        prs_length;
  logic [31:0]        prs_meta;

  // PROCESSOR PORTS
  logic [PROCS-1:0]   proc_start_valid;
  logic [PROCS-1:0]   proc_start_ready;
  logic [PROCS*5-1:0] proc_start_context;
  logic [PROCS-1:0]   proc_req_valid;
  logic [PROCS-1:0]   proc_req_ready;
  logic [PROCS-1:0]   proc_req_write;
  logic [PROCS*5-1:0] proc_req_context;
  logic [PROCS*2-1:0] proc_req_word;
  logic [PROCS*256-1:0] proc_req_data;
  logic [PROCS-1:0]   proc_rsp_valid;
  logic [PROCS*256-1:0] proc_rsp_data;
  logic [PROCS-1:0]   proc_done_valid;
  logic [PROCS-1:0]   proc_done_ready;
  logic [PROCS*5-1:0] proc_done_context;

  // EGRESS PORT
  logic               egr_valid;
  logic               egr_ready;
  logic [511:0]       egr_data;
  logic               egr_last;
  logic [5:0]         egr_source;
  logic [13:0]        egr_length;
  logic [31:0]        egr_meta;

  // AXI AND TAP PORTS
  logic [11:0]        s_axi_awaddr;
  logic               s_axi_awvalid;
  logic               s_axi_awready;
  logic [31:0]        s_axi_wdata;
  logic [3:0]         s_axi_wstrb;
  logic               s_axi_wvalid;
  logic               s_axi_wready;
  logic [1:0]         s_axi_bresp;
  logic               s_axi_bvalid;
  logic               s_axi_bready;
  logic [11:0]        s_axi_araddr;
  logic               s_axi_arvalid;
  logic               s_axi_arready;
  logic [31:0]        s_axi_rdata;
  logic [1:0]         s_axi_rresp;
  logic               s_axi_rvalid;
  logic               s_axi_rready;
  logic               tap_tms;
  logic               tap_tdi;
  logic               tap_tdo;
  logic               scan_en;
  logic [79:0]        scan_in;
  logic [79:0]        scan_out;

  torgau_rob dut (
    .core_clk           (core_clk),
    .axi_clk            (axi_clk),
    .tck                (tck),
    .core_rst_n         (core_rst_n),
    .axi_rst_n          (axi_rst_n),
    .trst_n             (trst_n),
    .prs_valid          (prs_valid),
    .prs_ready          (prs_ready),
    .prs_data           (prs_data),
    .prs_last           (prs_last),
    .prs_source         (prs_source),
    .prs_length         (prs_length),
    .prs_meta           (prs_meta),
    .proc_start_valid   (proc_start_valid),
    .proc_start_ready   (proc_start_ready),
    .proc_start_context (proc_start_context),
    .proc_req_valid     (proc_req_valid),
    .proc_req_ready     (proc_req_ready),
    .proc_req_write     (proc_req_write),
    .proc_req_context   (proc_req_context),
    .proc_req_word      (proc_req_word),
    .proc_req_data      (proc_req_data),
    .proc_rsp_valid     (proc_rsp_valid),
    .proc_rsp_data      (proc_rsp_data),
    .proc_done_valid    (proc_done_valid),
    .proc_done_ready    (proc_done_ready),
    .proc_done_context  (proc_done_context),
    .egr_valid          (egr_valid),
    .egr_ready          (egr_ready),
    .egr_data           (egr_data),
    .egr_last           (egr_last),
    .egr_source         (egr_source),
    .egr_length         (egr_length),
    .egr_meta           (egr_meta),
    .s_axi_awaddr       (s_axi_awaddr),
    .s_axi_awvalid      (s_axi_awvalid),
    .s_axi_awready      (s_axi_awready),
    .s_axi_wdata        (s_axi_wdata),
    .s_axi_wstrb        (s_axi_wstrb),
    .s_axi_wvalid       (s_axi_wvalid),
    .s_axi_wready       (s_axi_wready),
    .s_axi_bresp        (s_axi_bresp),
    .s_axi_bvalid       (s_axi_bvalid),
    .s_axi_bready       (s_axi_bready),
    .s_axi_araddr       (s_axi_araddr),
    .s_axi_arvalid      (s_axi_arvalid),
    .s_axi_arready      (s_axi_arready),
    .s_axi_rdata        (s_axi_rdata),
    .s_axi_rresp        (s_axi_rresp),
    .s_axi_rvalid       (s_axi_rvalid),
    .s_axi_rready       (s_axi_rready),
    .tap_tms            (tap_tms),
    .tap_tdi            (tap_tdi),
    .tap_tdo            (tap_tdo),
    .scan_en            (scan_en),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );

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

  // BENCH STATE
  scoreboard      board;
  random_source   random;
  processor_agent agents[PROCS];
  string          test;
  int unsigned    seed;
  longint         cycle;
  bit             finished;

  // Parser
  bit             parser_enable;
  int             parser_rate = 100;        // percent of idle cycles that start a header
  int             parser_gap_percent;       // bubbles between beat 0 and beat 1
  int             parser_budget = -1;       // headers still to send, -1 without limit
  int             parser_id = -1;
  bit             parser_beat;
  bit             parser_valid;
  bit [5:0]       parser_junk_source;
  bit [13:0]      parser_junk_length;
  bit [31:0]      parser_junk_meta;
  longint         last_accept_cycle;
  int             source_script[$];
  int             source_low = 0;
  int             source_high = QUEUES - 1;
  int             hot_percent;
  int             hot_low;
  int             hot_high;
  bit             parser_closed_check;      // no beat 0 may be taken
  longint         beat0_cycles[$];

  // Egress
  typedef enum int {EGRESS_ALWAYS, EGRESS_RANDOM, EGRESS_HOLD} egress_mode_e;
  egress_mode_e   egress_mode = EGRESS_ALWAYS;
  int             egress_percent = 100;
  bit             egress_ready_now = 1;
  bit             egress_second_beat;
  bit [511:0]     egress_beat0;
  bit [5:0]       egress_source0;
  bit [13:0]      egress_length0;
  bit [31:0]      egress_meta0;
  bit             egress_stalled;
  bit [511:0]     egress_held_data;
  bit [51:0]      egress_held_sideband;
  bit             egress_held_last;
  int             egress_headers;
  int             egress_stalls;
  int             bench_headers_in;

  // Resets
  bit             drive_during_reset;
  bit             core_reset_seen;
  int             core_reset_edges;
  int             axi_reset_edges;
  int             power_on_edges;
  int             reset_status_reads;     // STATUS reads made while core_rst_n was low

  // Falling-edge requests for writes that go with their done
  bit             late_hook;

  // Starts are checked against START_LIMIT
  bit             start_bound_check;

  // Start contexts shown while proc_start_valid is low, and starts pending as core_rst_n falls
  int             start_context_last[PROCS];
  int             start_context_next[PROCS];
  bit             start_valid_last[PROCS];
  bit             start_context_primed;
  bit [PROCS-1:0] reset_start_valid;
  bit [PROCS*5-1:0] reset_start_context;

  // Cycles from a core reset release to the first prs_ready
  longint         release_cycle;
  int             ready_after_release;

  // CLOCKS
  // axi_clk toggles at every rising edge of core_clk in the same step, so its rising edges
  // coincide with every second core edge without a delta between them.
  initial begin
    int period_ps;
    real high_ns;
    real low_ns;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.111;
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_ns = real'(period_ps / 2) / 1000.0;
    low_ns = real'(period_ps - period_ps / 2) / 1000.0;
    core_clk = 0;
    axi_clk = 0;
    forever begin
      #(low_ns);
      core_clk = 1;
      axi_clk = ~axi_clk;
      #(high_ns);
      core_clk = 0;
    end
  end

  // SOURCES AND HEADERS
  function automatic int pick_source();
    if (source_script.size() > 0)
      return source_script.pop_front();
    if (hot_percent > 0 && random.chance(hot_percent))
      return random.range(hot_low, hot_high);
    return random.range(source_low, source_high);
  endfunction

  function automatic void new_header();
    bit [1023:0] data;
    for (int i = 0; i < WORDS; i++)
      data[256*i +: 256] = random.word();
    parser_id = board.create(6'(pick_source()), 14'(random.range(64, 16383)), random.next(), data);
    parser_beat = 0;
    if (parser_budget > 0)
      parser_budget--;
  endfunction

  // Sends one header, waits until it has left and returns the processor it went to, which sets
  // the dealing order from there. The dispatcher may have chosen that target while processors
  // were still full.
  task automatic probe_target(output int target);
    int id;
    int waited;
    id = board.headers.size();
    source_script.push_back(QUEUES - 1);
    parser_budget = 1;
    parser_enable = 1;
    waited = 0;
    while ((board.headers.size() <= id || !board.headers[id].left) && waited < 1000) begin
      @(posedge core_clk);
      waited++;
    end
    parser_enable = 0;
    parser_budget = -1;
    target = board.headers.size() > id ? board.headers[id].proc : -1;
    if (target < 0)
      board.error("probe header was not started");
  endtask

  // Predicts dealing with every context free when the processors in held keep every header and
  // the others always have a free context. Headers of held processors get sources of their own,
  // so that the held headers never stand at the head of a queue that the others need.
  function automatic void script_sources(int last, int count, bit [PROCS-1:0] held, int held_low, int held_high,
                                         int free_low, int free_high);
    int dealt[PROCS];
    int target;
    int tries;
    target = last;
    for (int p = 0; p < PROCS; p++)
      dealt[p] = 0;
    for (int n = 0; n < count; n++) begin
      tries = 0;
      do begin
        target = deal_next(target);
        tries++;
      end while (held[target] && dealt[target] >= CONTEXTS && tries <= PROCS);
      dealt[target]++;
      source_script.push_back(held[target] ? random.range(held_low, held_high) : random.range(free_low, free_high));
    end
    source_low = free_low;
    source_high = free_high;
  endfunction

  // PARSER EDGE
  function automatic void parser_edge(bit ready);
    if (parser_valid && ready) begin
      if (!parser_beat) begin
        if (parser_closed_check)
          board.error($sformatf("parser port took header %0d while it should be closed", parser_id));
        board.accept(parser_id, last_accept_cycle);
        last_accept_cycle = cycle;
        beat0_cycles.push_back(cycle);
        parser_beat = 1;
      end
      else begin
        board.complete_in(parser_id);
        bench_headers_in++;
        parser_id = -1;
        parser_beat = 0;
      end
    end

    if (parser_id >= 0 && parser_beat && !parser_valid)
      parser_valid = 1;
    else if (parser_id >= 0 && parser_beat)
      parser_valid = !(parser_valid && ready) || !random.chance(parser_gap_percent);
    else if (parser_id >= 0)
      parser_valid = 1;
    else if (parser_enable && parser_budget != 0 && random.chance(parser_rate)) begin
      new_header();
      parser_valid = 1;
    end
    else
      parser_valid = 0;

    // Beat 1 carries junk sideband, which the block must ignore
    if (parser_valid && parser_beat) begin
      parser_junk_source = 6'(random.next());
      parser_junk_length = 14'(random.next());
      parser_junk_meta = random.next();
    end
  endfunction

  // EGRESS EDGE
  function automatic void egress_edge();
    bit [51:0] sideband;

    sideband = {egr_source, egr_length, egr_meta};
    if (egress_stalled) begin
      if (!egr_valid)
        board.error("egress: egr_valid dropped before the beat was taken");
      else if (egr_data != egress_held_data || sideband != egress_held_sideband || egr_last != egress_held_last)
        board.error("egress: beat changed while egr_ready was low");
    end

    if (egr_valid && egr_ready) begin
      if (!egress_second_beat) begin
        if (egr_last)
          board.error("egress: first beat of a header has egr_last set");
        egress_beat0 = egr_data;
        egress_source0 = egr_source;
        egress_length0 = egr_length;
        egress_meta0 = egr_meta;
        egress_second_beat = 1;
        board.first_beat(egr_data);
      end
      else begin
        if (!egr_last)
          board.error("egress: second beat of a header lacks egr_last");
        if (egr_source != egress_source0 || egr_length != egress_length0 || egr_meta != egress_meta0)
          board.error($sformatf("egress: sideband changed between beats (%0d %0d %h, then %0d %0d %h)",
                                egress_source0, egress_length0, egress_meta0, egr_source, egr_length, egr_meta));
        void'(board.egress({egr_data, egress_beat0}, egress_source0, egress_length0, egress_meta0));
        egress_second_beat = 0;
        egress_headers++;
      end
    end

    egress_stalled = egr_valid && !egr_ready;
    if (egress_stalled)
      egress_stalls++;
    egress_held_data = egr_data;
    egress_held_sideband = sideband;
    egress_held_last = egr_last;

    case (egress_mode)
      EGRESS_ALWAYS: egress_ready_now = 1;
      EGRESS_HOLD:   egress_ready_now = 0;
      default:
        if (random.chance(15))
          egress_ready_now = random.chance(egress_percent);
    endcase
  endfunction

  // CORE RESET EDGES
  function automatic void core_reset_edge();
    core_reset_edges++;
    if (core_reset_edges == 1) begin
      void'(board.reset());
      for (int p = 0; p < PROCS; p++) begin
        agents[p].reset_begin();
        if (!drive_during_reset)
          agents[p].reset_end();
      end
      if (parser_id >= 0 && parser_beat)
        parser_id = -1;
      parser_beat = 0;
      egress_second_beat = 0;
      egress_stalled = 0;
      egress_stalls = 0;
      egress_headers = 0;
      bench_headers_in = 0;
    end

    // A start pending as reset falls keeps its context over the first reset edge
    if (core_reset_edges == 2)
      for (int p = 0; p < PROCS; p++)
        if (reset_start_valid[p] && proc_start_context[5*p +: 5] != reset_start_context[5*p +: 5])
          board.error($sformatf("processor %0d: pending start context changed from %0d to %0d in the first reset cycle",
                                p, reset_start_context[5*p +: 5], proc_start_context[5*p +: 5]));
    if (core_reset_edges >= 2)
      reset_start_valid = '0;
    start_context_primed = 0;

    if (power_on_edges > 2 || core_reset_edges > 2) begin
      if (prs_ready || proc_req_ready != '0 || proc_done_ready != '0)
        board.error("a core ready output is high while core_rst_n is low");
      if (egr_valid || proc_start_valid != '0)
        board.error("egr_valid or proc_start_valid is high while core_rst_n is low");
    end

    for (int p = 0; p < PROCS; p++)
      if (agents[p].in_reset)
        agents[p].junk();
    if (drive_during_reset) begin
      if (parser_id < 0)
        new_header();
      parser_valid = 1;
      egress_ready_now = 1;
    end
    else
      parser_valid = 0;
  endfunction

  // START CONTEXT
  // While proc_start_valid is low, proc_start_context may only move to the context of the
  // next start that the processor is offered.
  function automatic void start_context_edge();
    int shown;
    for (int p = 0; p < PROCS; p++) begin
      shown = int'(proc_start_context[5*p +: 5]);
      if (!start_context_primed)
        start_context_next[p] = -1;
      else begin
        if (!proc_start_valid[p] && shown != start_context_last[p]) begin
          if (start_context_next[p] >= 0 && start_context_next[p] != shown)
            board.error($sformatf("processor %0d: idle start context moved from %0d to %0d before a start",
                                  p, start_context_next[p], shown));
          start_context_next[p] = shown;
        end
        if (proc_start_valid[p] && !start_valid_last[p]) begin
          if (start_context_next[p] >= 0 && start_context_next[p] != shown)
            board.error($sformatf("processor %0d: start of context %0d offered after context %0d was shown",
                                  p, shown, start_context_next[p]));
          start_context_next[p] = -1;
        end
      end
      start_context_last[p] = shown;
      start_valid_last[p] = proc_start_valid[p];
    end
    start_context_primed = 1;
  endfunction

  // CORE EDGE
  always @(posedge core_clk or negedge core_clk) begin
    if (core_clk) begin
      cycle++;
      board.cycle = cycle;
      if (power_on_edges < 1000)
        power_on_edges++;

      if (!core_rst_n) begin
        core_reset_seen = 1;
        core_reset_edge();
      end
      else begin
        if (core_reset_seen) begin
          core_reset_seen = 0;
          core_reset_edges = 0;
          last_accept_cycle = cycle;
          release_cycle = cycle;
          ready_after_release = -1;
          for (int p = 0; p < PROCS; p++)
            if (agents[p].in_reset)
              agents[p].reset_end();
        end
        if (ready_after_release < 0 && prs_ready)
          ready_after_release = int'(cycle - release_cycle);
        egress_edge();
        start_context_edge();
        for (int p = 0; p < PROCS; p++)
          agents[p].step(cycle, proc_start_valid[p], int'(proc_start_context[5*p +: 5]), proc_req_ready[p],
                         proc_rsp_valid[p], proc_rsp_data[256*p +: 256], proc_done_ready[p]);
        parser_edge(prs_ready);
      end
      drive_core();
    end
    else if (late_hook && core_rst_n) begin
      for (int p = 0; p < PROCS; p++)
        if (agents[p].falling_edge(proc_req_ready[p], proc_done_ready[p]))
          drive_core();
    end
  end

  task automatic drive_core();
    logic [PROCS-1:0]     start_ready;
    logic [PROCS-1:0]     req_valid;
    logic [PROCS-1:0]     req_write;
    logic [PROCS*5-1:0]   req_context;
    logic [PROCS*2-1:0]   req_word;
    logic [PROCS*256-1:0] req_data;
    logic [PROCS-1:0]     done_valid;
    logic [PROCS*5-1:0]   done_context;

    for (int p = 0; p < PROCS; p++) begin
      start_ready[p] = agents[p].start_ready;
      req_valid[p] = agents[p].req_valid;
      req_write[p] = agents[p].req_write;
      req_context[5*p +: 5] = 5'(agents[p].req_context);
      req_word[2*p +: 2] = 2'(agents[p].req_index);
      req_data[256*p +: 256] = agents[p].req_data;
      done_valid[p] = agents[p].done_valid;
      done_context[5*p +: 5] = 5'(agents[p].done_context);
    end
    proc_start_ready <= start_ready;
    proc_req_valid <= req_valid;
    proc_req_write <= req_write;
    proc_req_context <= req_context;
    proc_req_word <= req_word;
    proc_req_data <= req_data;
    proc_done_valid <= done_valid;
    proc_done_context <= done_context;

    prs_valid <= parser_valid;
    if (parser_id >= 0) begin
      prs_last <= parser_beat;
      prs_data <= parser_beat ? board.headers[parser_id].data[1023:512] : board.headers[parser_id].data[511:0];
      prs_source <= parser_beat ? parser_junk_source : board.headers[parser_id].source;
      prs_length <= parser_beat ? parser_junk_length : board.headers[parser_id].length;
      prs_meta <= parser_beat ? parser_junk_meta : board.headers[parser_id].meta;
    end
    egr_ready <= egress_ready_now;
  endtask

  // MASTER ERRORS
  // The AXI and TAP masters count their own protocol errors, which join the scoreboard's here.
  int axi_errors_seen;
  int tap_errors_seen;

  always @(posedge core_clk) begin
    if (u_axi.errors != axi_errors_seen) begin
      board.error(u_axi.last_error);
      board.errors += u_axi.errors - axi_errors_seen - 1;
      axi_errors_seen = u_axi.errors;
    end
    if (u_tap.errors != tap_errors_seen) begin
      board.error(u_tap.last_error);
      board.errors += u_tap.errors - tap_errors_seen - 1;
      tap_errors_seen = u_tap.errors;
    end
  end

  // AXI RESET CHECK
  always @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      axi_reset_edges++;
      if (power_on_edges > 4 || axi_reset_edges > 2) begin
        if (s_axi_awready || s_axi_wready || s_axi_arready)
          board.error("an AXI ready output is high while axi_rst_n is low");
        if (s_axi_bvalid || s_axi_rvalid)
          board.error("an AXI response is valid while axi_rst_n is low");
      end
    end
    else
      axi_reset_edges = 0;
  end

  // SUPPORT TASKS
  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_drained(int limit, string where);
    int waited;
    waited = 0;
    while ((board.outstanding > 0 || parser_id >= 0) && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (waited >= limit)
      board.error($sformatf("%s: %0d headers still outstanding after %0d cycles", where, board.outstanding, limit));
  endtask

  task automatic core_reset(int cycles);
    @(posedge core_clk);
    #(0.3);
    reset_start_valid = proc_start_valid;
    reset_start_context = proc_start_context;
    core_rst_n = 0;
    repeat (cycles) @(posedge core_clk);
    #(0.3);
    core_rst_n = 1;
  endtask

  task automatic axi_reset_assert();
    @(posedge axi_clk);
    #(0.3);
    axi_rst_n = 0;
  endtask

  task automatic axi_reset_release(int cycles);
    repeat (cycles) @(posedge axi_clk);
    #(0.3);
    axi_rst_n = 1;
  endtask

  task automatic agents_policy(int think_max, int reads_max, int writes_max, int finish_max, int start_percent);
    for (int p = 0; p < PROCS; p++) begin
      agents[p].think_min = 0;
      agents[p].think_max = think_max;
      agents[p].reads_min = 0;
      agents[p].reads_max = reads_max;
      agents[p].writes_min = writes_max > 0 ? 1 : 0;
      agents[p].writes_max = writes_max;
      agents[p].finish_min = 1;
      agents[p].finish_max = finish_max;
      agents[p].start_ready_percent = start_percent;
    end
  endtask

  task automatic hold_all(bit hold);
    for (int p = 0; p < PROCS; p++) begin
      agents[p].hold_done = hold;
      agents[p].release_count = 0;
    end
  endtask

  function automatic int count_ready();
    int total;
    total = 0;
    for (int p = 0; p < PROCS; p++)
      total += agents[p].count(JOB_READY);
    return total;
  endfunction

  task automatic wait_ready_jobs(int wanted, int limit, string where);
    int waited;
    waited = 0;
    while (count_ready() < wanted && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (waited >= limit)
      board.error($sformatf("%s: only %0d of %0d jobs finished in %0d cycles", where, count_ready(), wanted, limit));
  endtask

  task automatic axi_read_value(input bit [11:0] address, output bit [31:0] data);
    bit [1:0] response;
    u_axi.read(address, data, response);
    if (response != OKAY)
      board.error($sformatf("AXI read of %h answered %0d", address, response));
  endtask

  task automatic tap_check_idcode(string where);
    bit [63:0] result;
    u_tap.shift_dr(64'h0, 32, result);
    if (result[31:0] != IDCODE_VALUE)
      board.error($sformatf("TAP %s: IDCODE %h, expected %h", where, result[31:0], IDCODE_VALUE));
  endtask

  task automatic tap_check_bypass(string where);
    bit [63:0] pattern;
    bit [63:0] result;
    pattern = {random.next(), random.next()};
    u_tap.shift_dr(pattern, 24, result);
    if (result[0] !== 1'b0 || result[23:1] != pattern[22:0])
      board.error($sformatf("TAP %s: bypass shifted %h for %h", where, result[23:0], pattern[23:0]));
  endtask

  task automatic tap_load(bit [3:0] code);
    bit [3:0] captured;
    u_tap.shift_ir(code, captured);
    if (captured != IR_CAPTURE)
      board.error($sformatf("TAP: instruction register captured %b, expected %b", captured, IR_CAPTURE));
  endtask

  // BIST through the TAP status register: bit 0 busy, 1 done, 2 pass, 42:3 per-macro fail.
  task automatic tap_wait_bist(int limit_us, output bit [63:0] status);
    longint started;
    tap_load(IR_BIST_STATUS);
    started = cycle;
    forever begin
      u_tap.shift_dr(64'h0, 43, status);
      if (status[1])
        break;
      if ((cycle - started) * period_ns > limit_us * 1000.0) begin
        board.error("TAP: BIST did not finish");
        break;
      end
    end
  endtask

  int bist_busy_rises;
  int bist_done_rises;
  bit bist_poll_stop;
  longint bist_busy_seen;
  longint bist_done_seen;

  // Polls STATUS until told to stop and counts the runs it sees.
  task automatic axi_poll_status();
    bit [31:0] status;
    bit        busy_before;
    bit        done_before;
    bist_busy_rises = 0;
    bist_done_rises = 0;
    bist_busy_seen = -1;
    bist_done_seen = -1;

    // A result left from an earlier run is not a new one
    axi_read_value(REG_STATUS, status);
    busy_before = status[0];
    done_before = status[1];
    while (!bist_poll_stop) begin
      axi_read_value(REG_STATUS, status);
      if (status[0] && !busy_before) begin
        bist_busy_rises++;
        if (bist_busy_seen < 0)
          bist_busy_seen = cycle;
      end
      if (status[1] && !done_before) begin
        bist_done_rises++;
        if (bist_done_seen < 0)
          bist_done_seen = cycle;
      end
      if (status[2] && !status[1])
        board.error("STATUS: BIST_PASS without BIST_DONE");
      if (status[0] && status[1])
        board.error("STATUS: BIST_BUSY and BIST_DONE together");
      busy_before = status[0];
      done_before = status[1];
    end
  endtask

  task automatic axi_check_bist_pass(string where);
    bit [31:0] status;
    axi_read_value(REG_STATUS, status);
    if (status[2:0] != 3'b110)
      board.error($sformatf("%s: STATUS %h, expected BIST done and pass", where, status));
    u_axi.expect_read(REG_BIST_FAIL0, 32'h0);
    u_axi.expect_read(REG_BIST_FAIL1, 32'h0, 32'hFF);
  endtask

  // STATUS IN A CORE RESET
  // core_rst_n leaves the AXI slave running, so every read is answered with the core's reset
  // values: IDLE set and no BIST result.
  task automatic axi_check_reset_status(string where, longint fell);
    bit [31:0] status;
    int        into;
    into = int'(cycle - fell);
    axi_read_value(REG_STATUS, status);
    reset_status_reads++;
    if (status != 32'h8)
      board.error($sformatf("%s core reset: STATUS %h %0d cycles in, expected 00000008", where, status, into));
  endtask

  // Reads stop starting 24 cycles before the release, because a response can be held back for
  // several cycles. The read at release still finds nothing allocated, since prs_ready stays low
  // for at least 6 cycles after it.
  task automatic axi_status_through_reset(string where, longint fell, int cycles);
    bit [31:0] status;
    while (cycle - fell < cycles - 24)
      axi_check_reset_status(where, fell);

    wait (core_rst_n);
    axi_read_value(REG_STATUS, status);
    if (status != 32'h8)
      board.error($sformatf("%s core reset: STATUS %h in the first read after release, expected 00000008", where,
                            status));
  endtask

  task automatic axi_expect_idle(string where);
    bit [31:0] status;
    int        waited;
    waited = 0;
    do begin
      axi_read_value(REG_STATUS, status);
      waited++;
    end while (!status[3] && waited < 20);
    if (status != 32'h8)
      board.error($sformatf("%s: STATUS %h with every header gone, expected 00000008", where, status));
  endtask

  // Longest time from beat 0 to the start of a header taken at or after first_cycle.
  function automatic int start_delay_max(longint first_cycle);
    int worst;
    worst = 0;
    foreach (board.headers[id])
      if (board.headers[id].accepted && board.headers[id].proc >= 0 && board.headers[id].accept_cycle >= first_cycle &&
          board.headers[id].start_cycle - board.headers[id].accept_cycle > worst)
        worst = int'(board.headers[id].start_cycle - board.headers[id].accept_cycle);
    return worst;
  endfunction

  // RUN END
  task automatic finish_run();
    int checked;
    int reads;
    int latency;
    if (finished)
      return;
    finished = 1;
    board.check_start_order();
    board.check_dealing(checked, start_bound_check ? START_LIMIT : 0);
    for (int p = 0; p < PROCS; p++) begin
      if (agents[p].reads.size() > 0)
        board.error($sformatf("processor %0d: %0d reads never answered", p, agents[p].reads.size()));
      if (agents[p].count(JOB_BROKEN) > 0)
        board.error($sformatf("processor %0d: %0d contexts held unknown headers", p, agents[p].count(JOB_BROKEN)));
    end
    reads = 0;
    latency = 1000;
    for (int p = 0; p < PROCS; p++) begin
      reads += agents[p].reads_checked + agents[p].dones;
      if (agents[p].read_latency_min < latency)
        latency = agents[p].read_latency_min;
    end
    $display("run %s seed %0d: %0d headers taken, %0d left, %0d dropped by reset, %0d dealing decisions checked, %0d cycles",
             test, seed, board.accepted_count, board.left_count, board.dropped_count, checked, cycle);
    $display("run %s: %0d processor reads checked, fastest read data %0d cycles after its request", test, reads,
             latency);
    $display("run %s: %0d processors passed over while their store buffer was full", test, board.buffer_skips);
    $display("run %s: longest wait from beat 0 to start %0d cycles", test, start_delay_max(0));
    $display("FIGURE cycles %0d", cycle);
    if (board.errors > 0)
      $display("BENCH FAIL: %0d errors, first at cycle %0d: %s", board.errors, board.first_error_cycle,
               board.first_error);
    else
      $display("BENCH PASS");
    $finish;
  endtask

  task automatic end_traffic(int limit, string where);
    parser_enable = 0;
    source_script.delete();
    source_low = 0;
    source_high = QUEUES - 1;
    hold_all(0);
    egress_mode = EGRESS_ALWAYS;
    wait_drained(limit, where);
    board.check_all_left();
  endtask

  // WORKLOAD
  // Full-rate traffic with quick processors. Throughput is measured at egress in a window after warm-up.
  task automatic test_workload();
    int     first_count;
    longint window_start;
    real    microseconds;
    real    rate;

    start_bound_check = 1;

    agents_policy(2, 2, 2, 16, 100);
    parser_enable = 1;
    wait_cycles(600);
    window_start = cycle;
    first_count = egress_headers;
    $display("FIGURE window_start_ns %0.1f", $realtime);
    wait_cycles(2700);
    microseconds = real'(cycle - window_start) * period_ns / 1000.0;
    rate = real'(egress_headers - first_count) / microseconds;
    $display("FIGURE window_end_ns %0.1f", $realtime);
    $display("FIGURE headers_per_us %0.1f", rate);
    if (rate < THROUGHPUT_FLOOR)
      board.error($sformatf("workload: %0.1f headers per microsecond at egress, below %0.0f", rate, THROUGHPUT_FLOOR));
    end_traffic(4000, "workload");
  endtask

  // ORDER
  task automatic test_order();
    agents_policy(8, 3, 3, 150, 70);
    for (int p = 0; p < PROCS; p++)
      agents[p].start_stall_percent = 35;
    hot_percent = 40;
    hot_low = 0;
    hot_high = 3;
    parser_rate = 85;
    parser_gap_percent = 15;
    egress_mode = EGRESS_RANDOM;
    egress_percent = 60;
    parser_enable = 1;
    wait_cycles(1500);

    // Starts held back on every processor, twice, so each queues a dozen of them
    for (int p = 0; p < PROCS; p++)
      agents[p].start_ready_percent = 0;
    wait_cycles(450);
    for (int p = 0; p < PROCS; p++)
      agents[p].start_ready_percent = 70;
    wait_cycles(600);
    for (int p = 0; p < PROCS; p++)
      agents[p].start_ready_percent = 0;
    wait_cycles(300);
    for (int p = 0; p < PROCS; p++)
      agents[p].start_ready_percent = 70;
    wait_cycles(300);
    end_traffic(6000, "order");
  endtask

  // LATE WRITE
  // Every processor outside free_set keeps its contexts, so the free ones receive every header,
  // and their SRAMs are busy with dispatch writes and egress reads around their last writes.
  task automatic late_write_phase(bit [PROCS-1:0] free_set, string where, inout int cases);
    int     waited;
    int     first_hit[PROCS];
    int     next_hits;
    int     same_hits;
    int     qualified;
    bit     full;
    bit     near_egress;
    bit     near_dispatch;
    longint hit;
    longint phase_start;
    int     first_id;
    int     span;
    int     last;
    bit     egress_busy[PROCS][];
    bit     dispatch_busy[PROCS][];

    agents_policy(1, 1, 1, 2, 100);
    hold_all(0);
    probe_target(last);
    next_hits = 0;
    same_hits = 0;
    for (int p = 0; p < PROCS; p++) begin
      agents[p].hold_done = !free_set[p];
      agents[p].late_next_percent = free_set[p] ? 45 : 0;
      agents[p].late_same_percent = free_set[p] ? 80 : 0;
      first_hit[p] = agents[p].late_hit_cycles.size();
      next_hits -= agents[p].late_next_hits;
      same_hits -= agents[p].late_same_hits;
    end
    script_sources(last, 1600, ~free_set, 0, 47, 48, 63);
    phase_start = cycle;
    first_id = board.headers.size();
    late_hook = 1;
    parser_enable = 1;

    waited = 0;
    do begin
      @(posedge core_clk);
      waited++;
      full = 1;
      for (int p = 0; p < PROCS; p++)
        if (!free_set[p] && agents[p].active < CONTEXTS)
          full = 0;
    end while (!full && waited < 4000);
    if (!full) begin
      board.error($sformatf("late_write %s: the other processors did not fill their contexts", where));
      for (int p = 0; p < PROCS; p++)
        $display("  processor %0d: %0d contexts started, %0d ready, parser id %0d beat %0d valid %0d ready %0d outstanding %0d",
                 p, agents[p].active, agents[p].count(JOB_READY), parser_id, parser_beat, parser_valid, prs_ready, board.outstanding);
    end
    wait_cycles(800);
    end_traffic(8000, "late_write");
    late_hook = 0;

    // Count the cases that met egress reads and dispatch writes of the same processor, from
    // maps of the cycles in which each processor had a header at egress or taken at the parser
    qualified = 0;
    span = int'(cycle - phase_start) + 16;
    for (int p = 0; p < PROCS; p++) begin
      egress_busy[p] = new[span];
      dispatch_busy[p] = new[span];
    end
    for (int id = first_id; id < board.headers.size(); id++)
      if (board.headers[id].accepted && board.headers[id].proc >= 0) begin
        dispatch_busy[board.headers[id].proc][board.headers[id].accept_cycle - phase_start] = 1;
        for (longint t = board.headers[id].first_beat_cycle; t <= board.headers[id].left_cycle && t < cycle; t++)
          egress_busy[board.headers[id].proc][t - phase_start] = 1;
      end
    for (int p = 0; p < PROCS; p++) begin
      agents[p].late_next_percent = 0;
      agents[p].late_same_percent = 0;
      next_hits += agents[p].late_next_hits;
      same_hits += agents[p].late_same_hits;
      for (int i = first_hit[p]; i < agents[p].late_hit_cycles.size(); i++) begin
        hit = agents[p].late_hit_cycles[i] - phase_start;
        near_egress = 0;
        near_dispatch = 0;
        for (longint t = hit - 6; t <= hit + 6; t++)
          if (t >= 0 && t < span) begin
            near_egress |= egress_busy[p][t];
            near_dispatch |= dispatch_busy[p][t];
          end
        if (near_egress && near_dispatch)
          qualified++;
      end
    end
    $display("late_write %s: %0d dones the cycle after their write, %0d with their write, %0d of them beside egress and dispatch traffic",
             where, next_hits, same_hits, qualified);
    cases += qualified;
    if (next_hits < 5)
      board.error($sformatf("late_write %s: fewer than 5 dones in the cycle after their write", where));
    if (same_hits < 5)
      board.error($sformatf("late_write %s: fewer than 5 dones taken with their write", where));
    if (qualified < 10)
      board.error($sformatf("late_write %s: fewer than 10 cases met egress reads and dispatch writes", where));
  endtask

  task automatic test_late_write();
    int cases;

    start_bound_check = 1;
    cases = 0;
    late_write_phase(PROCS'(1) << 5, "processor 5 alone", cases);
    for (int store = 0; store < 4; store++)
      late_write_phase(PROCS'(16'hF) << (4 * store), $sformatf("store %0d", store), cases);
    $display("FIGURE late_write_cases %0d", cases);
  endtask

  // DEALING
  // Processors 3 and 9 keep their contexts until they are full. Shares are counted over
  // whole rounds while every processor has a free context, and again once 3 and 9 are full.
  task automatic deal_window(int first, int count, int eligible, string where, output int deviation);
    int dealt[PROCS];
    int expected;
    int seen;
    int id;

    deviation = 0;
    for (int p = 0; p < PROCS; p++)
      dealt[p] = 0;
    seen = 0;
    id = first;
    while (seen < count && id < board.headers.size()) begin
      if (board.headers[id].accepted && board.headers[id].proc >= 0) begin
        dealt[board.headers[id].proc]++;
        seen++;
      end
      id++;
    end
    if (seen < count) begin
      board.error($sformatf("dealing %s: only %0d headers in the window", where, seen));
      return;
    end
    expected = count / eligible;
    for (int p = 0; p < PROCS; p++) begin
      int share;
      share = ((p == 3 || p == 9) && eligible < PROCS) ? 0 : expected;
      if (dealt[p] - share > deviation)
        deviation = dealt[p] - share;
      if (share - dealt[p] > deviation)
        deviation = share - dealt[p];
      if (dealt[p] > share + 1 || dealt[p] < share - 1)
        board.error($sformatf("dealing %s: processor %0d got %0d of %0d headers, expected %0d +- 1",
                              where, p, dealt[p], count, share));
    end
  endtask

  task automatic test_dealing();
    int full_id;
    int first_id;
    int last_id;
    int waited;
    int active;
    int taken;
    int count3;
    int count9;
    int deviation_all;
    int deviation_two;

    start_bound_check = 1;

    agents_policy(1, 1, 1, 8, 100);
    agents[3].hold_done = 1;
    agents[9].hold_done = 1;
    script_sources(PROCS - 1, 1000, (PROCS'(1) << 3) | (PROCS'(1) << 9), 56, 63, 0, 55);
    parser_enable = 1;
    wait_cycles(40);
    while (agents[3].active < CONTEXTS || agents[9].active < CONTEXTS) begin
      @(posedge core_clk);
      if (cycle > 6000) begin
        board.error("dealing: processors 3 and 9 did not fill");
        break;
      end
    end
    wait_cycles(700);
    parser_enable = 0;
    wait_cycles(100);
    agents[3].hold_done = 0;
    agents[9].hold_done = 0;
    end_traffic(4000, "dealing");

    // Window with all processors free: the rounds before 3 and 9 come close to full
    deal_window(0, PROCS * (CONTEXTS * 5 / 8), PROCS, "with every processor free", deviation_all);

    // Window after 3 and 9 took their 32nd header
    count3 = 0;
    count9 = 0;
    full_id = -1;
    foreach (board.headers[id]) begin
      if (board.headers[id].proc == 3)
        count3++;
      if (board.headers[id].proc == 9)
        count9++;
      if (count3 == CONTEXTS && count9 == CONTEXTS) begin
        full_id = id;
        break;
      end
    end
    if (full_id < 0)
      board.error($sformatf("dealing: processors 3 and 9 never held %0d headers", CONTEXTS));
    else
      deal_window(full_id + 2 * DEAL_WINDOW, 14 * 20, 14, "with processors 3 and 9 full", deviation_two);
    $display("FIGURE dealing_deviation %0d", deviation_all > deviation_two ? deviation_all : deviation_two);

    // Every context taken, so the parser port stalls, then completions oldest first
    hold_all(1);
    first_id = board.headers.size();
    parser_enable = 1;
    waited = 0;
    do begin
      @(posedge core_clk);
      waited++;
      active = 0;
      for (int p = 0; p < PROCS; p++)
        active += agents[p].active;
    end while (active < PROCS * CONTEXTS && waited < 3000);
    if (active < PROCS * CONTEXTS)
      board.error($sformatf("dealing: only %0d contexts were started with every processor holding", active));
    taken = board.accepted_count;
    wait_cycles(60);
    if (board.accepted_count > taken + 1)
      board.error("dealing: headers were taken with every context in use");

    // Dones in dispatch order, one every 4 cycles, so that nearly every header is at the head
    // of its queue when its done arrives, whichever context holds it
    parser_enable = 0;
    last_id = board.headers.size();
    for (int p = 0; p < PROCS; p++)
      agents[p].in_order = 1;
    for (int id = first_id; id < last_id; id++)
      if (board.headers[id].accepted && board.headers[id].proc >= 0 && !board.headers[id].done) begin
        agents[board.headers[id].proc].release_count++;
        wait_cycles(4);
      end
    for (int p = 0; p < PROCS; p++)
      agents[p].in_order = 0;
    end_traffic(4000, "dealing with every context taken");
  endtask

  // LATENCY
  task automatic test_latency();
    int     worst[4];
    int     worst_all;
    int     head;
    int     head_proc;
    int     first;
    int     gap;
    int     gap_low;
    int     gap_high;
    int     id;
    int     dones_before;
    longint done_cycle;
    int     latency;

    start_bound_check = 1;

    agents_policy(1, 1, 1, 2, 100);
    hold_all(1);

    // One header per processor, each of its own source
    first = board.headers.size();
    for (int i = 0; i < PROCS; i++)
      source_script.push_back(40 + i);
    parser_budget = PROCS;
    parser_enable = 1;
    wait_ready_jobs(PROCS, 2000, "latency");
    parser_enable = 0;
    for (int s = 0; s < 4; s++)
      worst[s] = 0;

    for (int p = 0; p < PROCS; p++) begin
      wait_cycles(24);
      if (egr_valid || board.outstanding != PROCS - p)
        board.error($sformatf("latency: egress not idle before the done of processor %0d", p));
      dones_before = agents[p].dones;
      agents[p].release_count = 1;
      while (agents[p].dones == dones_before && cycle < 100000)
        @(posedge core_clk);
      done_cycle = agents[p].last_done_cycle;
      id = agents[p].last_done_header;
      while (!board.headers[id].left && cycle < done_cycle + 200)
        @(posedge core_clk);
      latency = int'(board.headers[id].first_beat_cycle - done_cycle);
      if (!board.headers[id].left)
        board.error($sformatf("latency: header %0d of processor %0d never left", id, p));
      else if (latency > LATENCY_LIMIT)
        board.error($sformatf("latency: processor %0d, %0d cycles from done to the first egress beat, limit %0d",
                              p, latency, LATENCY_LIMIT));
      if (latency > worst[p / 4])
        worst[p / 4] = latency;
    end
    worst_all = 0;
    for (int s = 0; s < 4; s++) begin
      $display("latency: store %0d, worst %0d cycles from done to first egress beat", s, worst[s]);
      if (worst[s] > worst_all)
        worst_all = worst[s];
    end
    $display("FIGURE completion_latency_cycles %0d", worst_all);

    // One queue alone: 32 headers of source 7, completed with the head last
    first = board.headers.size();
    for (int i = 0; i < 2 * PROCS; i++)
      source_script.push_back(7);
    parser_budget = 2 * PROCS;
    parser_enable = 1;
    wait_ready_jobs(2 * PROCS, 3000, "one queue");
    parser_enable = 0;
    head = first;
    head_proc = board.headers[head].proc;
    for (int p = 0; p < PROCS; p++) begin
      agents[p].reverse_order = 1;
      agents[p].release_count = agents[p].count(JOB_READY) - (p == head_proc ? 1 : 0);
    end
    wait_cycles(30);
    if (board.left_count != PROCS)
      board.error("one queue: a header left before the head of its queue");
    agents[head_proc].release_count = 1;
    wait_drained(2000, "one queue");

    gap_low = 1000;
    gap_high = 0;
    for (int i = first + 1; i < first + 2 * PROCS; i++) begin
      gap = int'(board.headers[i].first_beat_cycle - board.headers[i - 1].left_cycle - 1);
      if (gap < gap_low)
        gap_low = gap;
      if (gap > gap_high)
        gap_high = gap;
    end
    $display("one queue: %0d to %0d idle cycles between headers", gap_low, gap_high);
    $display("FIGURE one_queue_idle_cycles %0d", gap_high);
    if (gap_high > 1)
      board.error($sformatf("one queue: %0d idle cycles between two of its headers, at most 1 expected", gap_high));
    if (gap_low < 1)
      board.error("one queue: headers granted closer than every third cycle");
    for (int p = 0; p < PROCS; p++)
      agents[p].reverse_order = 0;
    end_traffic(2000, "latency");
  endtask

  // RESETS
  task automatic test_resets();
    int        taken_before;
    int        left_before;
    int        waited;
    longint    reset_fell;
    bit [31:0] status;

    agents_policy(4, 2, 2, 40, 90);
    parser_rate = 90;
    egress_mode = EGRESS_RANDOM;
    egress_percent = 75;
    drive_during_reset = 1;
    parser_enable = 1;
    wait_cycles(600);

    // AXI reset alone, with a read and a write waiting on it
    u_axi.expect_write(REG_SCRATCH, 32'h0BAD_F00D);
    left_before = board.left_count;
    taken_before = board.accepted_count;
    fork
      u_axi.expect_read(REG_SCRATCH, 32'h0);
      u_axi.expect_write(REG_CONTROL, 32'h1);
      begin
        axi_reset_assert();
        axi_reset_release(10);
      end
      tap_check_idcode("during the AXI reset");
    join
    if (board.left_count == left_before || board.accepted_count == taken_before)
      board.error("AXI reset: core traffic stopped");

    // AXI reset puts CONTROL back to its default, which opens a closed parser port
    u_axi.expect_write(REG_CONTROL, 32'h0);
    wait_cycles(40);
    taken_before = board.accepted_count;
    fork
      u_axi.expect_write(REG_SCRATCH, 32'h1234_5678);
      u_axi.expect_read(REG_ID, ID_VALUE);
      begin
        axi_reset_assert();
        axi_reset_release(6);
      end
    join
    u_axi.expect_read(REG_SCRATCH, 32'h1234_5678);
    u_axi.expect_read(REG_CONTROL, 32'h1, 32'h7);
    wait_cycles(60);
    if (board.accepted_count == taken_before)
      board.error("AXI reset: parser port stayed closed after CONTROL returned to its default");

    // TAP reset alone, with TMS and TDI moving, then IDCODE at once
    tap_load(IR_BYPASS);
    left_before = board.left_count;
    fork
      u_tap.trst_with_activity(4);
      repeat (6) u_axi.expect_read(REG_SCRATCH, 32'h1234_5678);
    join
    tap_check_idcode("in the first cycle after trst_n");
    if (board.left_count == left_before)
      board.error("TAP reset: core traffic stopped");

    // Core reset alone, with every core port busy, while AXI and TAP keep working
    tap_load(IR_BYPASS);
    u_axi.expect_write(REG_SCRATCH, 32'hCAFE_0001);

    // Queue starts, then take them freely so that reset falls with starts behind each head
    for (int p = 0; p < PROCS; p++)
      agents[p].start_ready_percent = 0;
    wait_cycles(150);
    for (int p = 0; p < PROCS; p++)
      agents[p].start_ready_percent = 100;
    wait_cycles(1);
    fork
      core_reset(120);
      begin
        @(negedge core_rst_n);
        reset_fell = cycle;
        axi_check_reset_status("mid-traffic", reset_fell);
        u_axi.expect_read(REG_ID, ID_VALUE);
        u_axi.expect_read(REG_HEADERS_IN, 32'h0);
        u_axi.expect_read(REG_HEADERS_OUT, 32'h0);
        u_axi.expect_read(REG_SCRATCH, 32'hCAFE_0001);
        axi_status_through_reset("mid-traffic", reset_fell, 120);

        // IDLE follows the dispatcher again once traffic returns
        waited = 0;
        do begin
          axi_read_value(REG_STATUS, status);
          waited++;
        end while (status[3] && waited < 40);
        if (status[3])
          board.error("core reset: STATUS.IDLE stayed high with traffic back after the release");
      end
      tap_check_bypass("across a core reset");
    join
    for (int p = 0; p < PROCS; p++)
      agents[p].start_ready_percent = 90;
    $display("resets: %0d headers dropped by the core reset", board.dropped_count);
    wait_cycles(800);
    end_traffic(6000, "resets");
    u_axi.expect_read(REG_HEADERS_IN, bench_headers_in);
    u_axi.expect_read(REG_HEADERS_OUT, egress_headers);
    axi_expect_idle("resets");

    // Core reset with the block idle
    fork
      core_reset(120);
      begin
        @(negedge core_rst_n);
        axi_status_through_reset("idle", cycle, 120);
      end
    join
    $display("resets: %0d STATUS reads during core resets", reset_status_reads);
    end_traffic(2000, "resets after the idle core reset");
    axi_expect_idle("resets after the idle core reset");
  endtask

  // BACKPRESSURE
  task automatic test_backpressure();
    int waited;
    int left_at_release;
    int drained;

    start_bound_check = 1;

    agents_policy(2, 2, 2, 16, 100);
    egress_mode = EGRESS_HOLD;
    parser_enable = 1;
    waited = 0;
    while (board.done_count < 160 && waited < 4000) begin
      @(posedge core_clk);
      waited++;
    end
    if (waited >= 4000)
      board.error("backpressure: processors did not complete 160 headers");
    wait_cycles(400);
    if (!egr_valid)
      board.error("backpressure: no header offered at egress while 160 are complete");
    if (board.left_count != 0)
      board.error("backpressure: a header left while egr_ready was low");

    // Release and count how many staged headers leave at full rate
    egress_mode = EGRESS_ALWAYS;
    left_at_release = board.left_count;
    wait_cycles(2 * STAGING_HEADERS + 4);
    drained = board.left_count - left_at_release;
    $display("backpressure: %0d headers left in the %0d cycles after release", drained, 2 * STAGING_HEADERS + 4);
    $display("FIGURE staging_drain_headers %0d", drained);

    egress_mode = EGRESS_RANDOM;
    egress_percent = 50;
    wait_cycles(1000);

    // A second fill with slow release
    egress_mode = EGRESS_HOLD;
    wait_cycles(500);
    egress_mode = EGRESS_RANDOM;
    egress_percent = 30;
    wait_cycles(600);
    end_traffic(6000, "backpressure");
  endtask

  // TAP
  task automatic test_tap();
    bit [63:0] status;
    bit [63:0] result;
    bit        path[$];
    int        shifted;
    int        normal;
    int        bypassed;
    int        restored;
    int        after_trst;

    tap_check_idcode("after power-on reset");
    u_tap.reset_by_tms();
    tap_check_idcode("after a TMS reset");

    tap_load(IR_BYPASS);
    tap_check_bypass("BYPASS");
    tap_load(4'b0011);
    tap_check_bypass("unused code 0011");
    tap_load(4'b1001);
    tap_check_bypass("unused code 1001");

    // IDCODE shifted in two parts around Pause-DR, then a capture with no shift
    tap_load(IR_IDCODE);
    path = {1'b1, 1'b0, 1'b0};
    for (int i = 0; i < 12; i++)
      path.push_back(i == 11);
    path = {path, 1'b0, 1'b0, 1'b0, 1'b1, 1'b0};
    for (int i = 0; i < 20; i++)
      path.push_back(i == 19);
    path = {path, 1'b1, 1'b0};
    u_tap.walk(path, 64'h0, result, shifted);
    if (shifted != 32 || result[31:0] != IDCODE_VALUE)
      board.error($sformatf("TAP: IDCODE through Pause-DR read %h in %0d bits", result[31:0], shifted));
    path = {1'b1, 1'b0, 1'b1, 1'b0, 1'b1, 1'b1, 1'b0};
    u_tap.walk(path, 64'h0, result, shifted);
    if (shifted != 0)
      board.error("TAP: a path without Shift-DR shifted data");
    tap_check_idcode("after a capture without shift");

    // BYPASS loaded in two parts around Pause-IR, and a data shift ended from Exit2-DR
    path = {1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b1, 1'b0, 1'b0, 1'b1, 1'b0, 1'b0, 1'b1, 1'b1, 1'b0};
    u_tap.walk(path, 64'hF, result, shifted);
    if (shifted != 4 || result[3:0] != IR_CAPTURE)
      board.error($sformatf("TAP: instruction through Pause-IR captured %b in %0d bits", result[3:0], shifted));
    tap_check_bypass("BYPASS loaded through Pause-IR");
    path = {1'b1, 1'b0, 1'b0, 1'b0, 1'b1, 1'b0, 1'b1, 1'b1, 1'b0};
    u_tap.walk(path, 64'h3, result, shifted);
    if (shifted != 2 || result[1:0] != 2'b10)
      board.error($sformatf("TAP: bypass through Pause-DR shifted %b", result[1:0]));
    path = {1'b1, 1'b1, 1'b0, 1'b1, 1'b0, 1'b1, 1'b1, 1'b0};
    u_tap.walk(path, 64'h0, result, shifted);
    tap_load(IR_IDCODE);
    tap_check_idcode("after an instruction update from Exit2-IR");

    // SCAN_MODE passes the raw core reset around its synchronizers, so prs_ready returns
    // sooner after a core reset than in functional mode
    core_reset(20);
    wait_cycles(60);
    normal = ready_after_release;
    tap_load(IR_SCAN_MODE);
    tap_check_bypass("SCAN_MODE");
    core_reset(20);
    wait_cycles(60);
    bypassed = ready_after_release;

    // With scan_en low the block works as in capture mode
    parser_budget = 48;
    parser_enable = 1;
    wait_cycles(200);
    end_traffic(2000, "SCAN_MODE traffic");
    tap_load(IR_IDCODE);
    tap_check_idcode("after SCAN_MODE");
    core_reset(20);
    wait_cycles(60);
    restored = ready_after_release;
    $display("tap: prs_ready %0d cycles after a core reset, %0d under SCAN_MODE, %0d after it", normal,
             bypassed, restored);
    if (normal < 0 || bypassed < 0 || restored < 0)
      board.error("tap: prs_ready did not return after a core reset");
    else if (bypassed >= normal || restored != normal)
      board.error("tap: SCAN_MODE did not change how the core leaves reset");

    // BIST from the TAP
    tap_load(IR_BIST_RUN);
    u_tap.shift_dr(64'h1, 1, result);
    tap_wait_bist(40, status);
    if (status[2:0] != 3'b110 || status[42:3] != '0)
      board.error($sformatf("TAP: BIST_STATUS %h after a run, expected done and pass", status[42:0]));
    axi_check_bist_pass("BIST from the TAP");

    // A zero shifted into BIST_RUN starts nothing
    tap_load(IR_BIST_RUN);
    bist_poll_stop = 0;
    fork
      axi_poll_status();
      begin
        u_tap.shift_dr(64'h0, 1, result);
        wait_cycles(2500);
        bist_poll_stop = 1;
      end
    join
    if (bist_busy_rises != 0)
      board.error("TAP: a zero in BIST_RUN started a BIST run");

    // trst_n with tck stopped returns the TAP to IDCODE, keeps the BIST result and clears test_mode
    tap_load(IR_SCAN_MODE);
    u_tap.pulse_trst(1, 30.0);
    tap_check_idcode("after trst_n with tck stopped");
    tap_load(IR_BIST_STATUS);
    u_tap.shift_dr(64'h0, 43, status);
    if (status[2:0] != 3'b110)
      board.error($sformatf("TAP: BIST_STATUS %h after trst_n, expected the earlier result", status[42:0]));
    core_reset(20);
    wait_cycles(60);
    after_trst = ready_after_release;
    if (after_trst != normal)
      board.error($sformatf("tap: after trst_n prs_ready returned %0d cycles after a core reset, not %0d",
                            after_trst, normal));

    // Traffic still flows
    parser_budget = 64;
    parser_enable = 1;
    wait_cycles(400);
    end_traffic(3000, "tap");
  endtask

  // AXI
  task automatic test_axi();
    bit [31:0] value;
    bit [31:0] status;
    bit [31:0] scratch;
    bit [31:0] data;
    bit [31:0] last_out;
    bit [11:0] address;
    bit [3:0]  strobe;
    int        taken;
    int        waited;

    // Values after reset
    u_axi.expect_read(REG_ID, ID_VALUE);
    u_axi.expect_read(REG_CONTROL, 32'h1);
    u_axi.expect_read(REG_STATUS, 32'h8);
    u_axi.expect_read(REG_HEADERS_IN, 32'h0);
    u_axi.expect_read(REG_HEADERS_OUT, 32'h0);
    u_axi.expect_read(REG_EGRESS_STALLS, 32'h0);
    u_axi.expect_read(REG_BIST_FAIL0, 32'h0);
    u_axi.expect_read(REG_BIST_FAIL1, 32'h0);
    u_axi.expect_read(REG_SCRATCH, 32'h0);

    // SCRATCH with strobes and every order of address and data
    u_axi.expect_write(REG_SCRATCH, 32'hA5A5_5A5A, 4'hF, OKAY, 0);
    u_axi.expect_read(REG_SCRATCH, 32'hA5A5_5A5A);
    u_axi.expect_write(REG_SCRATCH, 32'h1234_5678, 4'b0101, OKAY, 1);
    u_axi.expect_read(REG_SCRATCH, 32'hA534_5A78);
    u_axi.expect_write(REG_SCRATCH, 32'hDEAD_BEEF, 4'b1010, OKAY, 2);
    u_axi.expect_read(REG_SCRATCH, 32'hDE34_BE78);
    u_axi.expect_write(REG_SCRATCH, 32'hFFFF_FFFF, 4'b0000, OKAY, 0);
    u_axi.expect_read(REG_SCRATCH, 32'hDE34_BE78);

    // Address bits 1:0 are ignored, and CONTROL acts only with strobe 0
    u_axi.expect_read(12'h032, 32'hDE34_BE78);
    u_axi.expect_write(REG_CONTROL, 32'h0, 4'b1110, OKAY, 0);
    u_axi.expect_read(REG_CONTROL, 32'h1);

    // Read-only and unmapped addresses
    u_axi.expect_write(REG_ID, 32'h0, 4'hF, OKAY, 0);
    u_axi.expect_read(REG_ID, ID_VALUE);
    u_axi.expect_read(12'h00C, 32'h0, '1, SLVERR);
    u_axi.expect_read(12'h01C, 32'h0, '1, SLVERR);
    u_axi.expect_read(12'h028, 32'h0, '1, SLVERR);
    u_axi.expect_read(12'h034, 32'h0, '1, SLVERR);
    u_axi.expect_read(12'hFFC, 32'h0, '1, SLVERR);
    u_axi.expect_write(12'h040, 32'hFFFF_FFFF, 4'hF, SLVERR, 0);
    u_axi.expect_write(12'h800, 32'hFFFF_FFFF, 4'hF, SLVERR, 2);
    u_axi.expect_read(REG_SCRATCH, 32'hDE34_BE78);

    // Writes in every order to SCRATCH, read-only and unmapped words, against a model of SCRATCH
    scratch = 32'hDE34_BE78;
    for (int i = 0; i < 48; i++) begin
      case (random.range(0, 3))
        0:       address = REG_SCRATCH;
        1:       address = REG_ID;
        2:       address = REG_HEADERS_OUT;
        default: address = 12'h03C;
      endcase
      data = random.next();
      strobe = 4'(random.next());
      u_axi.expect_write(address, data, strobe, address == 12'h03C ? SLVERR : OKAY, random.range(0, 2));
      if (address == REG_SCRATCH)
        for (int b = 0; b < 4; b++)
          if (strobe[b])
            scratch[8*b +: 8] = data[8*b +: 8];
      if (random.chance(40))
        u_axi.expect_read(REG_SCRATCH, scratch);
    end
    fork
      u_axi.expect_write(REG_SCRATCH, 32'h0F0F_1234);
      u_axi.expect_read(REG_ID, ID_VALUE);
    join
    u_axi.expect_read(REG_SCRATCH, 32'h0F0F_1234);

    // Counters against the traffic sent
    agents_policy(3, 2, 2, 30, 100);
    egress_mode = EGRESS_RANDOM;
    egress_percent = 50;
    parser_budget = 200;
    parser_enable = 1;

    // Live counters read with the read data held back, so it must not move while it waits
    u_axi.ready_delay = 6;
    last_out = 0;
    while (parser_budget != 0 || parser_id >= 0) begin
      axi_read_value(REG_HEADERS_OUT, value);
      if (value < last_out || value > egress_headers)
        board.error($sformatf("axi: HEADERS_OUT read %0d, after %0d, with %0d headers out", value, last_out,
                              egress_headers));
      last_out = value;
      axi_read_value(REG_EGRESS_STALLS, value);
      if (value > egress_stalls)
        board.error($sformatf("axi: EGRESS_STALLS read %0d with %0d stall cycles so far", value, egress_stalls));
    end
    u_axi.ready_delay = 0;
    wait_drained(4000, "axi counters");
    egress_mode = EGRESS_ALWAYS;
    wait_cycles(8);
    u_axi.expect_read(REG_HEADERS_IN, bench_headers_in);
    u_axi.expect_read(REG_HEADERS_OUT, egress_headers);
    u_axi.expect_read(REG_EGRESS_STALLS, egress_stalls);
    $display("axi: %0d headers in, %0d out, %0d egress stall cycles", bench_headers_in, egress_headers, egress_stalls);
    if (egress_stalls == 0)
      board.error("axi: the counter run had no egress stall");
    u_axi.expect_write(REG_CONTROL, 32'h5);
    u_axi.expect_read(REG_CONTROL, 32'h1);
    u_axi.expect_read(REG_HEADERS_IN, 32'h0);
    u_axi.expect_read(REG_HEADERS_OUT, 32'h0);
    u_axi.expect_read(REG_EGRESS_STALLS, 32'h0);

    // DISPATCH_ENABLE low closes the parser port after the current header
    parser_budget = -1;
    parser_enable = 1;
    wait_cycles(100);
    u_axi.expect_write(REG_CONTROL, 32'h0);
    parser_closed_check = 1;
    wait_cycles(300);
    parser_closed_check = 0;
    if (!prs_valid)
      board.error("axi: parser valid was not held while the port was closed");
    waited = 0;
    do begin
      axi_read_value(REG_STATUS, status);
      waited++;
    end while (!status[3] && waited < 100);
    if (!status[3])
      board.error("axi: STATUS.IDLE never rose with the parser port closed");
    if (board.outstanding != 0)
      board.error("axi: STATUS.IDLE high while headers are still in the block");
    taken = board.accepted_count;
    u_axi.expect_write(REG_CONTROL, 32'h1);
    wait_cycles(100);
    if (board.accepted_count == taken)
      board.error("axi: parser port stayed closed after DISPATCH_ENABLE returned");
    end_traffic(4000, "axi dispatch enable");

    // BIST from AXI
    u_axi.expect_write(REG_CONTROL, 32'h3);
    u_axi.expect_read(REG_CONTROL, 32'h1);
    waited = 0;
    do begin
      axi_read_value(REG_STATUS, status);
      waited++;
    end while (!status[1] && waited < 2000);
    axi_check_bist_pass("BIST from AXI");
  endtask

  // BIST
  task automatic test_bist();
    bit [63:0] status;
    bit [63:0] result;
    int        taken;
    longint    done_seen;

    // TAP and AXI start together, which is one run
    tap_load(IR_BIST_RUN);
    bist_poll_stop = 0;
    fork
      axi_poll_status();
      begin
        fork
          u_tap.shift_dr(64'h1, 1, result);
          begin
            #(95.0);
            u_axi.expect_write(REG_CONTROL, 32'h3);
          end
        join
        tap_wait_bist(40, status);
        if (status[2:0] != 3'b110 || status[42:3] != '0)
          board.error($sformatf("bist: TAP status %h, expected done and pass", status[42:0]));
        wait_cycles(3000);
        bist_poll_stop = 1;
      end
    join
    if (bist_busy_rises != 1 || bist_done_rises != 1)
      board.error($sformatf("bist: TAP and AXI together gave %0d busy and %0d done transitions, expected one run",
                            bist_busy_rises, bist_done_rises));
    axi_check_bist_pass("BIST from TAP and AXI");

    // BIST from AXI in the middle of traffic
    agents_policy(4, 2, 2, 60, 90);
    egress_mode = EGRESS_RANDOM;
    egress_percent = 70;
    parser_enable = 1;
    wait_cycles(800);
    bist_poll_stop = 0;
    fork
      axi_poll_status();
      begin
        u_axi.expect_write(REG_CONTROL, 32'h3);
        while (bist_busy_seen < 0 && cycle < 200000)
          @(posedge core_clk);
        while (bist_done_seen < 0 && cycle < 200000)
          @(posedge core_clk);
        bist_poll_stop = 1;
      end
    join
    done_seen = bist_done_seen;
    if (bist_busy_rises != 1 || bist_done_rises != 1)
      board.error($sformatf("bist: %0d busy and %0d done transitions for one start", bist_busy_rises, bist_done_rises));

    // The port closed while the engines ran, and everything taken before left first
    foreach (beat0_cycles[i])
      if (beat0_cycles[i] > bist_busy_seen && beat0_cycles[i] < done_seen - 20)
        board.error($sformatf("bist: a header was taken at cycle %0d while BIST was busy", beat0_cycles[i]));
    foreach (board.headers[id])
      if (board.headers[id].accepted && board.headers[id].accept_cycle < bist_busy_seen &&
          board.headers[id].left_cycle > done_seen)
        board.error($sformatf("bist: header %0d was still in the block when BIST finished", id));
    axi_check_bist_pass("BIST under traffic");

    taken = board.accepted_count;
    wait_cycles(600);
    if (board.accepted_count == taken)
      board.error("bist: traffic did not resume after BIST");
    end_traffic(6000, "bist");
  endtask

  // HOTSPOT
  // Each round deals one header of each of sources 0 to 15 to one hot processor while every
  // processor keeps its dones. The hot processor then completes them together, so sixteen queue
  // heads in one processor are granted back to back while headers keep arriving for all
  // processors. With fewer than 20 contexts the burst shrinks so that the hot processor still
  // has free contexts. The hot processor moves to another store every round.
  task automatic test_hotspot();
    int hot_list[16] = '{0, 13, 6, 11, 9, 2, 15, 4, 8, 5, 14, 3, 1, 10, 7, 12};
    int heads;
    int hot;
    int last;
    int hot_count;
    int burst_first;
    int burst_last;
    int burst_worst;
    int burst[$];

    start_bound_check = 1;
    burst_worst = 0;
    heads = CONTEXTS >= 20 ? 16 : CONTEXTS - 4;
    agents_policy(1, 1, 1, 4, 100);
    foreach (hot_list[round]) begin
      hot = hot_list[round];
      hold_all(0);
      probe_target(last);
      hold_all(1);
      hot_count = 0;
      for (int k = 0; k < PROCS * heads; k++)
        if (deal_proc((deal_rank(last) + 1 + k) % PROCS) == hot) begin
          source_script.push_back(hot_count);
          hot_count++;
        end
        else
          source_script.push_back(random.range(16, QUEUES - 1));
      source_low = 16;
      parser_enable = 1;
      while (agents[hot].count(JOB_READY) < heads && cycle < 200000)
        @(posedge core_clk);
      source_script.delete();

      // Burst from the hot processor with parser traffic still arriving
      burst.delete();
      for (int c = 0; c < CONTEXTS; c++)
        if (agents[hot].state[c] == JOB_READY && board.headers[agents[hot].header_id[c]].source < 16)
          burst.push_back(agents[hot].header_id[c]);
      if (burst.size() != heads)
        board.error($sformatf("hotspot: processor %0d holds %0d heads of sources 0 to 15, expected %0d", hot,
                              burst.size(), heads));
      agents[hot].in_order = 1;
      agents[hot].release_count = heads;
      wait_cycles(120);
      parser_enable = 0;
      burst_first = 0;
      burst_last = 0;
      foreach (burst[i]) begin
        if (!board.headers[burst[i]].left)
          board.error($sformatf("hotspot: header %0d of processor %0d did not leave with the burst", burst[i], hot));
        else if (burst_first == 0 || board.headers[burst[i]].first_beat_cycle < burst_first)
          burst_first = int'(board.headers[burst[i]].first_beat_cycle);
        if (board.headers[burst[i]].left_cycle > burst_last && board.headers[burst[i]].left)
          burst_last = int'(board.headers[burst[i]].left_cycle);
      end
      $display("hotspot round %0d: %0d heads in processor %0d left within %0d cycles", round, heads, hot,
               burst_last - burst_first + 1);
      if (burst_last - burst_first + 1 > burst_worst)
        burst_worst = burst_last - burst_first + 1;
      agents[hot].in_order = 0;
      hold_all(0);
      wait_drained(4000, "hotspot");
      source_low = 0;
    end
    $display("FIGURE hotspot_burst_cycles %0d", burst_worst);
    end_traffic(2000, "hotspot");
  endtask

  // READ HOLD
  // The processors of the other three stores keep all their contexts, so every header goes to
  // one store, two cycles apart, to its processors in turn. In each case one processor of that
  // store completes HOLD_HEADS queue heads together, so egress reads take its SRAM pair in
  // nearly every cycle, and a lone header of the same processor reaches write-buffer slot 0, 1
  // or 2 meanwhile. For slot 1 a header of the processor before it arrives two cycles earlier.
  // For slot 2 two do, and two heads of the first of them are granted ahead of the burst, which
  // keeps that header in slot 0.
  localparam int HOLD_HEADS = 10;
  localparam int HOLD_CASE_SOURCE = 14;      // case headers, 14 to 16
  localparam int HOLD_LOAD_LOW = 20;         // other headers of the store, 20 to 25
  localparam int HOLD_KEPT_LOW = 26;         // later headers of the slot 2 blocker, 26 to 31
  localparam int HOLD_FULL_LOW = 32;         // headers kept by the other stores, 32 to 63
  localparam int HOLD_FULL_HEADERS = 12 * CONTEXTS;

  function automatic int store_next(int proc, int store);
    int next;
    next = deal_next(proc);
    while (next / 4 != store)
      next = deal_next(next);
    return next;
  endfunction

  task automatic send_scripted(int count, int limit, string where);
    int waited;
    parser_budget = count;
    parser_enable = 1;
    waited = 0;
    while ((parser_budget != 0 || parser_id >= 0) && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    parser_enable = 0;
    parser_budget = -1;
    if (waited >= limit)
      board.error($sformatf("%s: %0d scripted headers not taken in %0d cycles", where, count, limit));
    source_script.delete();
  endtask

  // Every header in the block is finished and kept by its processor, and egress is idle.
  task automatic wait_held(int limit, string where);
    int waited;
    waited = 0;
    while ((count_ready() != board.outstanding || egr_valid) && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (waited >= limit)
      board.error($sformatf("%s: %0d headers outstanding, %0d kept, after %0d cycles", where,
                            board.outstanding, count_ready(), limit));
  endtask

  task automatic wait_outstanding(int count, int limit, string where);
    int waited;
    waited = 0;
    while ((board.outstanding > count || egr_valid) && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (waited >= limit)
      board.error($sformatf("%s: %0d headers outstanding after %0d cycles, %0d expected", where,
                            board.outstanding, limit, count));
  endtask

  task automatic read_hold_case(int store, int watched, int slot, inout int last);
    string  where;
    int     first;
    int     blocker;
    int     proc;
    int     heads;
    int     blocker_heads;
    int     count;
    int     first_id;
    int     id;
    int     dones_before;
    int     dones_now;
    int     waited;
    int     delay;
    int     offset;
    int     chosen;
    longint free_from[STORE_BUFFER_HEADERS];

    where = $sformatf("read_hold: processor %0d slot %0d", watched, slot);
    first = 4 * store + (watched % 4 - slot + 4) % 4;
    blocker = slot == 2 ? first : -1;

    // Queue heads for the burst, dealt so that the next header goes to the first case processor
    for (int p = 4 * store; p < 4 * store + 4; p++) begin
      agents[p].hold_done = p == watched || p == blocker;
      agents[p].release_count = 0;
    end
    heads = 0;
    blocker_heads = 0;
    count = 0;
    proc = last;
    do begin
      proc = store_next(proc, store);
      count++;
      if (proc == watched) begin
        source_script.push_back((slot == 2 ? 2 : 0) + heads);
        heads++;
      end
      else if (proc == blocker && blocker_heads < 2) begin
        source_script.push_back(blocker_heads);
        blocker_heads++;
      end
      else if (proc == blocker)
        source_script.push_back(random.range(HOLD_KEPT_LOW, HOLD_FULL_LOW - 1));
      else
        source_script.push_back(random.range(HOLD_LOAD_LOW, HOLD_KEPT_LOW - 1));
    end while (heads < HOLD_HEADS || store_next(proc, store) != first);
    send_scripted(count, 1000, where);
    wait_held(1000, where);
    for (int p = 4 * store; p < 4 * store + 4; p++)
      agents[p].hold_done = 1;

    // Burst, and the case headers from the cycle after the first done
    agents[watched].in_order = 1;
    agents[watched].release_count = HOLD_HEADS;
    dones_before = agents[watched].dones;
    if (blocker >= 0) begin
      agents[blocker].in_order = 1;
      agents[blocker].release_count = 2;
      dones_before += agents[blocker].dones;
    end
    waited = 0;
    do begin
      @(posedge core_clk);
      waited++;
      dones_now = agents[watched].dones + (blocker >= 0 ? agents[blocker].dones : 0);
    end while (dones_now == dones_before && waited < 100);
    first_id = board.headers.size();
    for (int i = 0; i <= slot; i++)
      source_script.push_back(HOLD_CASE_SOURCE + i);
    send_scripted(slot + 1, 100, where);
    id = first_id + slot;
    waited = 0;
    while ((id >= board.headers.size() || board.headers[id].proc < 0) && waited < 300) begin
      @(posedge core_clk);
      waited++;
    end
    wait_cycles(20);

    // Start bound, and the slot of each case header. A header holds the lowest free slot from
    // beat 0 on the store's bus, one cycle after the parser port in a west store and two in an
    // east one, until its beat 1 issues two cycles before its start. Unblocked, the start comes
    // 5 cycles after beat 0 on the bus.
    if (id >= board.headers.size() || board.headers[id].proc != watched) begin
      board.error($sformatf("%s: its header was not started in %0d cycles", where, waited));
    end
    else begin
      offset = 1 + store % 2;
      delay = int'(board.headers[id].start_cycle - board.headers[id].accept_cycle);
      if (delay > START_LIMIT)
        board.error($sformatf("%s: start %0d cycles after beat 0, limit %0d", where, delay, START_LIMIT));
      if (delay < 5 + offset + 4)
        board.error($sformatf("%s: start %0d cycles after beat 0, so the write lost fewer than the 4 cycles that raise read_hold",
                              where, delay));
      for (int j = 0; j < STORE_BUFFER_HEADERS; j++)
        free_from[j] = 0;
      chosen = -1;
      for (int i = first_id; i <= id; i++) begin
        chosen = -1;
        for (int j = STORE_BUFFER_HEADERS - 1; j >= 0; j--)
          if (free_from[j] <= board.headers[i].accept_cycle)
            chosen = j;
        if (board.headers[i].proc / 4 != store || chosen < 0) begin
          board.error($sformatf("%s: case header %0d not started in the store or found no slot", where, i));
          break;
        end
        free_from[chosen] = board.headers[i].start_cycle - 1 - offset;
      end
      if (chosen != slot)
        board.error($sformatf("%s: the header took slot %0d", where, chosen));
      $display("%s: start %0d cycles after beat 0", where, delay);
    end

    for (int p = 4 * store; p < 4 * store + 4; p++) begin
      agents[p].hold_done = 0;
      agents[p].in_order = 0;
    end
    wait_outstanding(HOLD_FULL_HEADERS, 2000, where);
    last = watched;
  endtask

  task automatic test_read_hold();
    bit [PROCS-1:0] full_set;
    int             last;
    int             waited;
    bit             full;

    agents_policy(1, 1, 1, 4, 100);
    for (int store = 0; store < 4; store++) begin
      hold_all(0);
      probe_target(last);
      full_set = ~(PROCS'(16'hF) << (4 * store));
      for (int p = 0; p < PROCS; p++)
        agents[p].hold_done = full_set[p];
      script_sources(last, (CONTEXTS + 4) * PROCS, full_set, HOLD_FULL_LOW, QUEUES - 1, HOLD_LOAD_LOW, HOLD_KEPT_LOW - 1);
      parser_enable = 1;
      waited = 0;
      do begin
        @(posedge core_clk);
        waited++;
        full = 1;
        for (int p = 0; p < PROCS; p++)
          if (full_set[p] && agents[p].active < CONTEXTS)
            full = 0;
      end while (!full && waited < 3000);
      parser_enable = 0;
      while (parser_id >= 0)
        @(posedge core_clk);
      source_script.delete();
      if (!full)
        board.error($sformatf("read_hold: the processors outside store %0d did not fill their contexts", store));
      wait_outstanding(HOLD_FULL_HEADERS, 1000, "read_hold fill");
      wait_held(200, "read_hold fill");
      last = board.headers[board.headers.size() - 1].proc;

      for (int index = 0; index < 4; index++)
        for (int slot = 0; slot < STORE_BUFFER_HEADERS; slot++)
          read_hold_case(store, 4 * store + index, slot, last);
    end
    end_traffic(4000, "read_hold");
  endtask

  // MAIN
  initial begin
    int watchdog_us;

    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    board = new();
    random = new(64'(seed) * 64'h1_0000_0001);
    for (int p = 0; p < PROCS; p++)
      agents[p] = new(p, board, 64'(seed) + 64'h77);
    u_axi.random_state = seed * 32'h9E37_79B1 + 32'h1234;
    u_tap.random_state = seed * 32'h85EB_CA6B + 32'h5678;

    // Power-on reset of all three domains
    core_rst_n = 1;
    axi_rst_n = 1;
    trst_n = 1;
    prs_valid = 0;
    prs_data = '0;
    prs_last = 0;
    prs_source = '0;
    prs_length = '0;
    prs_meta = '0;
    proc_start_ready = '0;
    proc_req_valid = '0;
    proc_req_write = '0;
    proc_req_context = '0;
    proc_req_word = '0;
    proc_req_data = '0;
    proc_done_valid = '0;
    proc_done_context = '0;
    egr_ready = 1;
    scan_en = 0;
    scan_in = '0;
    #(0.1);
    core_rst_n = 0;
    axi_rst_n = 0;
    u_tap.set_trst(0);

    case (test)
      "workload":     watchdog_us = 12;
      "order":        watchdog_us = 14;
      "late_write":   watchdog_us = 24;
      "dealing":      watchdog_us = 10;
      "latency":      watchdog_us = 10;
      "resets":       watchdog_us = 14;
      "backpressure": watchdog_us = 12;
      "tap":          watchdog_us = 30;
      "axi":          watchdog_us = 16;
      "bist":         watchdog_us = 30;
      "hotspot":      watchdog_us = 32;
      "read_hold":    watchdog_us = 40;
      default: begin
        board.error($sformatf("unknown test %s", test));
        watchdog_us = 1;
      end
    endcase
    fork
      begin
        #(watchdog_us * 1000.0);
        board.error($sformatf("watchdog: run %s still going after %0d us", test, watchdog_us));
        finish_run();
      end
    join_none

    #(40.0);
    u_tap.set_trst(1);
    axi_rst_n = 1;
    #(20.0);
    @(posedge core_clk);
    #(0.3);
    core_rst_n = 1;
    wait_cycles(20);

    case (test)
      "workload":     test_workload();
      "order":        test_order();
      "late_write":   test_late_write();
      "dealing":      test_dealing();
      "latency":      test_latency();
      "resets":       test_resets();
      "backpressure": test_backpressure();
      "tap":          test_tap();
      "axi":          test_axi();
      "bist":         test_bist();
      "hotspot":      test_hotspot();
      "read_hold":    test_read_hold();
      default: ;
    endcase
    finish_run();
  end

endmodule

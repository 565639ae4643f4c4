// Unit testbench of the dispatcher against a model of the parser, stores and egress frees.
`timescale 1ns/1ps

module dispatcher_tb;
  import torgau_pkg::*;

  localparam int MAX_HEADERS = 8192;
  localparam int STALE = 6;               // cycles a credit or free may take to reach the choice

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  longint cycle = 0;

  always #0.5555 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // DUT
  logic                    prs_valid;
  logic                    prs_ready;
  logic [BEAT_BITS-1:0]    prs_data;
  logic                    prs_last;
  logic [SOURCE_BITS-1:0]  prs_source;
  logic [LENGTH_BITS-1:0]  prs_length;
  logic [META_BITS-1:0]    prs_meta;
  logic                    dsp_valid;
  logic                    dsp_last;
  logic [PROC_BITS-1:0]    dsp_proc;
  logic [CONTEXT_BITS-1:0] dsp_context;
  logic [SOURCE_BITS-1:0]  dsp_queue;
  logic [BEAT_BITS-1:0]    dsp_data;
  logic [STORES-1:0]       dsp_credit;
  logic                    app_valid;
  logic [SOURCE_BITS-1:0]  app_queue;
  logic [SLOT_BITS-1:0]    app_slot;
  logic [LENGTH_BITS-1:0]  app_length;
  logic [META_BITS-1:0]    app_meta;
  logic                    free_valid;
  logic [SLOT_BITS-1:0]    free_slot;
  logic                    hold;
  logic                    idle;
  logic                    header_in;

  dispatcher dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .prs_valid   (prs_valid),
    .prs_ready   (prs_ready),
    .prs_data    (prs_data),
    .prs_last    (prs_last),
    .prs_source  (prs_source),
    .prs_length  (prs_length),
    .prs_meta    (prs_meta),
    .dsp_valid   (dsp_valid),
    .dsp_last    (dsp_last),
    .dsp_proc    (dsp_proc),
    .dsp_context (dsp_context),
    .dsp_queue   (dsp_queue),
    .dsp_data    (dsp_data),
    .dsp_credit  (dsp_credit),
    .app_valid   (app_valid),
    .app_queue   (app_queue),
    .app_slot    (app_slot),
    .app_length  (app_length),
    .app_meta    (app_meta),
    .free_valid  (free_valid),
    .free_slot   (free_slot),
    .hold        (hold),
    .idle        (idle),
    .header_in   (header_in)
  );

  // MODEL STATE
  logic [2*BEAT_BITS-1:0]  header_data   [MAX_HEADERS];
  logic [SOURCE_BITS-1:0]  header_source [MAX_HEADERS];
  logic [LENGTH_BITS-1:0]  header_length [MAX_HEADERS];
  logic [META_BITS-1:0]    header_meta   [MAX_HEADERS];
  bit                      allocated     [SLOTS];
  longint                  freed_at      [SLOTS];
  longint                  free_due      [SLOTS];
  int                      credit_pool   [STORES];     // credits the dispatcher holds, counted as it registers them
  int                      credit_queue  [STORES];     // credit pulses still to send
  longint                  credit_due    [STORES][$];
  longint                  ineligible_at [PROCS];
  longint                  credit_seen_at [STORES];
  int                      dealt         [PROCS];
  int errors = 0;
  int offered = 0;                        // headers the parser has started
  int headers_in = 0;
  int valid_percent = 100;
  int credit_delay = 4;
  int free_min = 20;
  int free_max = 60;
  int header_budget = 0;
  int free_filter = -1;                   // free only this processor's slots, or all
  bit exact_order = 1'b0;
  int last_position = -1;

  task automatic fail(input string what);
    $display("BENCH FAIL cycle %0d: %s", cycle, what);
    errors++;
  endtask

  function automatic int position_of(input int proc);
    return 4 * (proc % 4) + proc / 4;
  endfunction

  function automatic int allocated_count(input int proc);
    int count;
    count = 0;
    for (int c = 0; c < CONTEXTS; c++) begin
      count += int'(allocated[proc * 32 + c]);
    end
    return count;
  endfunction

  function automatic int allocated_count_all();
    int count;
    count = 0;
    for (int p = 0; p < PROCS; p++) begin
      count += allocated_count(p);
    end
    return count;
  endfunction

  // PARSER
  // Valid is held with stable data until the beat is taken.
  int beat = 0;

  task automatic offer(input int header, input int which);
    prs_valid <= 1'b1;
    prs_last <= which == 1;
    prs_data <= header_data[header][which * BEAT_BITS +: BEAT_BITS];
    prs_source <= (which == 0) ? header_source[header] : SOURCE_BITS'($urandom);
    prs_length <= (which == 0) ? header_length[header] : LENGTH_BITS'($urandom);
    prs_meta <= (which == 0) ? header_meta[header] : $urandom;
  endtask

  always @(posedge clk) begin
    if (!rst_n) begin
      prs_valid <= 1'b0;
      beat = 0;
    end else begin
      bit taken;
      taken = prs_valid & prs_ready;
      if (taken) begin
        if (beat == 1) begin
          offered++;
          beat = 0;
        end else begin
          beat = 1;
        end
      end
      if (taken || !prs_valid) begin
        if ((beat == 1 || offered < header_budget) && $urandom_range(99) < valid_percent) begin
          if (beat == 0) begin
            for (int w = 0; w < 2 * BEAT_BITS / 32; w++) begin
              header_data[offered][w * 32 +: 32] = $urandom;
            end
            header_source[offered] = SOURCE_BITS'($urandom);
            header_length[offered] = LENGTH_BITS'($urandom);
            header_meta[offered] = $urandom;
          end
          offer(offered, beat);
        end else begin
          prs_valid <= 1'b0;
        end
      end
    end
  end

  // DISPATCH BUS AND APPEND
  bit                      expect_beat;
  bit                      expect_last;
  int                      expect_header;
  logic [PROC_BITS-1:0]    header_proc;
  logic [CONTEXT_BITS-1:0] header_context;
  bit                      append_due;    // beat 0 was on the bus in the cycle before
  int                      append_header;
  logic [SLOT_BITS-1:0]    append_slot;

  always @(posedge clk) begin
    if (!rst_n) begin
      expect_beat <= 1'b0;
      append_due <= 1'b0;
    end else begin
      if (dsp_valid != expect_beat) begin
        fail($sformatf("dsp_valid %0b, expected %0b", dsp_valid, expect_beat));
      end
      if (app_valid != append_due) begin
        fail($sformatf("app_valid %0b, expected %0b one cycle after beat 0 on the bus", app_valid, append_due));
      end
      if (app_valid && append_due && (app_slot != append_slot || app_queue != header_source[append_header] || app_length != header_length[append_header] || app_meta != header_meta[append_header])) begin
        fail($sformatf("append of header %0d does not match its beat 0", append_header));
      end
      append_due <= expect_beat && !expect_last;
      append_header <= expect_header;
      append_slot <= SLOT_BITS'(int'(dsp_proc) * 32 + int'(dsp_context));
      if (dsp_valid && expect_beat) begin
        if (dsp_last != expect_last) begin
          fail("dsp_last wrong");
        end
        if (dsp_data != header_data[expect_header][int'(expect_last) * BEAT_BITS +: BEAT_BITS]) begin
          fail($sformatf("header %0d beat %0d data mismatch", expect_header, expect_last));
        end
        if (dsp_queue != header_source[expect_header]) begin
          fail("dsp_queue is not the header source");
        end
        if (!expect_last) begin
          check_target();
          header_proc = dsp_proc;
          header_context = dsp_context;
        end else if (dsp_proc != header_proc || dsp_context != header_context) begin
          fail("beat 1 target differs from beat 0");
        end else begin
          credit_due[int'(dsp_proc) / 4].push_back(cycle + credit_delay);
        end
      end
      expect_beat <= prs_valid & prs_ready;
      expect_last <= prs_last;
      expect_header <= offered;
    end
  end

  // Target rules: round robin in dealing order over processors with a free
  // context and a credit, lowest free context, credits honoured.
  task automatic check_target();
    int proc;
    int slot;
    int store;
    longint chosen_at;
    proc = int'(dsp_proc);
    slot = proc * 32 + int'(dsp_context);
    store = proc / 4;
    chosen_at = cycle - 1;
    if (int'(dsp_context) >= CONTEXTS || allocated[slot]) begin
      fail($sformatf("slot %0d dealt while allocated or out of range", slot));
    end
    for (int c = 0; c < int'(dsp_context); c++) begin
      if (!allocated[proc * 32 + c] && freed_at[proc * 32 + c] < chosen_at - STALE) begin
        fail($sformatf("processor %0d context %0d dealt while context %0d was free", proc, dsp_context, c));
      end
    end
    if (credit_pool[store] <= 0) begin
      fail($sformatf("store %0d dealt a header without a credit", store));
    end
    if (last_position >= 0) begin
      for (int step = 1; step < 16; step++) begin
        int position;
        int skipped;
        position = (last_position + step) % 16;
        if (position == position_of(proc)) begin
          break;
        end
        skipped = 4 * (position % 4) + position / 4;
        if (ineligible_at[skipped] < chosen_at - STALE) begin
          fail($sformatf("processor %0d skipped for %0d with a free context and a credit", skipped, proc));
        end
        if (exact_order) begin
          fail($sformatf("processor %0d skipped for %0d in the exact-order phase", skipped, proc));
        end
      end
    end
    last_position = position_of(proc);
    allocated[slot] = 1'b1;
    credit_pool[store]--;
    if (credit_pool[store] - int'(credit_seen_at[store] == cycle) <= 0) begin
      for (int p = 4 * store; p < 4 * store + 4; p++) begin
        ineligible_at[p] = cycle;
      end
    end
    if (allocated_count(proc) >= CONTEXTS) begin
      ineligible_at[proc] = cycle;
    end
    dealt[proc]++;
    free_due[slot] = cycle + $urandom_range(free_min, free_max);
  endtask

  // STORES
  // Initial credits after reset, then one back a fixed time after each beat 1.
  always @(posedge clk) begin
    if (!rst_n) begin
      dsp_credit <= '0;
    end else begin
      for (int s = 0; s < STORES; s++) begin
        if (credit_due[s].size() > 0 && credit_due[s][0] <= cycle) begin
          void'(credit_due[s].pop_front());
          credit_queue[s]++;
        end
        dsp_credit[s] <= credit_queue[s] > 0;
        if (credit_queue[s] > 0) begin
          credit_queue[s]--;
        end
      end
    end
  end

  // EGRESS FREES
  always @(posedge clk) begin
    if (!rst_n) begin
      free_valid <= 1'b0;
    end else begin
      int pick;
      pick = -1;
      for (int s = 0; s < SLOTS; s++) begin
        if (allocated[s] && free_due[s] <= cycle && (free_filter < 0 || s / 32 == free_filter) && (pick < 0 || free_due[s] < free_due[pick])) begin
          pick = s;
        end
      end
      free_valid <= pick >= 0;
      if (pick >= 0) begin
        free_slot <= SLOT_BITS'(pick);
        allocated[pick] = 1'b0;
        freed_at[pick] = cycle;
      end
    end
  end

  // ELIGIBILITY HISTORY
  // Sampled at the falling edge, before the credit pulse of this cycle is
  // counted, which matches the counts the dispatcher chooses from.
  always @(negedge clk) begin
    for (int p = 0; p < PROCS; p++) begin
      if (allocated_count(p) >= CONTEXTS || credit_pool[p / 4] <= 0 || !rst_n) begin
        ineligible_at[p] = cycle;
      end
    end
    for (int s = 0; s < STORES; s++) begin
      if (rst_n && dsp_credit[s]) begin
        credit_pool[s]++;
        credit_seen_at[s] = cycle;
      end
    end
  end

  // STATUS
  int half_taken = 0;
  int hold_cycles = 0;
  bit second_taken;

  always @(posedge clk) begin
    if (!rst_n) begin
      half_taken = 0;
      hold_cycles = 0;
      second_taken = 1'b0;
      if (prs_ready) begin
        fail("prs_ready high in reset");
      end
    end else begin
      if (header_in) begin
        headers_in++;
      end
      if (header_in != second_taken) begin
        fail($sformatf("header_in %0b, expected %0b", header_in, second_taken));
      end
      if (idle) begin
        for (int s = 0; s < SLOTS; s++) begin
          if (allocated[s]) begin
            fail($sformatf("idle with slot %0d allocated", s));
            break;
          end
        end
        if (half_taken != 0) begin
          fail("idle with a header half taken");
        end
      end
      if (hold_cycles >= 1 && prs_valid && prs_ready && !prs_last) begin
        fail("beat 0 taken while hold was high");
      end
      hold_cycles = hold ? hold_cycles + 1 : 0;
      second_taken = prs_valid & prs_ready & prs_last;
      if (prs_valid && prs_ready) begin
        half_taken = prs_last ? 0 : 1;
      end
    end
  end

  // PHASES
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_offered(input int limit);
    int waited;
    waited = 0;
    while (offered < header_budget && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (offered < header_budget) begin
      fail($sformatf("stalled: %0d of %0d headers taken", offered, header_budget));
    end
  endtask

  task automatic reschedule_frees();
    for (int s = 0; s < SLOTS; s++) begin
      free_due[s] = cycle + $urandom_range(free_min, free_max);
    end
  endtask

  task automatic start_reset();
    rst_n <= 1'b0;
    wait_cycles(3);
    for (int s = 0; s < SLOTS; s++) begin
      allocated[s] = 1'b0;
      freed_at[s] = -1000;
    end
    for (int s = 0; s < STORES; s++) begin
      credit_pool[s] = 0;
      credit_due[s].delete();
      credit_queue[s] = 0;
    end
    last_position = -1;
    header_budget = offered;
    rst_n <= 1'b1;
    wait_cycles(4);
    for (int s = 0; s < STORES; s++) begin
      credit_queue[s] = WB_HEADERS;
    end
  endtask

  initial begin
    longint start;
    int start_headers;
    real rate;

    hold = 1'b0;
    for (int s = 0; s < SLOTS; s++) begin
      freed_at[s] = -1000;
    end
    for (int p = 0; p < PROCS; p++) begin
      ineligible_at[p] = 0;
      dealt[p] = 0;
    end
    start_reset();

    // Exact dealing order at full rate while every processor is eligible
    exact_order = 1'b1;
    header_budget = 48;
    wait_offered(400);
    exact_order = 1'b0;
    for (int p = 0; p < PROCS; p++) begin
      if (dealt[p] != 3) begin
        fail($sformatf("processor %0d dealt %0d of the first 48 headers, expected 3", p, dealt[p]));
      end
    end

    // Sustained rate, parser always valid
    header_budget = 100000;
    start = cycle;
    start_headers = headers_in;
    wait_cycles(400);
    rate = real'(headers_in - start_headers) / 400.0;
    $display("stream: %0.3f headers per cycle, %0.1f headers per us at 900 MHz", rate, rate * 900.0);
    if (rate < 0.5) begin
      fail("sustained rate below one header every two cycles");
    end
    header_budget = offered + 1;
    wait_offered(100);

    // Contexts run out: frees are slow, so processors are masked and dealt again
    free_min = 300;
    free_max = 900;
    valid_percent = 90;
    header_budget = offered + 1500;
    wait_offered(30000);
    $display("contexts scarce: %0d headers in all", offered);

    // Credits run out: stores return credits slowly
    free_min = 10;
    free_max = 40;
    credit_delay = 30;
    valid_percent = 70;
    header_budget = offered + 600;
    wait_offered(30000);
    $display("credits scarce: %0d headers in all", offered);
    credit_delay = 4;

    // One processor alone: every context is dealt, then only processor 7
    // gets contexts back and must take every header without a double deal
    free_min = 1000000;
    free_max = 1000000;
    header_budget = offered + 100000;
    start = cycle;
    start_headers = -1;
    while (offered != start_headers && cycle - start < 5000) begin
      start_headers = offered;
      wait_cycles(50);
    end
    if (offered != start_headers || allocated_count_all() != SLOTS * CONTEXTS / 32 || !prs_valid || prs_ready) begin
      fail("dispatcher not stalled with every context dealt");
    end
    free_min = 0;
    free_max = 20;
    free_filter = 7;
    reschedule_frees();
    wait_cycles(300);
    for (int p = 0; p < PROCS; p++) begin
      dealt[p] = 0;
    end
    start_headers = offered;
    wait_cycles(300);
    $display("one processor: %0d headers to processor 7 in 300 cycles, %0d elsewhere", dealt[7], offered - start_headers - dealt[7]);
    if (dealt[7] < 50 || offered - start_headers - dealt[7] > 1) begin
      fail("processor 7 alone did not take the headers");
    end
    free_filter = -1;
    free_min = 10;
    free_max = 40;
    reschedule_frees();
    header_budget = offered + 1;
    wait_offered(500);

    // Hold: the current header finishes, nothing new, then idle once all are freed
    valid_percent = 100;
    header_budget = offered + 1000;
    wait_cycles(21);
    hold = 1'b1;
    start = cycle;
    while (allocated_count_all() != 0 && cycle - start < 3000) begin
      wait_cycles(1);
    end
    wait_cycles(8);
    if (!idle) begin
      fail("not idle 8 cycles after every context was freed under hold");
    end
    hold = 1'b0;
    wait_cycles(50);
    if (idle) begin
      fail("still idle with headers dealt after hold fell");
    end
    header_budget = offered + 1;
    wait_offered(200);

    // Lone headers from an empty map: idle must fall with each beat 0 and stay low until its
    // context is freed, although the map takes the header two cycles late
    for (int lone = 0; lone < 4; lone++) begin
      wait_cycles(60);
      if (!idle) begin
        fail("not idle with every context freed");
      end
      header_budget = offered + 1;
      wait_offered(200);
    end

    // Reset in mid-traffic, then an access right after release
    valid_percent = 100;
    header_budget = offered + 200;
    wait_cycles(37);
    start_reset();
    header_budget = offered + 100;
    wait_offered(2000);
    $display("after reset: %0d headers in all", offered);

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #300000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule

// Unit testbench of the context store, with models of the dispatcher, processors and tracker around it.
`timescale 1ns/1ps
module context_store_tb;
  import torgau_pkg::*;

  localparam int P = PROCS_PER_STORE;
  localparam int HEADER_BITS = 2 * BEAT_BITS;
  localparam int RATE_HELD = CONTEXTS > 24 ? 24 : CONTEXTS - 1;   // finished contexts in the rate run

  // Context states
  localparam int FREE = 0;
  localparam int SENT = 1;
  localparam int STARTED = 2;
  localparam int DONE_SENT = 3;
  localparam int COMPLETED = 4;
  localparam int LEAVING = 5;

  // CLOCK AND RUN OPTIONS
  real   period_ns = 1.111;
  string test = "traffic";
  int    east = 0;
  int    seed = 1;
  logic  clk = 1'b0;

  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("east=%d", east));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($urandom(seed));
    forever #(period_ns / 2.0) clk = !clk;
  end

  // DESIGN
  logic                            core_rst_n;
  logic [1:0]                      store_id;
  logic                            ret_east;
  logic [P-1:0]                    proc_start_valid;
  logic [P-1:0]                    proc_start_ready;
  logic [P*CONTEXT_BITS-1:0]       proc_start_context;
  logic [P-1:0]                    proc_req_valid;
  logic [P-1:0]                    proc_req_ready;
  logic [P-1:0]                    proc_req_write;
  logic [P*CONTEXT_BITS-1:0]       proc_req_context;
  logic [P*2-1:0]                  proc_req_word;
  logic [P*WORD_BITS-1:0]          proc_req_data;
  logic [P-1:0]                    proc_rsp_valid;
  logic [P*WORD_BITS-1:0]          proc_rsp_data;
  logic [P-1:0]                    proc_done_valid;
  logic [P-1:0]                    proc_done_ready;
  logic [P*CONTEXT_BITS-1:0]       proc_done_context;
  logic                            dsp_in_valid;
  logic                            dsp_in_last;
  logic [PROC_BITS-1:0]            dsp_in_proc;
  logic [CONTEXT_BITS-1:0]         dsp_in_context;
  logic [SOURCE_BITS-1:0]          dsp_in_queue;
  logic [BEAT_BITS-1:0]            dsp_in_data;
  logic                            dsp_out_valid;
  logic                            dsp_out_last;
  logic [PROC_BITS-1:0]            dsp_out_proc;
  logic [CONTEXT_BITS-1:0]         dsp_out_context;
  logic [SOURCE_BITS-1:0]          dsp_out_queue;
  logic [BEAT_BITS-1:0]            dsp_out_data;
  logic                            dsp_credit;
  logic [P-1:0]                    cmp_valid;
  logic [P*CONTEXT_BITS-1:0]       cmp_context;
  logic [P*SOURCE_BITS-1:0]        cmp_queue;
  logic                            erq_valid;
  logic [1:0]                      erq_proc;
  logic [CONTEXT_BITS-1:0]         erq_context;
  logic [P-1:0]                    read_hold;
  logic                            ret_in_valid;
  logic                            ret_in_last;
  logic [BEAT_BITS-1:0]            ret_in_data;
  logic                            ret_out_valid;
  logic                            ret_out_last;
  logic [BEAT_BITS-1:0]            ret_out_data;
  logic                            scan_en;
  logic                            test_mode;
  logic [STORE_CHAINS-1:0]         scan_in;
  logic [STORE_CHAINS-1:0]         scan_out;
  logic                            bist_start;
  logic                            bist_done;
  logic [2*P-1:0]                  bist_fail;

  context_store dut (.*, .core_clk(clk));

  // BENCH STATE
  int unsigned     cycle;
  int              errors;
  logic [HEADER_BITS-1:0] header [P][32];
  int              state     [P][32];
  int              queue_of  [P][32];
  int              done_cycle[P][32];
  int              sent_cycle[P][32];
  int              start_order[P][$];
  int              started    [P][$];
  int              ready_list[$];            // p*32+c, completed and waiting for egress
  int              held_list[$];             // completed, kept back by the directed tests

  // Run controls
  bit              auto_dispatch;
  int              dispatch_gap;             // cycles from one beat 0 to the next
  int              dispatch_proc_mask;
  bit              dispatch_any_proc;
  int              dispatch_limit;
  bit              auto_egress;
  bit              hold_completions;
  bit              proc_auto   [P];
  int              proc_ops_max[P];
  bit              foreign_beats;
  bit              beat1_bubbles;
  bit              west_traffic;
  bit              check_credit_stall;
  bit              starts_always_ready;

  // Counters
  int              headers_sent;
  int              headers_left;
  int              credit_stalls;
  int              fewest_spare = WB_HEADERS;
  int              hold_cycles;
  int              max_completion_lag;
  int              max_start_lag;
  int              hold_fall_cycle[P];
  int              cmp_seen_cycle[P][32];
  int              credits_seen;
  bit              last_hold[P];
  int              responses_checked;
  int              beats_checked;
  int              west_beats_checked;

  // Dispatcher
  int              credit_usable[$];         // cycle from which each returned credit can be used
  int              credits_used;
  int              beat1_proc;
  int              beat1_context;
  bit              beat1_due;
  int              last_beat0;
  int              rr_proc;

  // Processors
  bit              req_pending [P];
  bit              req_write   [P];
  int              req_context [P];
  int              req_word    [P];
  logic [WORD_BITS-1:0] req_data [P];
  logic [WORD_BITS-1:0] rsp_expect[P][$];
  bit              done_pending[P];
  int              done_ctx    [P];
  int              work_ctx    [P];
  int              ops_left    [P];

  // Tracker
  bit              grant_next;
  int              grant_slot;               // p*32+c, or -1 for a west-neighbour header
  int              last_grant;
  logic [P-1:0]    hold_q;                   // read_hold one cycle earlier, as the arbiter sees it
  int              expect_cycle[$];
  logic [BEAT_BITS-1:0] expect_data[$];
  bit              expect_last[$];
  int              expect_slot[$];
  logic [BEAT_BITS-1:0] west_beats[$];
  int              west_cycle[$];
  bit              west_last[$];

  // read_hold case: scripted beat 0s every two cycles from hold_base, reads of other processors
  // at hold_base and every two cycles on, then back-to-back reads of hold_proc
  bit              hold_case;
  int              hold_base;
  int              hold_proc;
  int              hold_dispatch[$];         // processors of the beat 0s
  int              hold_beat0s;
  int              hold_other_reads[$];      // slots p*32+c
  int              hold_reads[$];            // slots of hold_proc
  int              hold_target;              // context of the watched header
  int              hold_target_cycle;        // its beat 0
  int              hold_start_cycle;
  bit [P-1:0]      hold_pair_busy[int];      // pairs taken by egress reads, by cycle
  int              hold_older_proc[$];       // older headers of other processors
  int              hold_older_ready[$];
  int              hold_older_beats[$];
  int              hold_lost;
  int              hold_beats_written;
  int              hold_rise;                // cycle in which read_hold must be high
  int              hold_beat1_cycle;
  int              hold_seen;                // cycle in which read_hold was first seen high
  int              hold_early;               // processor of a beat 0 sent after the third lost cycle
  int              hold_late[$];             // processors of beat 0s sent after that cycle
  int              hold_late_offset[$];

  // Feedthrough
  logic            last_dsp_valid;
  logic [1+PROC_BITS+CONTEXT_BITS+SOURCE_BITS+BEAT_BITS-1:0] last_dsp;

  function automatic logic [HEADER_BITS-1:0] random_header();
    logic [HEADER_BITS-1:0] value;
    for (int i = 0; i < HEADER_BITS / 32; i++) begin
      value[i*32 +: 32] = $urandom;
    end
    return value;
  endfunction

  function automatic logic [WORD_BITS-1:0] random_word();
    logic [WORD_BITS-1:0] value;
    for (int i = 0; i < WORD_BITS / 32; i++) begin
      value[i*32 +: 32] = $urandom;
    end
    return value;
  endfunction

  function automatic logic [BEAT_BITS-1:0] random_word_pair();
    return {random_word(), random_word()};
  endfunction

  // Word w of a header: A[2c] is bits 255:0, B[2c] 511:256, A[2c+1] 767:512, B[2c+1] 1023:768
  function automatic int word_offset(int word);
    return word * WORD_BITS;
  endfunction

  function automatic void fail(string message);
    $display("ERROR cycle %0d: %s", cycle, message);
    errors++;
  endfunction

  function automatic int free_context(int p);
    for (int c = 0; c < CONTEXTS; c++) begin
      if (state[p][c] == FREE) return c;
    end
    return -1;
  endfunction

  function automatic int usable_credits();
    int count;
    count = 0;
    foreach (credit_usable[i]) begin
      if (credit_usable[i] <= int'(cycle)) count++;
    end
    return count - credits_used;
  endfunction

  // OBSERVE OUTPUTS OF THIS CYCLE
  task automatic observe();
    // A credit pulse in cycle k is counted at its end, the next target is chosen in k+1, and
    // the header is on the bus in k+3, one cycle later again for the far store
    if (dsp_credit) begin
      credit_usable.push_back(int'(cycle) + 3 + east);
      credits_seen++;
    end

    // Feedthrough
    if (dsp_out_valid !== last_dsp_valid) begin
      fail("dispatch feedthrough valid");
    end else if (last_dsp_valid && {dsp_out_last, dsp_out_proc, dsp_out_context, dsp_out_queue, dsp_out_data} !== last_dsp) begin
      fail("dispatch feedthrough data");
    end

    for (int p = 0; p < P; p++) begin
      if (read_hold[p]) hold_cycles++;
      if (!read_hold[p] && last_hold[p] && hold_fall_cycle[p] < 0) hold_fall_cycle[p] = int'(cycle);
      last_hold[p] = read_hold[p];

      // Responses
      if (proc_rsp_valid[p]) begin
        if (rsp_expect[p].size() == 0) begin
          fail($sformatf("processor %0d response without a read", p));
        end else begin
          logic [WORD_BITS-1:0] want;
          want = rsp_expect[p].pop_front();
          if (proc_rsp_data[p*WORD_BITS +: WORD_BITS] !== want) begin
            fail($sformatf("processor %0d response data", p));
          end
          responses_checked++;
        end
      end

      // Completions
      if (cmp_valid[p]) begin
        int c;
        int lag;
        c = int'(cmp_context[p*CONTEXT_BITS +: CONTEXT_BITS]);
        if (state[p][c] != DONE_SENT) begin
          fail($sformatf("completion of processor %0d context %0d in state %0d", p, c, state[p][c]));
        end else begin
          if (int'(cmp_queue[p*SOURCE_BITS +: SOURCE_BITS]) != queue_of[p][c]) begin
            fail($sformatf("completion queue of processor %0d context %0d", p, c));
          end
          lag = int'(cycle) - done_cycle[p][c];
          cmp_seen_cycle[p][c] = int'(cycle);
          if (lag > max_completion_lag) max_completion_lag = lag;
          state[p][c] = COMPLETED;
          if (hold_completions) held_list.push_back(p * 32 + c);
          else ready_list.push_back(p * 32 + c);
        end
      end
    end

    // Return bus
    if (expect_cycle.size() != 0 && expect_cycle[0] < int'(cycle)) begin
      fail("return beat missing");
      void'(expect_cycle.pop_front());
      void'(expect_data.pop_front());
      void'(expect_last.pop_front());
      void'(expect_slot.pop_front());
    end
    if (ret_out_valid) begin
      if (expect_cycle.size() == 0 || expect_cycle[0] != int'(cycle)) begin
        fail("return beat at an unexpected cycle");
      end else begin
        int slot;
        logic want_last;
        logic [BEAT_BITS-1:0] want;
        void'(expect_cycle.pop_front());
        want = expect_data.pop_front();
        want_last = expect_last.pop_front();
        slot = expect_slot.pop_front();
        if (ret_out_data !== want || ret_out_last !== want_last) begin
          fail($sformatf("return beat data (slot %0d, last %0d)", slot, want_last));
        end
        if (slot < 0) west_beats_checked++;
        else beats_checked++;
        if (slot >= 0 && want_last) begin
          state[slot / 32][slot % 32] = FREE;
        end
      end
    end
  endtask

  // DISPATCHER MODEL
  task automatic send_beat0(int p);
    int c;
    c = free_context(p);
    credits_used++;
    headers_sent++;
    last_beat0 = int'(cycle);
    header[p][c] = random_header();
    queue_of[p][c] = $urandom_range(63);
    state[p][c] = SENT;
    sent_cycle[p][c] = int'(cycle);
    dsp_in_valid = 1'b1;
    dsp_in_proc = PROC_BITS'(int'(store_id) * 4 + p);
    dsp_in_context = CONTEXT_BITS'(c);
    dsp_in_queue = SOURCE_BITS'(queue_of[p][c]);
    dsp_in_data = header[p][c][0 +: BEAT_BITS];
    beat1_due = 1'b1;
    beat1_proc = p;
    beat1_context = c;
  endtask

  task automatic drive_dispatch();
    dsp_in_valid = 1'b0;
    dsp_in_last = 1'b0;
    dsp_in_proc = '0;
    dsp_in_context = '0;
    dsp_in_queue = '0;
    dsp_in_data = '0;

    if (beat1_due && beat1_bubbles && $urandom_range(3) == 0) begin
      return;
    end

    if (beat1_due) begin
      beat1_due = 1'b0;
      dsp_in_valid = 1'b1;
      dsp_in_last = 1'b1;
      dsp_in_proc = PROC_BITS'(int'(store_id) * 4 + beat1_proc);
      dsp_in_context = CONTEXT_BITS'(beat1_context);
      dsp_in_queue = SOURCE_BITS'(queue_of[beat1_proc][beat1_context]);
      dsp_in_data = header[beat1_proc][beat1_context][BEAT_BITS +: BEAT_BITS];
      start_order[beat1_proc].push_back(beat1_context);
      return;
    end

    if (hold_case && hold_dispatch.size() != 0 && int'(cycle) >= hold_base + 2 * hold_beat0s) begin
      if (usable_credits() <= 0) fail("directed header due but no credit");
      if (hold_dispatch[0] == hold_proc) begin
        hold_target = free_context(hold_proc);
        hold_target_cycle = int'(cycle);
      end else begin
        hold_older_proc.push_back(hold_dispatch[0]);
        hold_older_ready.push_back(int'(cycle) + 2);
        hold_older_beats.push_back(2);
      end
      send_beat0(hold_dispatch.pop_front());
      hold_beat0s++;
      return;
    end

    if (hold_case && hold_early >= 0 && hold_lost >= 3) begin
      if (usable_credits() <= 0) fail("directed header due but no credit");
      send_beat0(hold_early);
      hold_early = -1;
      return;
    end

    if (hold_case && hold_late.size() != 0 && hold_seen >= 0 && int'(cycle) >= hold_seen + hold_late_offset[0]) begin
      if (usable_credits() <= 0) fail("directed header due but no credit");
      void'(hold_late_offset.pop_front());
      send_beat0(hold_late.pop_front());
      return;
    end

    if (auto_dispatch && headers_left != 0 && int'(cycle) - last_beat0 >= dispatch_gap) begin
      int p;
      p = -1;
      for (int i = 0; i < P; i++) begin
        int candidate;
        candidate = (rr_proc + i) % P;
        if (p < 0 && ((dispatch_proc_mask >> candidate) & 1) != 0 && free_context(candidate) >= 0) begin
          p = candidate;
        end
      end
      if (p >= 0) begin
        if (usable_credits() <= 0) begin
          credit_stalls++;
          if (check_credit_stall) fail("header due but no credit");
        end else begin
          if (check_credit_stall && usable_credits() - 1 < fewest_spare) fewest_spare = usable_credits() - 1;
          rr_proc = (p + 1) % P;
          headers_left--;
          send_beat0(p);
          return;
        end
      end
    end

    // Beats for other stores pass through and take no credit
    if (foreign_beats && $urandom_range(3) == 0) begin
      dsp_in_valid = 1'b1;
      dsp_in_last = 1'($urandom_range(1));
      dsp_in_proc = PROC_BITS'(((int'(store_id) + 1 + $urandom_range(2)) % 4) * 4 + $urandom_range(3));
      dsp_in_context = CONTEXT_BITS'($urandom_range(31));
      dsp_in_queue = SOURCE_BITS'($urandom_range(63));
      dsp_in_data = random_word_pair();
    end
  endtask

  // PROCESSOR MODELS
  task automatic drive_processors();
    for (int p = 0; p < P; p++) begin
      proc_start_ready[p] = starts_always_ready || 1'($urandom_range(3) != 0);

      if (proc_auto[p]) begin
        if (work_ctx[p] < 0 && started[p].size() != 0 && !done_pending[p]) begin
          work_ctx[p] = started[p].pop_front();
          ops_left[p] = $urandom_range(proc_ops_max[p]);
        end
        if (work_ctx[p] >= 0 && !req_pending[p] && ops_left[p] > 0 && $urandom_range(3) != 0) begin
          req_pending[p] = 1'b1;
          req_write[p] = 1'($urandom_range(1));
          req_context[p] = work_ctx[p];
          req_word[p] = $urandom_range(3);
          req_data[p] = random_word();
          ops_left[p]--;
        end
        // The done may go out in the same cycle as the last request is accepted, never before
        if (work_ctx[p] >= 0 && ops_left[p] == 0 && !done_pending[p] && (!req_pending[p] || proc_req_ready[p])
            && $urandom_range(1) == 0) begin
          done_pending[p] = 1'b1;
          done_ctx[p] = work_ctx[p];
          work_ctx[p] = -1;
        end
      end

      proc_req_valid[p] = req_pending[p];
      proc_req_write[p] = req_write[p];
      proc_req_context[p*CONTEXT_BITS +: CONTEXT_BITS] = CONTEXT_BITS'(req_context[p]);
      proc_req_word[p*2 +: 2] = 2'(req_word[p]);
      proc_req_data[p*WORD_BITS +: WORD_BITS] = req_data[p];
      proc_done_valid[p] = done_pending[p];
      proc_done_context[p*CONTEXT_BITS +: CONTEXT_BITS] = CONTEXT_BITS'(done_ctx[p]);
    end
  endtask

  // TRACKER MODEL
  // The grant for the next cycle is chosen now, as the arbiter registers its grant, and masked
  // with the previous cycle's read_hold, as the order tracker registers the holds before the
  // arbiter.
  task automatic drive_tracker();
    erq_valid = 1'b0;
    erq_proc = '0;
    erq_context = '0;
    ret_in_valid = 1'b0;
    ret_in_last = 1'b0;
    ret_in_data = '0;

    if (grant_next) begin
      grant_next = 1'b0;
      last_grant = int'(cycle);
      if (grant_slot >= 0) begin
        int p;
        int c;
        p = grant_slot / 32;
        c = grant_slot % 32;
        erq_valid = 1'b1;
        erq_proc = 2'(p);
        erq_context = CONTEXT_BITS'(c);
        for (int b = 0; b < 2; b++) begin
          expect_cycle.push_back(int'(cycle) + 3 + east + b);
          expect_data.push_back(header[p][c][b*BEAT_BITS +: BEAT_BITS]);
          expect_last.push_back(1'(b));
          expect_slot.push_back(grant_slot);
        end
      end else begin
        // A header of the west neighbour reaches ret_in in cycle 6 and leaves with own beats in 7
        for (int b = 0; b < 2; b++) begin
          logic [BEAT_BITS-1:0] beat;
          beat = random_word_pair();
          west_beats.push_back(beat);
          west_cycle.push_back(int'(cycle) + 3 + b);
          west_last.push_back(1'(b));
          expect_cycle.push_back(int'(cycle) + 4 + b);
          expect_data.push_back(beat);
          expect_last.push_back(1'(b));
          expect_slot.push_back(-1);
        end
      end
    end

    if (west_cycle.size() != 0 && west_cycle[0] == int'(cycle)) begin
      void'(west_cycle.pop_front());
      ret_in_valid = 1'b1;
      ret_in_last = west_last.pop_front();
      ret_in_data = west_beats.pop_front();
    end

    // Scripted grants, which honour read_hold as the arbiter does in its arbitration cycle
    if (hold_case && int'(cycle) - last_grant >= 1) begin
      if (hold_other_reads.size() != 0 && int'(cycle) + 1 >= hold_base) begin
        grant_next = 1'b1;
        grant_slot = hold_other_reads.pop_front();
      end else if (hold_reads.size() != 0 && hold_target_cycle >= 0 && !hold_q[hold_proc]) begin
        grant_next = 1'b1;
        grant_slot = hold_reads.pop_front();
      end
      if (grant_next) state[grant_slot / 32][grant_slot % 32] = LEAVING;
    end

    // Choose the grant of the next cycle, at most one every two cycles
    if (auto_egress && int'(cycle) - last_grant >= 1) begin
      int pick;
      pick = -2;
      for (int i = 0; i < ready_list.size() && pick == -2; i++) begin
        if (!hold_q[ready_list[i] / 32]) begin
          pick = i;
        end
      end
      if (west_traffic && $urandom_range(2) == 0) begin
        grant_next = 1'b1;
        grant_slot = -1;
      end else if (pick >= 0) begin
        grant_next = 1'b1;
        grant_slot = ready_list[pick];
        ready_list.delete(pick);
        state[grant_slot / 32][grant_slot % 32] = LEAVING;
      end
    end

    hold_q = read_hold;
  endtask

  // HANDSHAKES AT THE END OF THIS CYCLE
  task automatic handshakes();
    last_dsp_valid = dsp_in_valid;
    last_dsp = {dsp_in_last, dsp_in_proc, dsp_in_context, dsp_in_queue, dsp_in_data};

    for (int p = 0; p < P; p++) begin
      if (proc_start_valid[p] && proc_start_ready[p]) begin
        int c;
        c = int'(proc_start_context[p*CONTEXT_BITS +: CONTEXT_BITS]);
        if (start_order[p].size() == 0 || start_order[p][0] != c) begin
          fail($sformatf("processor %0d start of context %0d out of order", p, c));
        end else begin
          void'(start_order[p].pop_front());
        end
        if (state[p][c] != SENT) fail($sformatf("start of context %0d in state %0d", c, state[p][c]));
        if (int'(cycle) - sent_cycle[p][c] > max_start_lag) max_start_lag = int'(cycle) - sent_cycle[p][c];
        if (hold_case && p == hold_proc && c == hold_target) hold_start_cycle = int'(cycle);
        state[p][c] = STARTED;
        started[p].push_back(c);
      end

      if (req_pending[p] && proc_req_ready[p]) begin
        int c;
        c = req_context[p];
        req_pending[p] = 1'b0;
        if (req_write[p]) begin
          header[p][c][word_offset(req_word[p]) +: WORD_BITS] = req_data[p];
        end else begin
          rsp_expect[p].push_back(header[p][c][word_offset(req_word[p]) +: WORD_BITS]);
        end
      end

      if (done_pending[p] && proc_done_ready[p]) begin
        done_pending[p] = 1'b0;
        state[p][done_ctx[p]] = DONE_SENT;
        done_cycle[p][done_ctx[p]] = int'(cycle);
      end
    end
  endtask

  // READ HOLD EXPECTATION
  // An egress read takes the pair in the cycle of its request and the next, one cycle later in
  // an east store. A header's slot loads beat 0 one cycle after the choice, so its write is ready
  // two cycles after beat 0 is on dsp_in. Each cycle the write-data bus carries one beat of the
  // oldest ready header whose pair is free. A ready cycle of the watched write is lost when its
  // pair is taken, and a cycle in which it only waits for the bus is not counted. read_hold must
  // be high from the cycle after the fourth lost cycle until beat 1 issues, and low again two
  // cycles later.
  task automatic track_read_hold();
    bit bus_taken;
    bit [P-1:0] busy;
    int now;
    if (!hold_case) return;
    now = int'(cycle);
    if (erq_valid) begin
      for (int k = 0; k < 2; k++) begin
        if (!hold_pair_busy.exists(now + east + k)) hold_pair_busy[now + east + k] = '0;
        hold_pair_busy[now + east + k][erq_proc] = 1'b1;
      end
    end
    busy = hold_pair_busy.exists(now) ? hold_pair_busy[now] : '0;

    if (read_hold[hold_proc] && hold_seen < 0) hold_seen = now;
    if (hold_rise < 0 || now < hold_rise) begin
      if (read_hold[hold_proc]) fail($sformatf("read_hold of processor %0d high after %0d lost cycles", hold_proc, hold_lost));
    end else if (hold_beat1_cycle < 0 || now <= hold_beat1_cycle) begin
      if (!read_hold[hold_proc]) fail($sformatf("read_hold of processor %0d low after %0d lost cycles", hold_proc, hold_lost));
    end else if (now >= hold_beat1_cycle + 2) begin
      if (read_hold[hold_proc]) fail($sformatf("read_hold of processor %0d high after its write", hold_proc));
    end

    // Older headers of other processors
    bus_taken = 1'b0;
    foreach (hold_older_proc[i]) begin
      if (!bus_taken && hold_older_beats[i] != 0 && now >= hold_older_ready[i] && !busy[hold_older_proc[i]]) begin
        hold_older_beats[i]--;
        bus_taken = 1'b1;
      end
    end

    // Watched header
    if (hold_target_cycle >= 0 && now >= hold_target_cycle + 2 && hold_beats_written < 2) begin
      if (busy[hold_proc]) begin
        hold_lost++;
        if (hold_lost == 4) hold_rise = now + 1;
      end else if (!bus_taken) begin
        hold_beats_written++;
        if (hold_beats_written == 2) hold_beat1_cycle = now;
      end
    end
  endtask

  // BENCH LOOP
  bit running;

  always @(negedge clk) begin
    if (running) begin
      cycle++;
      observe();
      drive_dispatch();
      drive_processors();
      drive_tracker();
      track_read_hold();
      handshakes();
    end
  end

  // DIRECTED RUN TASKS
  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_until_idle(int limit);
    int waited;
    waited = 0;
    while (waited < limit) begin
      bit busy;
      busy = beat1_due || expect_cycle.size() != 0 || ready_list.size() != 0 || grant_next;
      for (int p = 0; p < P; p++) begin
        busy = busy || req_pending[p] || done_pending[p] || rsp_expect[p].size() != 0
            || start_order[p].size() != 0 || work_ctx[p] >= 0 || started[p].size() != 0;
        for (int c = 0; c < CONTEXTS; c++) begin
          if (state[p][c] != FREE) busy = 1'b1;
        end
      end
      if (!busy && headers_left == 0) return;
      @(negedge clk);
      waited++;
    end
    fail("bench did not drain");
  endtask

  task automatic send_done(int p, int c);
    done_pending[p] = 1'b1;
    done_ctx[p] = c;
  endtask

  // RESET
  task automatic apply_reset();
    core_rst_n = 1'b0;
    repeat (4) @(posedge clk);
    #(period_ns / 4.0);
    core_rst_n = 1'b1;
  endtask

  // TESTS
  task automatic run_traffic();
    auto_dispatch = 1'b1;
    dispatch_gap = 2;
    dispatch_proc_mask = 4'hf;
    headers_left = 400;
    auto_egress = 1'b1;
    foreign_beats = 1'b1;
    beat1_bubbles = 1'b1;
    west_traffic = (east != 0);
    for (int p = 0; p < P; p++) begin
      proc_auto[p] = 1'b1;
      proc_ops_max[p] = 6;
    end
    wait_until_idle(40000);
    if (responses_checked < 200) fail($sformatf("only %0d responses checked", responses_checked));
    if (beats_checked != 2 * headers_sent) fail($sformatf("%0d beats for %0d headers", beats_checked, headers_sent));
    if (east != 0 && west_beats_checked == 0) fail("no west beats passed");
  endtask

  // A processor write accepted in the same cycle as its done, while egress reads of other
  // contexts and a dispatch write hold the same SRAM pair.
  task automatic run_done_order();
    int target;
    logic [WORD_BITS-1:0] written;
    int lag;

    target = 1;
    proc_auto[target] = 1'b0;
    hold_completions = 1'b1;
    auto_egress = 1'b1;
    auto_dispatch = 1'b1;
    dispatch_gap = 2;
    dispatch_proc_mask = 1 << target;
    headers_left = 7;
    wait_cycles(60);
    if (state[target][6] != STARTED) fail("setup headers were not started");
    started[target].delete();

    // Contexts 1 to 6 complete with nothing pending, straight into the lane register
    for (int c = 1; c <= 6; c++) begin
      send_done(target, c);
      while (done_pending[target]) @(negedge clk);
      wait_cycles(2);
      if (state[target][c] != COMPLETED) fail($sformatf("context %0d not completed", c));
      else if (max_completion_lag != 1) fail($sformatf("completion lag %0d with nothing pending", max_completion_lag));
    end
    max_completion_lag = 0;

    // Egress reads of contexts 1 to 6 back to back, a new header for the same processor, and a
    // write to context 0 in the same cycle as its done
    hold_completions = 1'b0;
    ready_list = held_list;
    held_list.delete();
    headers_left = 1;
    wait_cycles(4);
    written = random_word();
    req_pending[target] = 1'b1;
    req_write[target] = 1'b1;
    req_context[target] = 0;
    req_word[target] = 3;
    req_data[target] = written;
    send_done(target, 0);
    wait_cycles(1);
    if (req_pending[target] || done_pending[target]) fail("write and done were not accepted together");
    while (state[target][0] == DONE_SENT) @(negedge clk);
    lag = max_completion_lag;
    if (lag < 2) fail($sformatf("completion lag %0d although a write was pending", lag));
    if (header[target][0][3*WORD_BITS +: WORD_BITS] !== written) fail("bench model lost the write");
    proc_auto[target] = 1'b1;
    proc_ops_max[target] = 0;
    wait_until_idle(2000);
    if (hold_cycles == 0) fail("read_hold never asserted");
    // The waiting done lets its write go ahead of the dispatch write, so the completion leaves
    // while that dispatch write still holds read_hold.
    if (hold_fall_cycle[target] < 0 || cmp_seen_cycle[target][0] >= hold_fall_cycle[target]) begin
      fail($sformatf("completion in cycle %0d, read_hold fell in cycle %0d", cmp_seen_cycle[target][0], hold_fall_cycle[target]));
    end
    $display("done_order: completion lag %0d cycles, read_hold high for %0d cycles", lag, hold_cycles);
  endtask

  // One header every 8 cycles, the store's share at full rate, while finished contexts of
  // processor 0 (24, or all but one) keep its SRAM pair busy with egress reads.
  task automatic run_rate();
    auto_dispatch = 1'b1;
    dispatch_gap = 2;
    dispatch_proc_mask = 4'h1;
    headers_left = RATE_HELD;
    auto_egress = 1'b0;
    hold_completions = 1'b1;
    proc_auto[0] = 1'b1;
    proc_ops_max[0] = 0;
    wait_cycles(160);
    if (held_list.size() != RATE_HELD) fail($sformatf("%0d of %0d setup contexts completed", held_list.size(), RATE_HELD));

    hold_completions = 1'b0;
    ready_list = held_list;
    held_list.delete();
    auto_egress = 1'b1;
    check_credit_stall = 1'b1;
    starts_always_ready = 1'b1;
    max_start_lag = 0;
    dispatch_gap = 8;
    dispatch_proc_mask = 4'hf;
    headers_left = 80;
    for (int p = 1; p < P; p++) begin
      proc_auto[p] = 1'b1;
      proc_ops_max[p] = 3;
    end
    while (headers_left != 0) @(negedge clk);
    check_credit_stall = 1'b0;
    wait_until_idle(4000);
    if (hold_cycles == 0) fail("read_hold never asserted");
    // Beat 0 on the bus to proc_start_valid is 4 cycles unblocked. A dispatch write waits at most
    // 4 cycles before read_hold, 2 for the egress read granted meanwhile, 2 for the read granted
    // while the tracker's register still shows the hold low and 2 per done that waits with two
    // requests, at most two of them.
    if (max_start_lag > 4 + 12) fail($sformatf("start %0d cycles after beat 0", max_start_lag));
    $display("rate: beat 0 to start at most %0d cycles", max_start_lag);
    $display("rate: %0d headers, %0d credit stalls, fewest spare credits %0d, read_hold high for %0d cycles",
             headers_sent, credit_stalls, fewest_spare, hold_cycles);
  endtask

  // A lone header of one processor in each write-buffer slot, while back-to-back egress reads
  // hold that processor's pair. For slot 1 one header of another processor is still in slot 0
  // when it arrives. For slot 2 two are, and egress reads keep the first of them from its pair.
  // Headers of other processors arrive around the rise of read_hold and wait for the write-data
  // bus behind the watched write, so read_hold must fall while they still hold other slots. For
  // slots 0 and 1 one comes in the cycle after the third lost cycle and one in the cycle after the
  // rise, which fills both other slots. For slot 2 only slot 0 is free in time.
  task automatic read_hold_case(int p, int slot);
    int q;
    int r;
    int w;
    int setup;
    q = (p + 1) % P;
    r = (p + 2) % P;
    w = (p + 3) % P;

    // Completed contexts to read out
    hold_completions = 1'b1;
    auto_egress = 1'b0;
    auto_dispatch = 1'b1;
    dispatch_gap = 2;
    dispatch_proc_mask = (1 << p) | (1 << q);
    setup = 12;
    headers_left = setup;
    wait_cycles(20 * setup);
    if (held_list.size() != setup) fail($sformatf("%0d of %0d setup contexts completed", held_list.size(), setup));
    auto_dispatch = 1'b0;

    hold_dispatch.delete();
    hold_other_reads.delete();
    hold_reads.delete();
    if (slot >= 1) hold_dispatch.push_back(q);
    if (slot == 2) hold_dispatch.push_back(r);
    hold_dispatch.push_back(p);
    hold_early = slot == 2 ? -1 : q;
    hold_late.delete();
    hold_late_offset.delete();
    hold_late.push_back(w);
    hold_late_offset.push_back(1);
    if (slot == 2) begin
      hold_late.push_back(r);
      hold_late_offset.push_back(3);
    end
    foreach (held_list[i]) begin
      if (held_list[i] / 32 == p) hold_reads.push_back(held_list[i]);
      else if (slot == 2 && hold_other_reads.size() < 2) hold_other_reads.push_back(held_list[i]);
      else ready_list.push_back(held_list[i]);
    end
    held_list.delete();
    hold_proc = p;
    hold_beat0s = 0;
    hold_target = -1;
    hold_target_cycle = -1;
    hold_start_cycle = -1;
    hold_pair_busy.delete();
    hold_older_proc.delete();
    hold_older_ready.delete();
    hold_older_beats.delete();
    hold_lost = 0;
    hold_beats_written = 0;
    hold_rise = -1;
    hold_beat1_cycle = -1;
    hold_seen = -1;
    hold_base = int'(cycle) + 3;
    hold_case = 1'b1;

    while (hold_start_cycle < 0 && int'(cycle) < hold_base + 200) @(negedge clk);
    wait_cycles(4);
    hold_case = 1'b0;
    if (hold_lost < 4) fail($sformatf("processor %0d slot %0d: write lost only %0d cycles", p, slot, hold_lost));
    // Start follows beat 1 by two cycles, and beat 0 by at most 5 unblocked, 4 lost before
    // read_hold, 2 for the read granted just before it and 2 for the read granted in its rise
    // cycle, which the tracker's register still shows low
    if (hold_start_cycle < 0 || hold_start_cycle != hold_beat1_cycle + 2) begin
      fail($sformatf("processor %0d slot %0d: start in cycle %0d, beat 1 written in %0d", p, slot, hold_start_cycle, hold_beat1_cycle));
    end
    if (hold_start_cycle < 0 || hold_start_cycle - hold_target_cycle > 5 + 4 + 2 + 2) begin
      fail($sformatf("processor %0d slot %0d: start %0d cycles after beat 0", p, slot, hold_start_cycle - hold_target_cycle));
    end
    $display("read_hold: processor %0d slot %0d, %0d lost cycles, start %0d cycles after beat 0",
             p, slot, hold_lost, hold_start_cycle - hold_target_cycle);

    // Drain
    foreach (hold_reads[i]) ready_list.push_back(hold_reads[i]);
    foreach (hold_other_reads[i]) ready_list.push_back(hold_other_reads[i]);
    hold_completions = 1'b0;
    foreach (held_list[i]) ready_list.push_back(held_list[i]);
    held_list.delete();
    auto_egress = 1'b1;
    wait_until_idle(2000);
  endtask

  task automatic run_read_hold();
    starts_always_ready = 1'b1;
    for (int p = 0; p < P; p++) begin
      proc_auto[p] = 1'b1;
      proc_ops_max[p] = 0;
    end
    for (int p = 0; p < P; p++) begin
      for (int slot = 0; slot < WB_HEADERS; slot++) begin
        read_hold_case(p, slot);
      end
    end
  endtask

  task automatic run_bist();
    @(negedge clk);
    bist_start = 1'b1;
    @(negedge clk);
    bist_start = 1'b0;
    for (int i = 0; i < 3000 && !bist_done; i++) @(negedge clk);
    if (!bist_done) fail("BIST did not finish");
    else if (bist_fail != '0) fail($sformatf("BIST fail %b", bist_fail));
    else $display("bist: pass, all 8 SRAMs");
  endtask

  // MAIN
  initial begin
    core_rst_n = 1'b0;
    store_id = 2'd1;
    ret_east = 1'(east);
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    bist_start = 1'b0;
    proc_start_ready = '0;
    proc_req_valid = '0;
    proc_req_write = '0;
    proc_req_context = '0;
    proc_req_word = '0;
    proc_req_data = '0;
    proc_done_valid = '0;
    proc_done_context = '0;
    dsp_in_valid = 1'b0;
    dsp_in_last = 1'b0;
    dsp_in_proc = '0;
    dsp_in_context = '0;
    dsp_in_queue = '0;
    dsp_in_data = '0;
    erq_valid = 1'b0;
    erq_proc = '0;
    erq_context = '0;
    ret_in_valid = 1'b0;
    ret_in_last = 1'b0;
    ret_in_data = '0;
    last_grant = -10;
    hold_q = '0;
    last_dsp_valid = 1'b0;
    for (int p = 0; p < P; p++) begin
      hold_fall_cycle[p] = -1;
      last_hold[p] = 1'b0;
    end
    last_beat0 = -10;
    grant_slot = -1;
    for (int p = 0; p < P; p++) begin
      work_ctx[p] = -1;
      proc_auto[p] = 1'b1;
      proc_ops_max[p] = 4;
      for (int c = 0; c < 32; c++) begin
        state[p][c] = FREE;
      end
    end

    apply_reset();
    if (proc_req_ready !== '0 || proc_done_ready !== '0 || proc_start_valid !== '0 || dsp_credit !== 1'b0) begin
      fail("ready or valid high in reset");
    end
    running = 1'b1;

    // Credits arrive once, WB_HEADERS pulses, after the store leaves reset
    wait_cycles(12);
    if (credits_seen != WB_HEADERS) fail($sformatf("%0d initial credits", credits_seen));

    case (test)
      "traffic":    run_traffic();
      "done_order": run_done_order();
      "rate":       run_rate();
      "bist":       run_bist();
      "read_hold":  run_read_hold();
      default:      fail($sformatf("unknown test %s", test));
    endcase

    wait_cycles(10);
    if (credits_seen - credits_used != WB_HEADERS) begin
      fail($sformatf("credits: %0d returned, %0d used", credits_seen, credits_used));
    end
    $display("FIGURE cycles %0d", cycle);
    $display("%0d headers, %0d beats, %0d responses checked", headers_sent, beats_checked, responses_checked);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

  // WATCHDOG
  initial begin
    #(period_ns * 60000.0);
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule

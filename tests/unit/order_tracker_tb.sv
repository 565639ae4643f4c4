// Unit testbench of the order tracker against a cycle-exact model of its queues.
module order_tracker_tb;
  import torgau_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam longint RANDOM_CYCLES = 24000;
  localparam longint DRAIN_CYCLES = 4000;
  localparam int HOT_QUEUES = 3;

  typedef enum int {
    FREE,
    RESERVED,
    QUEUED,
    GRANTED
  } slot_state_t;

  // DUT PORTS
  logic                          clk = 1'b0;
  logic                          rst_n = 1'b0;
  logic                          app_valid = 1'b0;
  logic [SOURCE_BITS-1:0]        app_queue = '0;
  logic [SLOT_BITS-1:0]          app_slot = '0;
  logic [LENGTH_BITS-1:0]        app_length = '0;
  logic [META_BITS-1:0]          app_meta = '0;
  logic [PROCS-1:0]              cmp_valid = '0;
  logic [PROCS*CONTEXT_BITS-1:0] cmp_context = '0;
  logic [PROCS*SOURCE_BITS-1:0]  cmp_queue = '0;
  logic [PROCS-1:0]              read_hold = '0;
  logic [STORES-1:0]             erq_valid;
  logic [1:0]                    erq_proc;
  logic [CONTEXT_BITS-1:0]       erq_context;
  logic                          grt_valid;
  logic [SLOT_BITS-1:0]          grt_slot;
  logic [SIDEBAND_BITS-1:0]      grt_sideband;
  logic                          stg_ready = 1'b1;
  logic                          sbr_valid = 1'b0;
  logic [SLOT_BITS-1:0]          sbr_slot = '0;
  logic                          sbr_ack;
  logic [SIDEBAND_BITS-1:0]      sbr_sideband;
  logic [4*64-1:0]               bist_rdata;

  order_tracker dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .app_valid    (app_valid),
    .app_queue    (app_queue),
    .app_slot     (app_slot),
    .app_length   (app_length),
    .app_meta     (app_meta),
    .cmp_valid    (cmp_valid),
    .cmp_context  (cmp_context),
    .cmp_queue    (cmp_queue),
    .read_hold    (read_hold),
    .erq_valid    (erq_valid),
    .erq_proc     (erq_proc),
    .erq_context  (erq_context),
    .grt_valid    (grt_valid),
    .grt_slot     (grt_slot),
    .grt_sideband (grt_sideband),
    .stg_ready    (stg_ready),
    .sbr_valid    (sbr_valid),
    .sbr_slot     (sbr_slot),
    .sbr_ack      (sbr_ack),
    .sbr_sideband (sbr_sideband),
    .bist_en      (1'b0),
    .bist_ce      (1'b0),
    .bist_we      (1'b0),
    .bist_addr    (7'd0),
    .bist_wdata   (64'd0),
    .bist_rdata   (bist_rdata)
  );

  always #0.5555 clk = ~clk;

  // MODEL STATE
  slot_state_t              state [SLOTS];
  int                       slot_queue [SLOTS];
  logic [SIDEBAND_BITS-1:0] slot_sideband [SLOTS];
  longint                   appended_at [SLOTS];
  longint                   completed_at [SLOTS];
  longint                   successor_at [SLOTS];
  int                       successor [SLOTS];
  longint                   release_at [SLOTS];
  int                       queue_slots [QUEUES][$];
  longint                   last_grant [QUEUES];
  longint                   dut_last_grant [QUEUES];
  int                       free_slots [$];
  int                       reserved [$];
  int                       undone [PROCS][$];
  int                       reread [$];
  int                       last_queue;
  longint                   last_grant_cycle;
  longint                   last_append_cycle;
  int                       append_gap;

  // STIMULUS KNOBS
  int                       phase;
  int                       complete_percent;
  int                       stall_percent;
  int                       hold_percent;
  bit                       draining;

  // CHECK STATE
  int                       errors;
  int                       grants;
  bit                       expect_valid;
  int                       expect_slot;
  bit                       reread_due;
  int                       reread_slot;
  int                       reread_done_slot;
  bit                       reread_active;
  bit                       last_stg_ready;
  logic [PROCS-1:0]         hold_q;              // read_hold one cycle earlier, as the arbiter sees it
  logic [PROCS-1:0]         last_hold_q;
  bit                       last_grt_valid;

  // HAZARD COVERAGE
  int cover_before_append;
  int cover_same_cycle_append;
  int cover_note_age [1:3];
  int cover_note_same_store;
  int cover_append_at_advance;
  int cover_append_after_empty;
  int cover_lookup_completion;
  int cover_all_lanes;
  int cover_hold_skip;
  int cover_hold_rise_grant;
  int cover_hold_fall_skip;
  int cover_stall_block;
  int cover_reread_blocked;
  int cover_loop_rate;

  function automatic void fail(string message);
    errors++;
    if (errors <= 10) begin
      $display("ERROR at %0t: %s", $time, message);
    end
  endfunction

  function automatic int processor_of(int slot);
    return slot >> CONTEXT_BITS;
  endfunction

  function automatic int store_of(int slot);
    return slot >> (SLOT_BITS - 2);
  endfunction

  // ELIGIBILITY
  // The head of a queue can win from the cycle after its lookup: two cycles after an
  // append, three after the grant of the header ahead of it, and one after its completion.
  function automatic bit eligible(int queue, longint cycle);
    int slot;
    if (queue_slots[queue].size() == 0) begin
      return 1'b0;
    end
    slot = queue_slots[queue][0];
    return completed_at[slot] >= 0 && completed_at[slot] + 1 <= cycle && appended_at[slot] + 2 <= cycle && last_grant[queue] + 3 <= cycle;
  endfunction

  // STIMULUS
  task automatic reserve_slot();
    int index;
    int slot;
    int queue;
    index = $urandom_range(free_slots.size() - 1);
    slot = free_slots[index];
    free_slots.delete(index);
    if (phase == 0 || $urandom_range(99) < 40) begin
      queue = $urandom_range(HOT_QUEUES - 1) * 21;
    end else begin
      queue = $urandom_range(QUEUES - 1);
    end
    state[slot] = RESERVED;
    slot_queue[slot] = queue;
    slot_sideband[slot] = {SOURCE_BITS'(queue), LENGTH_BITS'($urandom), META_BITS'($urandom)};
    completed_at[slot] = -1;
    successor_at[slot] = -1;
    release_at[slot] = -1;
    undone[processor_of(slot)].push_back(slot);
    reserved.push_back(slot);
  endtask

  task automatic drive(longint cycle);
    int slot;
    int queue;
    int index;

    // Staging backpressure and read holds
    if (stg_ready) begin
      stg_ready = $urandom_range(99) >= stall_percent;
    end else begin
      stg_ready = $urandom_range(99) < 30;
    end
    for (int p = 0; p < PROCS; p++) begin
      if (read_hold[p]) begin
        read_hold[p] = $urandom_range(99) >= 40;
      end else begin
        read_hold[p] = $urandom_range(999) < hold_percent;
      end
    end

    // Appends
    while (!draining && reserved.size() < 4 && free_slots.size() > 0) begin
      reserve_slot();
    end
    app_valid = 1'b0;
    if (reserved.size() > 0 && cycle - last_append_cycle >= longint'(append_gap)) begin
      slot = reserved.pop_front();
      queue = slot_queue[slot];
      app_valid = 1'b1;
      app_queue = SOURCE_BITS'(queue);
      app_slot = SLOT_BITS'(slot);
      {app_length, app_meta} = slot_sideband[slot][LENGTH_BITS+META_BITS-1:0];
      state[slot] = QUEUED;
      appended_at[slot] = cycle;
      if (completed_at[slot] >= 0) begin
        cover_before_append++;
      end
      if (queue_slots[queue].size() > 0) begin
        successor_at[queue_slots[queue][$]] = cycle;
        successor[queue_slots[queue][$]] = slot;
      end else if (last_grant[queue] == cycle - 1) begin
        cover_append_at_advance++;
      end else if (last_grant[queue] == cycle - 2) begin
        cover_append_after_empty++;
      end
      queue_slots[queue].push_back(slot);
      last_append_cycle = cycle;
      append_gap = (phase == 2) ? 2 : $urandom_range(2, 4);
    end

    // Completions, any order within a processor
    for (int l = 0; l < PROCS; l++) begin
      cmp_valid[l] = 1'b0;
      if (undone[l].size() > 0 && $urandom_range(99) < complete_percent) begin
        index = $urandom_range(undone[l].size() - 1);
        slot = undone[l][index];
        undone[l].delete(index);
        cmp_valid[l] = 1'b1;
        cmp_context[l*CONTEXT_BITS +: CONTEXT_BITS] = CONTEXT_BITS'(slot);
        cmp_queue[l*SOURCE_BITS +: SOURCE_BITS] = SOURCE_BITS'(slot_queue[slot]);
        completed_at[slot] = cycle;
        if (appended_at[slot] == cycle) begin
          cover_same_cycle_append++;
        end
      end
    end

    // Sideband re-reads from staging
    if (!reread_active && reread.size() > 0 && $urandom_range(99) < 50) begin
      index = $urandom_range(reread.size() - 1);
      reread_slot = reread[index];
      reread.delete(index);
      reread_active = 1'b1;
    end
    sbr_valid = reread_active;
    sbr_slot = SLOT_BITS'(reread_slot);
  endtask

  // MODEL STEP
  task automatic step(longint cycle);
    int queue;
    int slot;
    int winner;
    bit held;

    // Registered outputs against last cycle's prediction
    if (grt_valid !== expect_valid) begin
      fail($sformatf("grt_valid %0b, expected %0b", grt_valid, expect_valid));
    end else if (expect_valid) begin
      if (grt_slot !== SLOT_BITS'(expect_slot)) begin
        fail($sformatf("granted slot %0d, expected %0d (queue %0d)", grt_slot, expect_slot, slot_queue[expect_slot]));
      end
      if (grt_sideband !== slot_sideband[expect_slot]) begin
        fail($sformatf("sideband of slot %0d wrong", expect_slot));
      end
      if (erq_valid !== STORES'(1 << store_of(expect_slot)) || {erq_proc, erq_context} !== 7'(expect_slot)) begin
        fail($sformatf("egress read request wrong for slot %0d", expect_slot));
      end
    end else if (erq_valid !== '0) begin
      fail("egress read request without a grant");
    end

    // Rules seen at the ports alone
    if (grt_valid) begin
      queue = slot_queue[grt_slot];
      if (last_grt_valid) begin
        fail("grants in consecutive cycles");
      end
      if (!last_stg_ready) begin
        fail("grant while stg_ready was low");
      end
      if (last_hold_q[processor_of(int'(grt_slot))]) begin
        fail($sformatf("grant of slot %0d while its processor had read_hold in the cycle before arbitration", grt_slot));
      end
      if (cycle - dut_last_grant[queue] < 3) begin
        fail($sformatf("queue %0d granted %0d cycles apart", queue, cycle - dut_last_grant[queue]));
      end
      if (cycle - dut_last_grant[queue] == 3) begin
        cover_loop_rate++;
      end
      dut_last_grant[queue] = cycle;
    end
    last_grt_valid = grt_valid;
    last_stg_ready = stg_ready;
    if (reread_due && sbr_sideband !== slot_sideband[reread_done_slot]) begin
      fail($sformatf("re-read sideband of slot %0d wrong", reread_done_slot));
    end
    if (reread_due) begin
      release_at[reread_done_slot] = cycle + longint'($urandom_range(1, 8));
      reread_due = 1'b0;
    end
    if (cmp_valid == '1) begin
      cover_all_lanes++;
    end

    // Round-robin from the queue after the last grant
    winner = -1;
    held = 1'b0;
    if (last_grant_cycle != cycle - 1) begin
      for (int k = 1; k <= QUEUES; k++) begin
        queue = (last_queue + k) % QUEUES;
        if (eligible(queue, cycle)) begin
          if (hold_q[processor_of(queue_slots[queue][0])]) begin
            held = 1'b1;
            if (!read_hold[processor_of(queue_slots[queue][0])]) begin
              cover_hold_fall_skip++;
            end
          end else if (stg_ready) begin
            winner = queue;
            break;
          end else begin
            cover_stall_block++;
            break;
          end
        end
      end
    end
    if (held) begin
      cover_hold_skip++;
    end

    // Re-read is served only in a cycle without a grant
    if (sbr_ack !== (sbr_valid && winner < 0)) begin
      fail($sformatf("sbr_ack %0b with sbr_valid %0b and grant %0b", sbr_ack, sbr_valid, winner >= 0));
    end
    if (sbr_valid && winner >= 0 && store_of(int'(sbr_slot)) == store_of(queue_slots[winner][0])) begin
      cover_reread_blocked++;
    end
    if (sbr_valid && sbr_ack) begin
      reread_due = 1'b1;
      reread_done_slot = reread_slot;
      reread_active = 1'b0;
    end

    // Grant
    expect_valid = winner >= 0;
    if (winner >= 0) begin
      slot = queue_slots[winner].pop_front();
      expect_slot = slot;
      if (read_hold[processor_of(slot)]) begin
        cover_hold_rise_grant++;
      end
      if (successor_at[slot] >= cycle - 2 && successor_at[slot] <= cycle) begin
        cover_note_age[int'(cycle + 1 - successor_at[slot])]++;
        if (store_of(successor[slot]) == store_of(slot)) begin
          cover_note_same_store++;
        end
      end
      if (completed_at[slot] == (appended_at[slot] + 1 > last_grant[winner] + 2 ? appended_at[slot] + 1 : last_grant[winner] + 2)) begin
        cover_lookup_completion++;
      end
      state[slot] = GRANTED;
      last_grant[winner] = cycle;
      last_grant_cycle = cycle;
      last_queue = winner;
      grants++;
      if ($urandom_range(99) < 50) begin
        reread.push_back(slot);
      end else begin
        release_at[slot] = cycle + longint'($urandom_range(4, 20));
      end
    end

    // The arbiter masks with the hold registered one cycle before
    last_hold_q = hold_q;
    hold_q = read_hold;

    // Slot release after egress
    for (int s = 0; s < SLOTS; s++) begin
      if (state[s] == GRANTED && release_at[s] == cycle) begin
        state[s] = FREE;
        free_slots.push_back(s);
      end
    end
  endtask

  // PHASES
  // Phase 0 keeps a few queues short so that appends meet grants of their only header.
  // Phase 1 is random traffic with backpressure and read holds. Phase 2 appends every
  // second cycle and alternates between no completions and completions on every lane.
  task automatic set_phase(int number);
    phase = number;
    case (number)
      0: begin
        complete_percent = 60;
        stall_percent = 2;
        hold_percent = 5;
      end
      1: begin
        complete_percent = 8;
        stall_percent = 10;
        hold_percent = 20;
      end
      default: begin
        complete_percent = 100;
        stall_percent = 5;
        hold_percent = 10;
      end
    endcase
  endtask

  function automatic void require(int count, string name);
    if (count == 0) begin
      fail($sformatf("hazard never exercised: %s", name));
    end
  endfunction

  initial begin
    int seed;
    longint cycle;
    longint stop;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    for (int s = 0; s < SLOTS; s++) begin
      state[s] = FREE;
      if (s % 32 < CONTEXTS) begin
        free_slots.push_back(s);
      end
    end
    for (int q = 0; q < QUEUES; q++) begin
      last_grant[q] = -100;
      dut_last_grant[q] = -100;
    end
    last_queue = QUEUES - 1;
    last_grant_cycle = -100;
    last_append_cycle = -100;
    append_gap = 2;
    last_stg_ready = 1'b1;
    hold_q = '0;
    last_hold_q = '0;
    set_phase(0);

    repeat (4) @(posedge clk);
    #0.1;
    rst_n = 1'b1;

    cycle = 0;
    stop = RANDOM_CYCLES + DRAIN_CYCLES;
    while (cycle < stop) begin
      if (cycle == RANDOM_CYCLES / 3) begin
        set_phase(1);
      end
      if (cycle == 2 * RANDOM_CYCLES / 3) begin
        set_phase(2);
      end
      if (phase == 2 && !draining) begin
        complete_percent = (cycle / 150) % 2 == 1 ? 100 : 0;
      end
      if (cycle == RANDOM_CYCLES) begin
        draining = 1'b1;
        complete_percent = 50;
        stall_percent = 5;
        hold_percent = 5;
      end
      drive(cycle);
      @(negedge clk);
      step(cycle);
      @(posedge clk);
      #0.1;
      cycle++;
    end

    // Everything appended must have left, and nothing may be granted after that
    for (int q = 0; q < QUEUES; q++) begin
      if (queue_slots[q].size() != 0) begin
        fail($sformatf("queue %0d still holds %0d headers", q, queue_slots[q].size()));
      end
    end
    if (reserved.size() != 0 || grants == 0) begin
      fail("drain incomplete");
    end

    require(cover_before_append, "completion before append");
    require(cover_same_cycle_append, "completion in the append cycle");
    require(cover_note_age[1], "append in the cycle of the old tail's grant");
    require(cover_note_age[2], "append one cycle before the old tail's grant");
    require(cover_note_age[3], "append two cycles before the old tail's grant");
    require(cover_note_same_store, "both writes of an append in one regfile, old tail granted meanwhile");
    require(cover_append_at_advance, "append to a queue whose only header was just granted");
    require(cover_append_after_empty, "append right after the queue emptied");
    require(cover_lookup_completion, "completion in the lookup cycle");
    require(cover_all_lanes, "sixteen completion lanes at once");
    require(cover_hold_skip, "read_hold skip");
    require(cover_hold_rise_grant, "grant in the cycle in which read_hold rises");
    require(cover_hold_fall_skip, "skip in the cycle after read_hold falls");
    require(cover_stall_block, "grant held back by stg_ready");
    require(cover_reread_blocked, "re-read against a grant on the same regfile");
    require(cover_loop_rate, "one queue granted every third cycle");

    $display("grants %0d, completion before append %0d, note ages %0d/%0d/%0d, same store %0d, append at advance %0d, after empty %0d, lookup completion %0d, all lanes %0d, hold skips %0d (%0d after the fall), grants as it rises %0d, stall blocks %0d, re-reads blocked %0d, loop rate %0d",
             grants, cover_before_append, cover_note_age[1], cover_note_age[2], cover_note_age[3], cover_note_same_store,
             cover_append_at_advance, cover_append_after_empty, cover_lookup_completion, cover_all_lanes, cover_hold_skip,
             cover_hold_fall_skip, cover_hold_rise_grant, cover_stall_block, cover_reread_blocked, cover_loop_rate);
    if (errors != 0) begin
      $display("FAIL: %0d errors", errors);
      $fatal(1);
    end
    $display("PASS");
    $finish;
  end

endmodule

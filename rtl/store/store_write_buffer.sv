// Dispatch write buffer of one context store, with its credits and read holds.
module store_write_buffer
  import torgau_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic                                    scan_en,
  input  logic [1:0]                              store_id,

  // DISPATCH PINS
  input  logic                                    dsp_in_valid,
  input  logic                                    dsp_in_last,
  input  logic [1:0]                              dsp_in_store,

  // DISPATCH FEEDTHROUGH REGISTERS
  input  logic [1:0]                              dsp_proc,
  input  logic [CONTEXT_BITS-1:0]                 dsp_context,
  input  logic [SOURCE_BITS-1:0]                  dsp_queue,
  input  logic [BEAT_BITS-1:0]                    dsp_data,

  // WRITE CANDIDATES
  output logic [PROCS_PER_STORE-1:0]              write_ready,
  output logic [PROCS_PER_STORE-1:0]              write_last,
  output logic [PROCS_PER_STORE*CONTEXT_BITS-1:0] write_context,
  output logic [PROCS_PER_STORE-1:0]              write_first,     // no older write can go
  input  logic [PROCS_PER_STORE-1:0]              write_open,
  input  logic [PROCS_PER_STORE-1:0]              egress_valid,
  input  logic [PROCS_PER_STORE-1:0]              write_issue,     // one-hot
  output logic [BEAT_BITS-1:0]                    write_data,      // beat last issued

  // HEADERS WRITTEN
  output logic [PROCS_PER_STORE-1:0]              written_valid,
  output logic [PROCS_PER_STORE*CONTEXT_BITS-1:0] written_context,
  output logic [PROCS_PER_STORE*SOURCE_BITS-1:0]  written_queue,

  // CREDITS AND HOLDS
  output logic                                    credit,
  output logic [PROCS_PER_STORE-1:0]              read_hold
);

  localparam int SLOTS_WB = WB_HEADERS;

  // SLOT STATE
  logic [SLOTS_WB-1:0]     slot_valid;
  logic [SLOTS_WB-1:0]     slot_beat1;          // beat 1 has arrived
  logic [SLOTS_WB-1:0]     slot_written0;       // beat 0 has been issued
  logic [1:0]              slot_proc    [SLOTS_WB];
  logic [CONTEXT_BITS-1:0] slot_context [SLOTS_WB];
  logic [SOURCE_BITS-1:0]  slot_queue   [SLOTS_WB];
  logic [SLOTS_WB-1:0]     slot_older   [SLOTS_WB];  // bit j: slot j holds an older header
  logic [SLOTS_WB-1:0]     fill_slot;           // slot that takes the next beat 1

  // SLOT CHOICE
  // The slot is chosen while a beat is on the pins and loaded one cycle later from the feedthrough
  // registers, so every slot enable, and the enable of every beat clock gate, is a flop.
  logic                    beat0_hit;
  logic                    beat1_hit;
  logic [SLOTS_WB-1:0]     free;
  logic [SLOTS_WB-1:0]     allocate;
  logic [SLOTS_WB-1:0]     load0_q;             // beat 0 and header fields into the slot
  logic [SLOTS_WB-1:0]     load1_q;             // beat 1 into the slot

  assign beat0_hit = dsp_in_valid && !dsp_in_last && (dsp_in_store == store_id);
  assign beat1_hit = dsp_in_valid && dsp_in_last && (dsp_in_store == store_id);
  assign free = ~slot_valid & ~load0_q;

  always_comb begin
    allocate = '0;
    for (int s = SLOTS_WB - 1; s >= 0; s--) begin
      if (free[s]) begin
        allocate = '0;
        allocate[s] = beat0_hit;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load0_q <= '0;
      load1_q <= '0;
      fill_slot <= '0;
    end else begin
      load0_q <= allocate;
      load1_q <= beat1_hit ? fill_slot : '0;
      if (beat0_hit) begin
        fill_slot <= allocate;
      end
    end
  end

  // CANDIDATES
  // Each processor writes its headers in arrival order, so its start queue keeps dispatch order.
  logic [SLOTS_WB-1:0] candidate [PROCS_PER_STORE];
  logic [SLOTS_WB-1:0] issue_slot;
  logic [SLOTS_WB-1:0] free_slot;

  always_comb begin
    for (int p = 0; p < PROCS_PER_STORE; p++) begin
      candidate[p] = '0;
      write_ready[p] = 1'b0;
      write_last[p] = 1'b0;
      write_context[p*CONTEXT_BITS +: CONTEXT_BITS] = '0;
      for (int s = 0; s < SLOTS_WB; s++) begin
        logic blocked;
        blocked = 1'b0;
        for (int j = 0; j < SLOTS_WB; j++) begin
          if (slot_older[s][j] && slot_valid[j] && slot_proc[j] == 2'(p)) begin
            blocked = 1'b1;
          end
        end
        if (slot_valid[s] && slot_proc[s] == 2'(p) && !blocked) begin
          candidate[p][s] = 1'b1;
          write_ready[p] = !slot_written0[s] || slot_beat1[s];
          write_last[p] = slot_written0[s];
          write_context[p*CONTEXT_BITS +: CONTEXT_BITS] = slot_context[s];
        end
      end
    end
  end

  // WRITE ORDER
  // One beat a cycle goes on the write-data bus, the oldest among the processors whose pair is
  // free. The age order comes from flops, and only the egress reads of this cycle are added in
  // the last gate, to keep erq off the long path.
  logic [PROCS_PER_STORE-1:0] older_write [PROCS_PER_STORE];   // bit q: processor q holds an older write
  logic [PROCS_PER_STORE-1:0] waiting;

  assign waiting = write_ready & write_open;

  always_comb begin
    for (int p = 0; p < PROCS_PER_STORE; p++) begin
      older_write[p] = '0;
      for (int q = 0; q < PROCS_PER_STORE; q++) begin
        for (int s = 0; s < SLOTS_WB; s++) begin
          for (int j = 0; j < SLOTS_WB; j++) begin
            if (candidate[p][s] && candidate[q][j] && slot_older[s][j]) begin
              older_write[p][q] = waiting[q];
            end
          end
        end
      end
      write_first[p] = (older_write[p] & ~egress_valid) == '0;
    end
  end

  always_comb begin
    issue_slot = '0;
    free_slot = '0;
    for (int p = 0; p < PROCS_PER_STORE; p++) begin
      if (write_issue[p]) begin
        issue_slot = issue_slot | candidate[p];
        if (write_last[p]) begin
          free_slot = free_slot | candidate[p];
        end
      end
    end
  end

  // SLOT UPDATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
      slot_beat1 <= '0;
      slot_written0 <= '0;
      for (int s = 0; s < SLOTS_WB; s++) begin
        slot_older[s] <= '0;
      end
    end else begin
      for (int s = 0; s < SLOTS_WB; s++) begin
        if (load0_q[s]) begin
          slot_valid[s] <= 1'b1;
          slot_beat1[s] <= 1'b0;
          slot_written0[s] <= 1'b0;
          slot_older[s] <= slot_valid & ~free_slot;
        end else begin
          if (free_slot[s]) begin
            slot_valid[s] <= 1'b0;
          end else if (issue_slot[s]) begin
            slot_written0[s] <= 1'b1;
          end
          if (load1_q[s]) begin
            slot_beat1[s] <= 1'b1;
          end
          slot_older[s] <= slot_older[s] & ~free_slot;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS_WB; s++) begin
      if (load0_q[s]) begin
        slot_proc[s] <= dsp_proc;
        slot_context[s] <= dsp_context;
        slot_queue[s] <= dsp_queue;
      end
    end
  end

  // BEAT STORAGE
  logic [SLOTS_WB*BEAT_BITS-1:0] beat0_store;
  logic [SLOTS_WB*BEAT_BITS-1:0] beat1_store;

  for (genvar s = 0; s < SLOTS_WB; s++) begin : g_slot
    logic                 beat0_clk;
    logic                 beat1_clk;
    logic [BEAT_BITS-1:0] beat0_data;
    logic [BEAT_BITS-1:0] beat1_data;

    clock_gate u_beat0_gate (
      .clk         (clk),
      .enable      (load0_q[s]),
      .test_enable (scan_en),
      .gated_clk   (beat0_clk)
    );

    clock_gate u_beat1_gate (
      .clk         (clk),
      .enable      (load1_q[s]),
      .test_enable (scan_en),
      .gated_clk   (beat1_clk)
    );

    always_ff @(posedge beat0_clk) begin
      beat0_data <= dsp_data;
    end

    always_ff @(posedge beat1_clk) begin
      beat1_data <= dsp_data;
    end

    assign beat0_store[s*BEAT_BITS +: BEAT_BITS] = beat0_data;
    assign beat1_store[s*BEAT_BITS +: BEAT_BITS] = beat1_data;
  end

  // WRITE DATA
  // The bus shows the beat issued last. Its select changes at the edge that captures the write,
  // and the beat stays on the SRAM pins for the whole capture cycle.
  logic [SLOTS_WB-1:0] shown_beat0;
  logic [SLOTS_WB-1:0] shown_beat1;

  always_ff @(posedge clk) begin
    if (write_issue != '0) begin
      shown_beat0 <= issue_slot & ~slot_written0;
      shown_beat1 <= issue_slot & slot_written0;
    end
  end

  always_comb begin
    write_data = '0;
    for (int s = 0; s < SLOTS_WB; s++) begin
      write_data = write_data | ({BEAT_BITS{shown_beat0[s]}} & beat0_store[s*BEAT_BITS +: BEAT_BITS])
                              | ({BEAT_BITS{shown_beat1[s]}} & beat1_store[s*BEAT_BITS +: BEAT_BITS]);
    end
  end

  // HEADERS WRITTEN
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written_valid <= '0;
    end else begin
      written_valid <= write_issue & write_last;
    end
  end

  // Each processor's context follows its next header to be written, so an idle start port
  // already shows the context of its next start.
  always_ff @(posedge clk) begin
    for (int p = 0; p < PROCS_PER_STORE; p++) begin
      for (int s = 0; s < SLOTS_WB; s++) begin
        if (candidate[p][s]) begin
          written_context[p*CONTEXT_BITS +: CONTEXT_BITS] <= slot_context[s];
          written_queue[p*SOURCE_BITS +: SOURCE_BITS] <= slot_queue[s];
        end
      end
    end
  end

  // CREDITS
  // A slot owes the dispatcher a credit from the cycle it is freed until its pulse is sent,
  // one pulse per cycle. After reset the store waits four cycles and then owes every slot.
  logic [SLOTS_WB-1:0] owed;
  logic [SLOTS_WB-1:0] owed_now;
  logic [SLOTS_WB-1:0] paid;
  logic [2:0]          startup_count;
  logic                credit_q;

  assign owed_now = owed | free_slot | {SLOTS_WB{startup_count == 3'd3}};

  always_comb begin
    paid = '0;
    for (int s = SLOTS_WB - 1; s >= 0; s--) begin
      if (owed_now[s]) begin
        paid = '0;
        paid[s] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      startup_count <= '0;
      owed <= '0;
      credit_q <= 1'b0;
    end else begin
      if (startup_count != 3'd4) begin
        startup_count <= startup_count + 3'd1;
      end
      owed <= owed_now & ~paid;
      credit_q <= (owed_now != '0);
    end
  end

  assign credit = credit_q;

  // READ HOLD
  // A processor's wait counts, as a thermometer code, the cycles in which its dispatch write was
  // ready and its pair was taken by an egress read or by requests that a done counts. A cycle
  // lost to an older write of another processor is not counted, because egress is not to blame.
  // The wait clears only when the processor has had no header in the buffer for a cycle, so a
  // backlog of its headers keeps the hold until the backlog is written.
  logic [3:0]                 wait_code [PROCS_PER_STORE];
  logic [PROCS_PER_STORE-1:0] hold_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_q <= '0;
      for (int p = 0; p < PROCS_PER_STORE; p++) begin
        wait_code[p] <= '0;
      end
    end else begin
      for (int p = 0; p < PROCS_PER_STORE; p++) begin
        logic present;
        logic lost;
        present = 1'b0;
        for (int s = 0; s < SLOTS_WB; s++) begin
          if (slot_valid[s] && slot_proc[s] == 2'(p)) begin
            present = 1'b1;
          end
        end
        lost = write_ready[p] && (egress_valid[p] || !write_open[p]);
        if (!present) begin
          wait_code[p] <= '0;
          hold_q[p] <= 1'b0;
        end else if (lost) begin
          wait_code[p] <= {wait_code[p][2:0], 1'b1};
          hold_q[p] <= wait_code[p][2];
        end else begin
          hold_q[p] <= wait_code[p][3];
        end
      end
    end
  end

  assign read_hold = hold_q;

  // CHECKS
  no_overflow: assert property (@(posedge clk) disable iff (!rst_n)
    !beat0_hit || (free != '0));

  beat1_has_slot: assert property (@(posedge clk) disable iff (!rst_n)
    !beat1_hit || ((fill_slot & load0_q) != '0) || ((fill_slot & slot_valid & ~slot_beat1 & ~load1_q) != '0));

  // A slot is paid within three cycles of its free and needs at least three to be filled and
  // written again, so a second free never lands on an unpaid credit.
  credit_not_lost: assert property (@(posedge clk) disable iff (!rst_n)
    (owed & free_slot) == '0);

  issue_has_candidate: assert property (@(posedge clk) disable iff (!rst_n)
    (write_issue & ~write_ready) == '0);

  one_write: assert property (@(posedge clk) disable iff (!rst_n)
    $onehot0(write_issue));

endmodule

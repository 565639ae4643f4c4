// Order queues per source, completion map and the grant loop through the link regfiles.
module order_tracker
  import torgau_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  // APPEND
  input  logic                          app_valid,
  input  logic [SOURCE_BITS-1:0]        app_queue,
  input  logic [SLOT_BITS-1:0]          app_slot,
  input  logic [LENGTH_BITS-1:0]        app_length,
  input  logic [META_BITS-1:0]          app_meta,

  // COMPLETION LANES
  input  logic [PROCS-1:0]              cmp_valid,
  input  logic [PROCS*CONTEXT_BITS-1:0] cmp_context,
  input  logic [PROCS*SOURCE_BITS-1:0]  cmp_queue,
  input  logic [PROCS-1:0]              read_hold,

  // EGRESS READ REQUEST
  output logic [STORES-1:0]             erq_valid,
  output logic [1:0]                    erq_proc,
  output logic [CONTEXT_BITS-1:0]       erq_context,

  // STAGING
  output logic                          grt_valid,
  output logic [SLOT_BITS-1:0]          grt_slot,
  output logic [SIDEBAND_BITS-1:0]      grt_sideband,
  input  logic                          stg_ready,
  input  logic                          sbr_valid,
  input  logic [SLOT_BITS-1:0]          sbr_slot,
  output logic                          sbr_ack,
  output logic [SIDEBAND_BITS-1:0]      sbr_sideband,

  // BIST
  input  logic                          bist_en,
  input  logic                          bist_ce,
  input  logic                          bist_we,
  input  logic [6:0]                    bist_addr,
  input  logic [63:0]                   bist_wdata,
  output logic [4*64-1:0]               bist_rdata
);

  // ENTRY LAYOUT
  localparam int ADDRESS_BITS = SLOT_BITS - 2;
  localparam int LINK_LSB = 0;
  localparam int SOURCE_LSB = SLOT_BITS;
  localparam int LENGTH_LSB = SOURCE_LSB + SOURCE_BITS;
  localparam int META_LSB = LENGTH_LSB + LENGTH_BITS;
  localparam int SPARE_BITS = 64 - META_LSB - META_BITS;
  localparam logic [63:0] LINK_MASK = 64'((1 << SLOT_BITS) - 1);
  localparam int NOTES = 3;

  // QUEUE STATE
  logic [QUEUES-1:0][SLOT_BITS-1:0] head;
  logic [QUEUES-1:0][SLOT_BITS-1:0] tail;
  logic [QUEUES-1:0]                nonempty;
  logic [QUEUES-1:0]                head_done;
  logic [SLOTS-1:0]                 done_map;
  logic [SLOTS-1:0]                 head_marker;

  // GRANT
  logic                             grant_fire;
  logic [QUEUES-1:0]                grant_queue;
  logic [SLOT_BITS-1:0]             grant_head;
  logic                             grant_valid_q;
  logic [QUEUES-1:0]                grant_queue_q;
  logic [SLOT_BITS-1:0]             grant_slot_q;

  // READ HOLD REGISTER
  // The partitions' read holds cross the die to the east band, so they are registered here, beside
  // the arbiter. The register costs a dispatch write 2 more lost cycles, which the write buffer's
  // three headers still cover, with no cycle to spare.
  logic [PROCS-1:0]                 read_hold_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_hold_q <= '0;
    end else begin
      read_hold_q <= read_hold;
    end
  end

  egress_arbiter u_arbiter (
    .clk           (clk),
    .rst_n         (rst_n),
    .head_done     (head_done),
    .head          (head),
    .read_hold     (read_hold_q),
    .stg_ready     (stg_ready),
    .grant_fire    (grant_fire),
    .grant_queue   (grant_queue),
    .grant_head    (grant_head),
    .grant_valid_q (grant_valid_q),
    .grant_queue_q (grant_queue_q),
    .grant_slot_q  (grant_slot_q)
  );

  // READ PORT
  // The read address leaves the arbiter without a flop, so the regfile input register
  // is the grant register. A re-read for staging is served in any cycle without a grant.
  logic [STORES-1:0]              read_enable;
  logic [ADDRESS_BITS-1:0]        read_address;
  logic [STORES-1:0][63:0]        read_data;
  logic [1:0]                     reread_store_q;

  assign sbr_ack = sbr_valid & ~grant_fire;
  assign read_address = grant_fire ? grant_head[ADDRESS_BITS-1:0] : sbr_slot[ADDRESS_BITS-1:0];

  for (genvar s = 0; s < STORES; s++) begin : g_read_enable
    assign read_enable[s] = grant_fire ? (grant_head[SLOT_BITS-1 -: 2] == 2'(s)) : (sbr_valid & (sbr_slot[SLOT_BITS-1 -: 2] == 2'(s)));
  end

  always_ff @(posedge clk) begin
    if (sbr_ack) begin
      reread_store_q <= sbr_slot[SLOT_BITS-1 -: 2];
    end
  end

  // APPEND
  logic                           append_nonempty;
  logic [SLOT_BITS-1:0]           append_old_tail;
  logic                           append_to_empty;
  logic                           append_link;

  assign append_nonempty = nonempty[app_queue];
  assign append_old_tail = tail[app_queue];
  assign append_to_empty = app_valid & ~append_nonempty;
  assign append_link = app_valid & append_nonempty;

  // LINK NOTES
  // Each append that links an old tail is kept for three cycles. The link is written at
  // the second edge after the append, and a read at that edge still returns the old
  // word, so a head advance up to three cycles after the append takes the link from here.
  logic [NOTES-1:0]                note_valid_q;
  logic [NOTES-1:0][SLOT_BITS-1:0] note_tail_q;
  logic [NOTES-1:0][SLOT_BITS-1:0] note_link_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      note_valid_q <= '0;
    end else begin
      note_valid_q <= {note_valid_q[NOTES-2:0], append_link};
    end
  end

  always_ff @(posedge clk) begin
    note_tail_q <= {note_tail_q[NOTES-2:0], append_old_tail};
    note_link_q <= {note_link_q[NOTES-2:0], app_slot};
  end

  // WRITE PORT
  // The new entry is written whole from the append cycle, and the old tail's link alone
  // one cycle later. Appends come at most every second cycle, so the two writes never
  // meet on one port. Enable and address come straight from flops.
  logic [STORES-1:0]              write_enable_q;
  logic [ADDRESS_BITS-1:0]        write_address_q;
  logic [63:0]                    write_data_q;
  logic                           write_link_only_q;
  logic [63:0]                    write_mask;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_enable_q <= '0;
    end else begin
      for (int s = 0; s < STORES; s++) begin
        write_enable_q[s] <= (app_valid & (app_slot[SLOT_BITS-1 -: 2] == 2'(s))) | (note_valid_q[0] & (note_tail_q[0][SLOT_BITS-1 -: 2] == 2'(s)));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (app_valid) begin
      write_address_q <= app_slot[ADDRESS_BITS-1:0];
      write_data_q <= {SPARE_BITS'(0), app_meta, app_length, app_queue, app_slot};
      write_link_only_q <= 1'b0;
    end else if (note_valid_q[0]) begin
      write_address_q <= note_tail_q[0][ADDRESS_BITS-1:0];
      write_link_only_q <= 1'b1;
    end
  end

  assign write_mask = write_link_only_q ? LINK_MASK : '1;

  // LINK REGFILES
  for (genvar s = 0; s < STORES; s++) begin : g_links
    regfile_128x64 u_regfile (
      .clk        (clk),
      .wen        (write_enable_q[s]),
      .waddr      (write_address_q),
      .wdata      (write_data_q),
      .wmask      (write_mask),
      .ren        (read_enable[s]),
      .raddr      (read_address),
      .rdata      (read_data[s]),
      .bist_en    (bist_en),
      .bist_ce    (bist_ce),
      .bist_we    (bist_we),
      .bist_addr  (bist_addr),
      .bist_wdata (bist_wdata)
    );

    assign bist_rdata[64*s +: 64] = read_data[s];
  end

  // HEAD ADVANCE
  // One cycle after the grant the head moves to the link of the granted entry. A new
  // entry is written linked to itself, so a granted header whose link points back to it
  // was the tail. The queue then empties, unless an append to the same queue arrives in
  // this cycle, which becomes the head at once.
  logic [63:0]                    granted_entry;
  logic [NOTES-1:0]               note_hit;
  logic [SLOT_BITS-1:0]           noted_link;
  logic [SLOT_BITS-1:0]           granted_link;
  logic [SOURCE_BITS-1:0]         granted_index;
  logic                           granted_last;
  logic                           append_here;
  logic                           advance;
  logic                           emptied;
  logic [SLOT_BITS-1:0]           next_head;

  assign granted_entry = read_data[grant_slot_q[SLOT_BITS-1 -: 2]];

  always_comb begin
    noted_link = '0;
    for (int k = 0; k < NOTES; k++) begin
      note_hit[k] = note_valid_q[k] & (note_tail_q[k] == grant_slot_q);
      noted_link = noted_link | (note_link_q[k] & {SLOT_BITS{note_hit[k]}});
    end
  end

  assign granted_link = (note_hit != '0) ? noted_link : granted_entry[LINK_LSB +: SLOT_BITS];

  always_comb begin
    granted_index = '0;
    for (int q = 0; q < QUEUES; q++) begin
      granted_index = granted_index | (SOURCE_BITS'(q) & {SOURCE_BITS{grant_queue_q[q]}});
    end
  end

  assign granted_last = granted_link == grant_slot_q;
  assign append_here = app_valid & grant_queue_q[app_queue];
  assign advance = grant_valid_q & (~granted_last | append_here);
  assign emptied = grant_valid_q & granted_last & ~append_here;
  assign next_head = granted_last ? app_slot : granted_link;

  // LOOKUPS
  // A new head looks up its map bit one cycle after it is set, from the loop or from an
  // append to an empty queue. Its marker is set at the same edge as the head, so a
  // completion in the lookup cycle sets head-done through the lanes.
  logic                           loop_lookup_valid_q;
  logic [SOURCE_BITS-1:0]         loop_lookup_queue_q;
  logic [SLOT_BITS-1:0]           loop_lookup_slot_q;
  logic                           append_lookup_valid_q;
  logic [SOURCE_BITS-1:0]         append_lookup_queue_q;
  logic [SLOT_BITS-1:0]           append_lookup_slot_q;
  logic                           loop_found;
  logic                           append_found;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loop_lookup_valid_q <= 1'b0;
      append_lookup_valid_q <= 1'b0;
    end else begin
      loop_lookup_valid_q <= advance;
      append_lookup_valid_q <= append_to_empty;
    end
  end

  always_ff @(posedge clk) begin
    loop_lookup_queue_q <= granted_index;
    loop_lookup_slot_q <= next_head;
    append_lookup_queue_q <= app_queue;
    append_lookup_slot_q <= app_slot;
  end

  assign loop_found = loop_lookup_valid_q & done_map[loop_lookup_slot_q];
  assign append_found = append_lookup_valid_q & done_map[append_lookup_slot_q];

  // COMPLETION LANES
  logic [PROCS-1:0]               lane_hit;
  logic [QUEUES-1:0]              lane_done;

  always_comb begin
    lane_done = '0;
    for (int l = 0; l < PROCS; l++) begin
      lane_hit[l] = cmp_valid[l] & head_marker[l*32 + int'(cmp_context[l*CONTEXT_BITS +: CONTEXT_BITS])];
      lane_done = lane_done | ({QUEUES{lane_hit[l]}} & (QUEUES'(1) << cmp_queue[l*SOURCE_BITS +: SOURCE_BITS]));
    end
  end

  // SLOT DECODES
  logic [SLOTS-1:0]               grant_clear;
  logic [SLOTS-1:0]               marker_set;
  logic [SLOTS-1:0]               lane_set;

  assign grant_clear = {SLOTS{grant_valid_q}} & (SLOTS'(1) << grant_slot_q);
  assign marker_set = ({SLOTS{advance}} & (SLOTS'(1) << next_head)) | ({SLOTS{append_to_empty}} & (SLOTS'(1) << app_slot));

  for (genvar l = 0; l < PROCS; l++) begin : g_lane_set
    assign lane_set[l*32 +: 32] = {32{cmp_valid[l]}} & (32'(1) << cmp_context[l*CONTEXT_BITS +: CONTEXT_BITS]);
  end

  // MAP AND MARKERS
  // Both bits of a slot clear one cycle after its grant, long before the slot is freed.
  for (genvar i = 0; i < SLOTS; i++) begin : g_slot
    if (i % 32 < CONTEXTS) begin : g_used
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          done_map[i] <= 1'b0;
          head_marker[i] <= 1'b0;
        end else begin
          done_map[i] <= (done_map[i] & ~grant_clear[i]) | lane_set[i];
          head_marker[i] <= (head_marker[i] & ~grant_clear[i]) | marker_set[i];
        end
      end
    end else begin : g_unused
      assign done_map[i] = 1'b0;
      assign head_marker[i] = 1'b0;
    end
  end

  // QUEUE UPDATE
  // Head-done of a granted queue clears one cycle after the grant. The arbiter gives no
  // grant in that cycle, and nothing can set the flag before the new head's lookup.
  for (genvar q = 0; q < QUEUES; q++) begin : g_queue
    logic appended;
    logic granted;

    assign appended = app_valid & (app_queue == SOURCE_BITS'(q));
    assign granted = grant_valid_q & grant_queue_q[q];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        nonempty[q] <= 1'b0;
        head_done[q] <= 1'b0;
      end else begin
        nonempty[q] <= (nonempty[q] & ~(emptied & grant_queue_q[q])) | appended;
        head_done[q] <= (head_done[q] & ~granted) | lane_done[q] | (loop_found & (loop_lookup_queue_q == SOURCE_BITS'(q))) | (append_found & (append_lookup_queue_q == SOURCE_BITS'(q)));
      end
    end

    always_ff @(posedge clk) begin
      if (advance & grant_queue_q[q]) begin
        head[q] <= next_head;
      end else if (appended & ~nonempty[q]) begin
        head[q] <= app_slot;
      end
      if (appended) begin
        tail[q] <= app_slot;
      end
    end
  end

  // OUTPUTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      erq_valid <= '0;
    end else begin
      for (int s = 0; s < STORES; s++) begin
        erq_valid[s] <= grant_fire & (grant_head[SLOT_BITS-1 -: 2] == 2'(s));
      end
    end
  end

  assign erq_proc = grant_slot_q[CONTEXT_BITS +: 2];
  assign erq_context = grant_slot_q[CONTEXT_BITS-1:0];
  assign grt_valid = grant_valid_q;
  assign grt_slot = grant_slot_q;
  assign grt_sideband = {granted_entry[SOURCE_LSB +: SOURCE_BITS], granted_entry[LENGTH_LSB +: LENGTH_BITS], granted_entry[META_LSB +: META_BITS]};
  assign sbr_sideband = {read_data[reread_store_q][SOURCE_LSB +: SOURCE_BITS], read_data[reread_store_q][LENGTH_LSB +: LENGTH_BITS], read_data[reread_store_q][META_LSB +: META_BITS]};

  // CHECKS
  logic [SLOT_BITS-1:0] lane_slot [PROCS];

  always_comb begin
    for (int l = 0; l < PROCS; l++) begin
      lane_slot[l] = {PROC_BITS'(l), cmp_context[l*CONTEXT_BITS +: CONTEXT_BITS]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ((head_done & ~nonempty) == '0);
      assert (!(app_valid && note_valid_q[0]));
      assert (!app_valid || !head_marker[app_slot]);
      assert ((note_hit & (note_hit - NOTES'(1))) == '0);
      assert (!(grant_fire && loop_lookup_valid_q && grant_queue[loop_lookup_queue_q]));
      assert (!(grant_fire && append_lookup_valid_q && grant_queue[append_lookup_queue_q]));
      assert (!(grant_fire && read_hold_q[grant_head[SLOT_BITS-1 -: PROC_BITS]]));
      assert (!grant_valid_q || granted_last == (tail[granted_index] == grant_slot_q));
      assert (!(grant_fire && write_enable_q[grant_head[SLOT_BITS-1 -: 2]] && !write_link_only_q && write_address_q == grant_head[ADDRESS_BITS-1:0]));
      for (int l = 0; l < PROCS; l++) begin
        assert (!cmp_valid[l] || !done_map[lane_slot[l]]);
        assert (!lane_hit[l] || head[cmp_queue[l*SOURCE_BITS +: SOURCE_BITS]] == lane_slot[l]);
      end
    end
  end

endmodule

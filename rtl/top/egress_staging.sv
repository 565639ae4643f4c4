// Egress staging: bypass, 64-header staging SRAMs and the egress output register.
module egress_staging
  import torgau_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // RETURN ROWS
  input  logic [1:0]                  ret_valid,
  input  logic [1:0]                  ret_last,
  input  logic [2*BEAT_BITS-1:0]      ret_data,

  // GRANTS AND SIDEBAND RE-READ
  input  logic                        grt_valid,
  input  logic [SLOT_BITS-1:0]        grt_slot,
  input  logic [SIDEBAND_BITS-1:0]    grt_sideband,
  output logic                        stg_ready,
  output logic                        sbr_valid,
  output logic [SLOT_BITS-1:0]        sbr_slot,
  input  logic                        sbr_ack,
  input  logic [SIDEBAND_BITS-1:0]    sbr_sideband,

  // EGRESS PORT
  output logic                        egr_valid,
  input  logic                        egr_ready,
  output logic [BEAT_BITS-1:0]        egr_data,
  output logic                        egr_last,
  output logic [SOURCE_BITS-1:0]      egr_source,
  output logic [LENGTH_BITS-1:0]      egr_length,
  output logic [META_BITS-1:0]        egr_meta,

  // CONTEXT FREE AND COUNTER
  output logic                        free_valid,
  output logic [SLOT_BITS-1:0]        free_slot,
  output logic                        header_out,

  // BIST
  input  logic                        bist_en,
  input  logic                        bist_ce,
  input  logic                        bist_we,
  input  logic [5:0]                  bist_addr,
  input  logic [255:0]                bist_wdata,
  output logic [4*256-1:0]            bist_rdata
);

  localparam int PTR_BITS = 7;            // staging word and wrap bit
  localparam int GRANT_DEPTH = 4;
  localparam int SIDE_DEPTH = 4;
  localparam int SKID_DEPTH = 3;
  localparam int GROUP_BITS = 64;         // data flops behind one clock gate
  localparam int GROUPS = BEAT_BITS / GROUP_BITS;

  // ARRIVING BEAT
  logic                 beat_valid;
  logic                 beat_last;
  logic [BEAT_BITS-1:0] beat_data;
  logic                 first_beat;
  logic                 second_beat;

  assign beat_valid = ret_valid[0] | ret_valid[1];
  assign beat_last = ret_valid[1] ? ret_last[1] : ret_last[0];
  assign beat_data = ret_valid[1] ? ret_data[BEAT_BITS +: BEAT_BITS] : ret_data[0 +: BEAT_BITS];
  assign first_beat = beat_valid & ~beat_last;
  assign second_beat = beat_valid & beat_last;

  // GRANTS IN FLIGHT
  // Grants reach the rows in order, so each first beat takes the oldest entry.
  logic [SLOT_BITS-1:0]     grant_slot     [GRANT_DEPTH];
  logic [SIDEBAND_BITS-1:0] grant_sideband [GRANT_DEPTH];
  logic [1:0]               grant_write_ptr;
  logic [1:0]               grant_read_ptr;
  logic [2:0]               grant_count;
  logic [SLOT_BITS-1:0]     grant_head_slot;
  logic [SIDEBAND_BITS-1:0] grant_head_sideband;

  assign grant_head_slot = grant_slot[grant_read_ptr];
  assign grant_head_sideband = grant_sideband[grant_read_ptr];

  always_ff @(posedge clk) begin
    if (grt_valid) begin
      grant_slot[grant_write_ptr] <= grt_slot;
      grant_sideband[grant_write_ptr] <= grt_sideband;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_write_ptr <= '0;
      grant_read_ptr <= '0;
      grant_count <= '0;
    end else begin
      grant_write_ptr <= grant_write_ptr + 2'(grt_valid);
      grant_read_ptr <= grant_read_ptr + 2'(first_beat);
      grant_count <= grant_count + 3'(grt_valid) - 3'(first_beat);
    end
  end

  // STAGING POINTERS
  logic [PTR_BITS-1:0] stage_first_ptr;   // next word for a staged first beat
  logic [PTR_BITS-1:0] stage_second_ptr;
  logic [PTR_BITS-1:0] request_ptr;       // next header whose sideband is to be re-read
  logic [PTR_BITS-1:0] read_first_ptr;
  logic [PTR_BITS-1:0] read_second_ptr;
  logic                staging_empty;
  logic                read_second_next;

  assign staging_empty = stage_first_ptr == read_second_ptr;
  assign read_second_next = read_first_ptr != read_second_ptr;

  // OUTPUT QUEUE STATE
  logic                     out_valid;
  logic                     out_last;
  logic [BEAT_BITS-1:0]     out_data;
  logic [SLOT_BITS-1:0]     out_slot;
  logic [SIDEBAND_BITS-1:0] out_sideband;
  logic                     out_load;
  logic [SKID_DEPTH-1:0][BEAT_BITS-1:0] skid_data;
  logic                     skid_last [SKID_DEPTH];
  logic [1:0]               skid_write_ptr;
  logic [1:0]               skid_read_ptr;
  logic [1:0]               skid_count;
  logic                     skid_empty;
  logic                     read_pipe_valid [2];
  logic                     read_pipe_second [2];

  assign out_load = ~out_valid | egr_ready;
  assign skid_empty = skid_count == 2'd0;

  // BYPASS DECISION
  // A first beat bypasses only when nothing older is staged, read or queued,
  // and its second beat follows it into the output register or the skid.
  // The output register and an empty skid hold both beats whether or not
  // egr_ready is high, so the decision does not wait for it.
  logic staged_header;
  logic bypass_open;
  logic bypass_first;
  logic bypass_second;
  logic stage_first;
  logic stage_second;

  assign bypass_open = staging_empty & ~read_pipe_valid[0] & ~read_pipe_valid[1] & skid_empty;
  assign bypass_first = first_beat & bypass_open;
  assign bypass_second = second_beat & ~staged_header;
  assign stage_first = first_beat & ~bypass_first;
  assign stage_second = second_beat & staged_header;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staged_header <= 1'b0;
    end else if (first_beat) begin
      staged_header <= ~bypass_first;
    end
  end

  // READ SCHEDULE
  // Beat 0 lives in SRAMs 0 and 1 and beat 1 in SRAMs 2 and 3. An arriving beat
  // always owns its pair, so a read waits a cycle when it wants the same pair.
  // A read is issued only if its data has a place in the output register or
  // the skid even when egr_ready stays low from now on. With three skid
  // entries that still allows one read per cycle while the port drains.
  logic [2:0] queued;
  logic       read_room;
  logic       read_first_ok;
  logic       read_second_ok;
  logic       read_issue;
  logic       read_first;
  logic       read_second;

  assign queued = 3'(out_valid) + 3'(skid_count) + 3'(read_pipe_valid[0]) + 3'(read_pipe_valid[1]);
  assign read_room = queued <= 3'(SKID_DEPTH);
  assign read_first_ok = ~read_second_next & (read_first_ptr != request_ptr) & ~first_beat;
  assign read_second_ok = read_second_next & (read_second_ptr != stage_second_ptr) & ~second_beat;
  assign read_issue = (read_first_ok | read_second_ok) & read_room;
  assign read_first = read_issue & ~read_second_next;
  assign read_second = read_issue & read_second_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_first_ptr <= '0;
      stage_second_ptr <= '0;
      read_first_ptr <= '0;
      read_second_ptr <= '0;
    end else begin
      stage_first_ptr <= stage_first_ptr + PTR_BITS'(stage_first);
      stage_second_ptr <= stage_second_ptr + PTR_BITS'(stage_second);
      read_first_ptr <= read_first_ptr + PTR_BITS'(read_first);
      read_second_ptr <= read_second_ptr + PTR_BITS'(read_second);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pipe_valid[0] <= 1'b0;
      read_pipe_valid[1] <= 1'b0;
    end else begin
      read_pipe_valid[0] <= read_issue;
      read_pipe_valid[1] <= read_pipe_valid[0];
    end
  end

  always_ff @(posedge clk) begin
    read_pipe_second[0] <= read_second_next;
    read_pipe_second[1] <= read_pipe_second[0];
  end

  // SRAM CONTROL
  // Enable, write enable and address come from flops beside the macro pins.
  logic [3:0]   sram_ce;
  logic [3:0]   sram_we;
  logic [5:0]   sram_addr  [4];
  logic [255:0] sram_rdata [4];
  logic [1:0]   pair_ce;
  logic [1:0]   pair_we;
  logic [5:0]   pair_addr  [2];

  assign pair_ce[0] = stage_first | read_first;
  assign pair_we[0] = stage_first;
  assign pair_addr[0] = first_beat ? stage_first_ptr[5:0] : read_first_ptr[5:0];
  assign pair_ce[1] = stage_second | read_second;
  assign pair_we[1] = stage_second;
  assign pair_addr[1] = second_beat ? stage_second_ptr[5:0] : read_second_ptr[5:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sram_ce <= '0;
      sram_we <= '0;
    end else begin
      sram_ce <= {pair_ce[1], pair_ce[1], pair_ce[0], pair_ce[0]};
      sram_we <= {pair_we[1], pair_we[1], pair_we[0], pair_we[0]};
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < 4; m++) begin
      sram_addr[m] <= pair_addr[m / 2];
    end
  end

  // WRITE DATA
  logic                 write_clk;
  logic [BEAT_BITS-1:0] write_data;

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (beat_valid),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_data <= beat_data;
  end

  // STAGING SRAMS
  for (genvar m = 0; m < 4; m++) begin : g_sram
    sram_64x256 u_sram (
      .clk        (clk),
      .ce         (sram_ce[m]),
      .we         (sram_we[m]),
      .addr       (sram_addr[m]),
      .wdata      (write_data[(m % 2) * 256 +: 256]),
      .rdata      (sram_rdata[m]),
      .bist_en    (bist_en),
      .bist_ce    (bist_ce),
      .bist_we    (bist_we),
      .bist_addr  (bist_addr),
      .bist_wdata (bist_wdata)
    );

    assign bist_rdata[m * 256 +: 256] = sram_rdata[m];
  end

  // STAGED SLOTS
  // Every first beat writes its slot at the staging write word. A bypassed
  // header leaves that word unclaimed, which keeps egr_ready off the gate enables.
  logic [STAGING_DEPTH-1:0][SLOT_BITS-1:0] slot_store;

  for (genvar i = 0; i < STAGING_DEPTH; i++) begin : g_slot
    logic                 entry_clk;
    logic [SLOT_BITS-1:0] entry_slot;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (first_beat & (stage_first_ptr[5:0] == 6'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_slot <= grant_head_slot;
    end

    assign slot_store[i] = entry_slot;
  end

  // SIDEBAND RE-READ
  // One request is open at a time, and the next is loaded the cycle after an
  // acknowledge. The returned sideband joins the slot it was read for.
  logic                     request_valid;
  logic [SLOT_BITS-1:0]     request_slot;
  logic                     request_done;
  logic                     reply_valid;
  logic [SLOT_BITS-1:0]     reply_slot;
  logic [SLOT_BITS-1:0]     side_slot     [SIDE_DEPTH];
  logic [SIDEBAND_BITS-1:0] side_sideband [SIDE_DEPTH];
  logic [1:0]               side_write_ptr;
  logic [1:0]               side_read_ptr;
  logic [2:0]               side_count;
  logic                     side_room;
  logic                     side_pop;

  assign request_done = request_valid & sbr_ack;
  assign side_room = (side_count + 3'(reply_valid)) < 3'(SIDE_DEPTH);
  assign sbr_valid = request_valid;
  assign sbr_slot = request_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      request_ptr <= '0;
      reply_valid <= 1'b0;
    end else begin
      if (request_done) begin
        request_valid <= 1'b0;
      end else if (!request_valid && request_ptr != stage_first_ptr && side_room) begin
        request_valid <= 1'b1;
      end
      request_ptr <= request_ptr + PTR_BITS'(request_done);
      reply_valid <= request_done;
    end
  end

  always_ff @(posedge clk) begin
    if (!request_valid) begin
      request_slot <= slot_store[request_ptr[5:0]];
    end
    if (request_done) begin
      reply_slot <= request_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (reply_valid) begin
      side_slot[side_write_ptr] <= reply_slot;
      side_sideband[side_write_ptr] <= sbr_sideband;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      side_write_ptr <= '0;
      side_read_ptr <= '0;
      side_count <= '0;
    end else begin
      side_write_ptr <= side_write_ptr + 2'(reply_valid);
      side_read_ptr <= side_read_ptr + 2'(side_pop);
      side_count <= side_count + 3'(reply_valid) - 3'(side_pop);
    end
  end

  // BYPASSED SIDEBAND
  // A bypassed first beat may wait in the skid while later grants move the
  // grant FIFO on, so its slot and sideband are kept until it leaves the skid.
  // The skid is empty at a bypass, so that beat is the oldest entry.
  logic                     bypass_held;
  logic [SLOT_BITS-1:0]     bypass_slot;
  logic [SIDEBAND_BITS-1:0] bypass_sideband;

  always_ff @(posedge clk) begin
    if (bypass_first) begin
      bypass_slot <= grant_head_slot;
      bypass_sideband <= grant_head_sideband;
    end
  end

  // OUTPUT QUEUE
  // Beats enter in order from the skid, then from the SRAM read, then from
  // the return row. The output register takes the oldest when it is free.
  // Selects use registered state only, and egr_ready enters at the enables.
  logic                 landing;
  logic                 in_valid;
  logic                 in_last;
  logic [BEAT_BITS-1:0] in_data;
  logic                 in_first_early;
  logic                 skid_full;
  logic                 skid_write;
  logic                 take_skid;
  logic                 take_in;
  logic                 skid_push;
  logic                 next_last;
  logic [BEAT_BITS-1:0] next_data;
  logic                 next_first;
  logic                 next_from_grant;
  logic                 next_from_bypass;
  logic [3:0]           in_select;        // beat 0 read, beat 1 read, row 0, row 1

  assign landing = read_pipe_valid[1];
  assign in_valid = landing | bypass_first | bypass_second;
  assign in_last = landing ? read_pipe_second[1] : beat_last;

  // One AND-OR level with one-hot selects, to keep the wide select shallow
  assign in_select[0] = landing & ~read_pipe_second[1];
  assign in_select[1] = landing & read_pipe_second[1];
  assign in_select[2] = ~landing & ret_valid[0];
  assign in_select[3] = ~landing & ret_valid[1];
  assign in_data = ({BEAT_BITS{in_select[0]}} & {sram_rdata[1], sram_rdata[0]})
                 | ({BEAT_BITS{in_select[1]}} & {sram_rdata[3], sram_rdata[2]})
                 | ({BEAT_BITS{in_select[2]}} & ret_data[0 +: BEAT_BITS])
                 | ({BEAT_BITS{in_select[3]}} & ret_data[BEAT_BITS +: BEAT_BITS]);
  assign in_first_early = landing ? ~read_pipe_second[1] : first_beat & bypass_open;

  assign take_skid = out_load & ~skid_empty;
  assign take_in = out_load & skid_empty & in_valid;
  assign skid_push = in_valid & ~take_in;
  assign next_last = skid_empty ? in_last : skid_last[skid_read_ptr];
  assign next_data = skid_empty ? in_data : skid_data[skid_read_ptr];
  assign next_first = out_load & (skid_empty ? in_first_early : ~skid_last[skid_read_ptr]);
  assign next_from_grant = skid_empty & ~landing;
  assign next_from_bypass = ~skid_empty & bypass_held;
  assign side_pop = next_first & ~next_from_grant & ~next_from_bypass;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bypass_held <= 1'b0;
    end else if (bypass_first) begin
      bypass_held <= ~take_in;
    end else if (take_skid) begin
      bypass_held <= 1'b0;
    end
  end

  // The skid entry at the write pointer is free unless the skid is full, and
  // nothing enters a full skid, so every arriving beat may be written there.
  assign skid_full = skid_count == 2'(SKID_DEPTH);
  assign skid_write = (landing | beat_valid) & ~skid_full;

  for (genvar e = 0; e < SKID_DEPTH; e++) begin : g_skid
    logic entry_write;

    assign entry_write = skid_write & (skid_write_ptr == 2'(e));

    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      logic                  group_clk;
      logic [GROUP_BITS-1:0] group_data;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (entry_write),
        .test_enable (scan_en),
        .gated_clk   (group_clk)
      );

      always_ff @(posedge group_clk) begin
        group_data <= in_data[g * GROUP_BITS +: GROUP_BITS];
      end

      assign skid_data[e][g * GROUP_BITS +: GROUP_BITS] = group_data;
    end

    always_ff @(posedge clk) begin
      if (entry_write) begin
        skid_last[e] <= in_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_write_ptr <= '0;
      skid_read_ptr <= '0;
      skid_count <= '0;
    end else begin
      if (skid_push) begin
        skid_write_ptr <= (skid_write_ptr == 2'(SKID_DEPTH - 1)) ? '0 : skid_write_ptr + 2'd1;
      end
      if (take_skid) begin
        skid_read_ptr <= (skid_read_ptr == 2'(SKID_DEPTH - 1)) ? '0 : skid_read_ptr + 2'd1;
      end
      skid_count <= skid_count + 2'(skid_push) - 2'(take_skid);
    end
  end

  // EGRESS OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (out_load) begin
      out_valid <= take_skid | take_in;
    end
  end

  // The data groups are clock gated so that egr_ready, which arrives late,
  // drives a few gate enables instead of every data flop.
  for (genvar g = 0; g < GROUPS; g++) begin : g_out
    logic                  group_clk;
    logic [GROUP_BITS-1:0] group_data;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (out_load),
      .test_enable (scan_en),
      .gated_clk   (group_clk)
    );

    always_ff @(posedge group_clk) begin
      group_data <= next_data[g * GROUP_BITS +: GROUP_BITS];
    end

    assign out_data[g * GROUP_BITS +: GROUP_BITS] = group_data;
  end

  logic side_clk;

  clock_gate u_side_gate (
    .clk         (clk),
    .enable      (next_first),
    .test_enable (scan_en),
    .gated_clk   (side_clk)
  );

  always_ff @(posedge side_clk) begin
    if (next_from_grant) begin
      out_slot <= grant_head_slot;
      out_sideband <= grant_head_sideband;
    end else if (next_from_bypass) begin
      out_slot <= bypass_slot;
      out_sideband <= bypass_sideband;
    end else begin
      out_slot <= side_slot[side_read_ptr];
      out_sideband <= side_sideband[side_read_ptr];
    end
  end

  always_ff @(posedge clk) begin
    if (out_load) begin
      out_last <= next_last;
    end
  end

  assign egr_valid = out_valid & rst_n;
  assign egr_data = out_data;
  assign egr_last = out_last;
  assign egr_source = out_sideband[LENGTH_BITS + META_BITS +: SOURCE_BITS];
  assign egr_length = out_sideband[META_BITS +: LENGTH_BITS];
  assign egr_meta = out_sideband[0 +: META_BITS];

  // CONTEXT FREE
  // Registered because the dispatcher sits at the far side of the block.
  logic                 sent_valid;
  logic [SLOT_BITS-1:0] sent_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent_valid <= 1'b0;
    end else begin
      sent_valid <= out_valid & egr_ready & out_last;
    end
  end

  // The slot is read only under sent_valid, so it loads in every cycle
  always_ff @(posedge clk) begin
    sent_slot <= out_slot;
  end

  assign free_valid = sent_valid;
  assign free_slot = sent_slot;
  assign header_out = sent_valid;

  // STAGING ROOM
  // Headers count from their grant until they bypass or their beat 1 is read
  // from the SRAMs. The late terms are applied last to keep egr_ready short.
  logic [PTR_BITS-1:0] reserved;
  logic [PTR_BITS-1:0] reserved_base;
  logic                release_header;
  logic                stg_ready_q;

  assign reserved_base = reserved + PTR_BITS'(grt_valid);
  assign release_header = bypass_first | read_second;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved <= '0;
      stg_ready_q <= 1'b0;
    end else begin
      reserved <= release_header ? reserved_base - PTR_BITS'(1) : reserved_base;
      stg_ready_q <= release_header ? (reserved_base <= PTR_BITS'(STAGING_DEPTH)) : (reserved_base < PTR_BITS'(STAGING_DEPTH));
    end
  end

  assign stg_ready = stg_ready_q;

  // ASSERTIONS
  logic expect_second;
  logic grant_last_cycle;
  logic room_last_cycle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expect_second <= 1'b0;
      grant_last_cycle <= 1'b0;
      room_last_cycle <= 1'b0;
    end else begin
      if (beat_valid) begin
        expect_second <= first_beat;
      end
      grant_last_cycle <= grt_valid;
      room_last_cycle <= stg_ready_q;
    end
  end

  one_row_beat: assert property (@(posedge clk) disable iff (!rst_n) !(ret_valid[0] && ret_valid[1]));
  beat_order: assert property (@(posedge clk) disable iff (!rst_n) !beat_valid || (beat_last == expect_second));
  grant_spacing: assert property (@(posedge clk) disable iff (!rst_n) !grt_valid || !grant_last_cycle);
  grant_with_room: assert property (@(posedge clk) disable iff (!rst_n) !grt_valid || room_last_cycle);
  grant_fifo_room: assert property (@(posedge clk) disable iff (!rst_n) !grt_valid || (grant_count < 3'(GRANT_DEPTH)));
  grant_for_beat: assert property (@(posedge clk) disable iff (!rst_n) !first_beat || (grant_count != 3'd0));
  staging_not_full: assert property (@(posedge clk) disable iff (!rst_n) !stage_first || ((stage_first_ptr - read_second_ptr) < PTR_BITS'(STAGING_DEPTH)));
  reserved_bound: assert property (@(posedge clk) disable iff (!rst_n) reserved <= PTR_BITS'(STAGING_DEPTH));
  skid_room: assert property (@(posedge clk) disable iff (!rst_n) !skid_push || skid_write);
  skid_full_quiet: assert property (@(posedge clk) disable iff (!rst_n) !skid_full || !in_valid);
  bypass_held_first: assert property (@(posedge clk) disable iff (!rst_n) !bypass_held || (!skid_empty && !skid_last[skid_read_ptr]));
  bypass_alone: assert property (@(posedge clk) disable iff (!rst_n) !(bypass_first || bypass_second) || !(landing || read_issue));
  side_ready: assert property (@(posedge clk) disable iff (!rst_n) !side_pop || (side_count != 3'd0));
  ack_with_request: assert property (@(posedge clk) disable iff (!rst_n) !sbr_ack || request_valid);
  bist_quiet: assert property (@(posedge clk) disable iff (!rst_n) !bist_en || !(beat_valid || grt_valid || out_valid || |sram_ce));

endmodule

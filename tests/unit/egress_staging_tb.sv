// Unit testbench of the egress staging against a model of the tracker, rows and egress port.
`timescale 1ns/1ps

module egress_staging_tb;
  import torgau_pkg::*;

  localparam int MAX_HEADERS = 4096;
  localparam int RETURN_DELAY = 4;        // grant in cycle 3, beat 0 in cycle 7

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  longint cycle = 0;

  always #0.5555 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // DUT
  logic [1:0]               ret_valid;
  logic [1:0]               ret_last;
  logic [2*BEAT_BITS-1:0]   ret_data;
  logic                     grt_valid;
  logic [SLOT_BITS-1:0]     grt_slot;
  logic [SIDEBAND_BITS-1:0] grt_sideband;
  logic                     stg_ready;
  logic                     sbr_valid;
  logic [SLOT_BITS-1:0]     sbr_slot;
  logic                     sbr_ack;
  logic [SIDEBAND_BITS-1:0] sbr_sideband;
  logic                     egr_valid;
  logic                     egr_ready;
  logic [BEAT_BITS-1:0]     egr_data;
  logic                     egr_last;
  logic [SOURCE_BITS-1:0]   egr_source;
  logic [LENGTH_BITS-1:0]   egr_length;
  logic [META_BITS-1:0]     egr_meta;
  logic                     free_valid;
  logic [SLOT_BITS-1:0]     free_slot;
  logic                     header_out;
  logic [4*256-1:0]         bist_rdata;

  egress_staging dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .ret_valid    (ret_valid),
    .ret_last     (ret_last),
    .ret_data     (ret_data),
    .grt_valid    (grt_valid),
    .grt_slot     (grt_slot),
    .grt_sideband (grt_sideband),
    .stg_ready    (stg_ready),
    .sbr_valid    (sbr_valid),
    .sbr_slot     (sbr_slot),
    .sbr_ack      (sbr_ack),
    .sbr_sideband (sbr_sideband),
    .egr_valid    (egr_valid),
    .egr_ready    (egr_ready),
    .egr_data     (egr_data),
    .egr_last     (egr_last),
    .egr_source   (egr_source),
    .egr_length   (egr_length),
    .egr_meta     (egr_meta),
    .free_valid   (free_valid),
    .free_slot    (free_slot),
    .header_out   (header_out),
    .bist_en      (1'b0),
    .bist_ce      (1'b0),
    .bist_we      (1'b0),
    .bist_addr    ('0),
    .bist_wdata   ('0),
    .bist_rdata   (bist_rdata)
  );

  // MODEL STATE
  logic [2*BEAT_BITS-1:0]   header_data     [MAX_HEADERS];
  logic [SIDEBAND_BITS-1:0] header_sideband [MAX_HEADERS];
  logic [SLOT_BITS-1:0]     header_slot     [MAX_HEADERS];
  logic [SIDEBAND_BITS-1:0] regfile         [SLOTS];
  bit                       slot_busy       [SLOTS];
  longint                   grant_cycle     [MAX_HEADERS];
  int granted = 0;                        // headers granted so far
  int sent = 0;                           // headers whose beat 1 left
  int sent_beat = 0;
  int errors = 0;
  int grant_budget = 0;                   // headers the phase may still grant
  int grant_gap = 0;                      // extra idle cycles between grants, random up to this
  int ready_percent = 100;
  int ack_percent = 100;
  int gap_left = 0;

  task automatic fail(input string what);
    $display("BENCH FAIL cycle %0d: %s", cycle, what);
    errors++;
  endtask

  // GRANTS
  // The arbiter samples stg_ready one cycle ahead of grt_valid and never
  // grants in two consecutive cycles.
  always @(posedge clk) begin
    if (!rst_n) begin
      grt_valid <= 1'b0;
    end else begin
      grt_valid <= 1'b0;
      if (gap_left > 0) begin
        gap_left <= gap_left - 1;
      end else if (stg_ready && !grt_valid && grant_budget > 0 && granted < MAX_HEADERS) begin
        int slot;
        slot = $urandom_range(SLOTS - 1);
        while (slot_busy[slot]) begin
          slot = (slot + 1) % SLOTS;
        end
        slot_busy[slot] = 1'b1;
        for (int w = 0; w < 2 * BEAT_BITS / 32; w++) begin
          header_data[granted][w * 32 +: 32] = $urandom;
        end
        header_sideband[granted] = {$urandom, $urandom} & {SIDEBAND_BITS{1'b1}};
        header_slot[granted] = SLOT_BITS'(slot);
        regfile[slot] = header_sideband[granted];
        grant_cycle[granted] = cycle + 1;
        grt_valid <= 1'b1;
        grt_slot <= SLOT_BITS'(slot);
        grt_sideband <= header_sideband[granted];
        granted <= granted + 1;
        grant_budget <= grant_budget - 1;
        gap_left <= (grant_gap > 0) ? $urandom_range(grant_gap) : 0;
      end
    end
  end

  // RETURN ROWS
  // Beats of a header come back a fixed time after its grant, on the row of its store.
  int returned = 0;

  always @(posedge clk) begin
    ret_valid <= '0;
    ret_last <= '0;
    ret_data <= {$urandom, $urandom} ;
    if (rst_n) begin
      for (int h = returned; h < granted && h < returned + 4; h++) begin
        int row;
        row = header_slot[h][SLOT_BITS-1];
        if (grant_cycle[h] + RETURN_DELAY == cycle + 1) begin
          ret_valid[row] <= 1'b1;
          ret_last[row] <= 1'b0;
          ret_data[row * BEAT_BITS +: BEAT_BITS] <= header_data[h][0 +: BEAT_BITS];
        end
        if (grant_cycle[h] + RETURN_DELAY + 1 == cycle + 1) begin
          ret_valid[row] <= 1'b1;
          ret_last[row] <= 1'b1;
          ret_data[row * BEAT_BITS +: BEAT_BITS] <= header_data[h][BEAT_BITS +: BEAT_BITS];
          returned <= h + 1;
        end
      end
    end
  end

  // SIDEBAND RE-READ
  // The read port is lost to a grant of the same store, and at random.
  logic                 ack_random;
  logic [SLOT_BITS-1:0] acked_slot;
  logic                 acked;

  always @(posedge clk) begin
    ack_random <= $urandom_range(99) < ack_percent;
  end

  assign sbr_ack = sbr_valid & ack_random & ~(grt_valid & (grt_slot[8:7] == sbr_slot[8:7]));

  always @(posedge clk) begin
    acked <= sbr_ack;
    acked_slot <= sbr_slot;
  end

  assign sbr_sideband = acked ? regfile[acked_slot] : {SIDEBAND_BITS{1'b1}};

  // EGRESS PORT
  logic                     held_valid;
  logic [BEAT_BITS-1:0]     held_data;
  logic                     held_last;
  logic [SIDEBAND_BITS-1:0] held_sideband;
  logic                     expect_free;
  logic [SLOT_BITS-1:0]     expect_slot;
  int                       beats_out = 0;

  always @(posedge clk) begin
    egr_ready <= $urandom_range(99) < ready_percent;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
      expect_free <= 1'b0;
    end else begin
      if (held_valid && (!egr_valid || egr_data != held_data || egr_last != held_last || {egr_source, egr_length, egr_meta} != held_sideband)) begin
        fail("egress beat changed before it was taken");
      end
      held_valid <= egr_valid & ~egr_ready;
      held_data <= egr_data;
      held_last <= egr_last;
      held_sideband <= {egr_source, egr_length, egr_meta};

      if (egr_valid && egr_ready) begin
        if (sent >= granted) begin
          fail("egress beat without a granted header");
        end else begin
          if (egr_last != (sent_beat == 1)) begin
            fail($sformatf("header %0d beat %0d has egr_last %0b", sent, sent_beat, egr_last));
          end
          if (egr_data != header_data[sent][sent_beat * BEAT_BITS +: BEAT_BITS]) begin
            fail($sformatf("header %0d beat %0d data mismatch", sent, sent_beat));
          end
          if ({egr_source, egr_length, egr_meta} != header_sideband[sent]) begin
            fail($sformatf("header %0d beat %0d sideband %h, expected %h", sent, sent_beat, {egr_source, egr_length, egr_meta}, header_sideband[sent]));
          end
          if (sent_beat == 1) begin
            expect_slot <= header_slot[sent];
            sent <= sent + 1;
          end
          sent_beat <= 1 - sent_beat;
          beats_out <= beats_out + 1;
        end
      end

      expect_free <= egr_valid & egr_ready & egr_last;
      if (free_valid != expect_free || header_out != expect_free) begin
        fail($sformatf("free_valid %0b header_out %0b, expected %0b", free_valid, header_out, expect_free));
      end
      if (expect_free && free_valid) begin
        if (free_slot != expect_slot) begin
          fail($sformatf("free_slot %0d, expected %0d", free_slot, expect_slot));
        end
        slot_busy[free_slot] = 1'b0;
      end
    end
  end

  // RESET CHECK
  always @(posedge clk) begin
    if (!rst_n && egr_valid) begin
      fail("egr_valid high in reset");
    end
  end

  // PHASES
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic drain(input int limit);
    int waited;
    waited = 0;
    while ((sent < granted || grant_budget > 0) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (sent < granted || grant_budget > 0) begin
      fail($sformatf("not drained: granted %0d sent %0d budget %0d", granted, sent, grant_budget));
    end
  endtask

  initial begin
    longint start;
    int start_beats;
    int start_sent;
    int fill;
    int latency;
    real rate;

    wait_cycles(4);
    if (stg_ready) begin
      fail("stg_ready high in reset");
    end
    rst_n <= 1'b1;
    wait_cycles(2);

    // Bypass latency: one header into an idle staging
    grant_budget = 1;
    wait (grt_valid);
    start = cycle;
    wait (egr_valid);
    latency = int'(cycle - start);
    $display("latency: grant to first egress beat %0d cycles", latency);
    if (latency != 5) begin
      fail($sformatf("bypass latency %0d cycles from grant to egr_valid, expected 5", latency));
    end
    drain(100);

    // Full rate with the port always ready, one grant every two cycles
    grant_budget = 200;
    wait_cycles(40);
    start = cycle;
    start_beats = beats_out;
    wait_cycles(200);
    rate = real'(beats_out - start_beats) / 200.0;
    $display("stream: %0.3f beats per cycle", rate);
    if (rate < 0.99) begin
      fail("stream rate below one beat per cycle");
    end
    drain(1000);

    // Fill: the port stops, the arbiter grants until stg_ready falls
    ready_percent = 0;
    grant_budget = 1000;
    start_sent = granted;
    wait_cycles(400);
    fill = granted - start_sent;
    $display("fill: %0d headers granted with the port stopped", fill);
    if (fill != STAGING_DEPTH + 2) begin
      fail($sformatf("fill took %0d headers, expected %0d (staging plus two in the output register and skid)", fill, STAGING_DEPTH + 2));
    end
    if (stg_ready) begin
      fail("stg_ready high with staging full");
    end

    // Drain with the port ready again
    ready_percent = 100;
    grant_budget = 0;
    start = cycle;
    start_sent = sent;
    wait (sent >= granted);
    rate = real'(sent - start_sent) / real'(cycle - start);
    $display("drain: %0d headers in %0d cycles, %0.3f headers per cycle", sent - start_sent, cycle - start, rate);
    if (rate < 0.45) begin
      fail("drain rate below 0.45 headers per cycle");
    end

    // Random traffic, backpressure and lost re-read slots
    ready_percent = 60;
    ack_percent = 60;
    grant_gap = 3;
    grant_budget = 1500;
    drain(40000);
    $display("random: %0d headers in all", sent);

    // Reset in mid-traffic, then traffic again
    ready_percent = 30;
    grant_gap = 0;
    grant_budget = 100;
    wait_cycles(150);
    rst_n <= 1'b0;
    grant_budget = 0;
    wait_cycles(3);
    for (int s = 0; s < SLOTS; s++) begin
      slot_busy[s] = 1'b0;
    end
    sent = granted;
    returned = granted;
    sent_beat = 0;
    rst_n <= 1'b1;
    ready_percent = 80;
    grant_budget = 100;
    drain(2000);
    $display("after reset: %0d headers in all", sent);

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #200000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule

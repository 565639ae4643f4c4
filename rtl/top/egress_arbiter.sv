// Round-robin grant over done queue heads, at most one grant every second cycle.
module egress_arbiter
  import torgau_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic [QUEUES-1:0]                head_done,
  input  logic [QUEUES-1:0][SLOT_BITS-1:0] head,
  input  logic [PROCS-1:0]                 read_hold,
  input  logic                             stg_ready,
  output logic                             grant_fire,
  output logic [QUEUES-1:0]                grant_queue,
  output logic [SLOT_BITS-1:0]             grant_head,
  output logic                             grant_valid_q,
  output logic [QUEUES-1:0]                grant_queue_q,
  output logic [SLOT_BITS-1:0]             grant_slot_q
);

  logic [QUEUES-1:0]                request;
  logic [QUEUES-1:0]                upper_request;
  logic [QUEUES-1:0]                upper_select;
  logic [QUEUES-1:0]                lower_select;
  logic                             upper_any;
  logic                             request_any;
  logic [SLOT_BITS-1:0][QUEUES-1:0] head_bits;
  logic [SLOT_BITS-1:0]             upper_head;
  logic [SLOT_BITS-1:0]             lower_head;
  logic [QUEUES-1:0]                granted_below;
  logic [QUEUES-1:0]                after_mask_q;   // queues above the last grant

  // REQUESTS
  for (genvar q = 0; q < QUEUES; q++) begin : g_request
    assign request[q] = head_done[q] & ~read_hold[head[q][SLOT_BITS-1 -: PROC_BITS]];
  end

  assign upper_request = request & after_mask_q;

  // TWO SEARCHES
  tracker_lowest_select #(
    .WIDTH (QUEUES),
    .GROUP (8)
  ) u_upper (
    .request (upper_request),
    .select  (upper_select),
    .any     (upper_any)
  );

  tracker_lowest_select #(
    .WIDTH (QUEUES),
    .GROUP (8)
  ) u_lower (
    .request (request),
    .select  (lower_select),
    .any     (request_any)
  );

  assign grant_queue = upper_any ? upper_select : lower_select;
  assign grant_fire = request_any & stg_ready & ~grant_valid_q;

  // GRANTED HEAD
  // Both searches select their head before the choice between them, so the wide
  // select of the upper search stays off the read address path.
  for (genvar b = 0; b < SLOT_BITS; b++) begin : g_head_bit
    for (genvar q = 0; q < QUEUES; q++) begin : g_queue
      assign head_bits[b][q] = head[q][b];
    end
    assign upper_head[b] = |(head_bits[b] & upper_select);
    assign lower_head[b] = |(head_bits[b] & lower_select);
  end

  assign grant_head = upper_any ? upper_head : lower_head;

  // GRANT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_valid_q <= 1'b0;
      grant_slot_q <= '0;
    end else begin
      grant_valid_q <= grant_fire;
      if (grant_fire) begin
        grant_slot_q <= grant_head;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (grant_fire) begin
      grant_queue_q <= grant_queue;
    end
  end

  // POINTER
  // The mask moves past the granted queue one cycle after the grant, from the grant
  // register. No grant can come in that cycle, so the search never sees a stale mask.
  always_comb begin
    for (int i = 0; i < QUEUES; i++) begin
      granted_below[i] = |(grant_queue_q & ((QUEUES'(1) << i) - QUEUES'(1)));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      after_mask_q <= '0;
    end else if (grant_valid_q) begin
      after_mask_q <= granted_below;
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(grant_fire && grant_valid_q));
      assert (!grant_fire || stg_ready);
      assert (!grant_fire || (grant_queue & request) != '0);
      assert ((grant_queue & (grant_queue - QUEUES'(1))) == '0);
    end
  end

endmodule

// Request queue, done ordering and completion lane of one processor.
module store_request_queue
  import torgau_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // REQUEST PORT
  input  logic                    proc_req_valid,
  output logic                    proc_req_ready,
  input  logic                    proc_req_write,
  input  logic [CONTEXT_BITS-1:0] proc_req_context,
  input  logic [1:0]              proc_req_word,
  input  logic [WORD_BITS-1:0]    proc_req_data,

  // DONE PORT
  input  logic                    proc_done_valid,
  output logic                    proc_done_ready,
  input  logic [CONTEXT_BITS-1:0] proc_done_context,

  // QUEUE HEAD
  output logic                    request_ready,
  output logic                    request_boost,
  output logic                    request_write,
  output logic [CONTEXT_BITS-1:0] request_context,
  output logic [1:0]              request_word,
  output logic                    request_entry,
  output logic [2*WORD_BITS-1:0]  entry_data,
  input  logic                    request_issue,

  // QUEUE LOOKUP
  output logic [CONTEXT_BITS-1:0] lookup_context,
  input  logic [SOURCE_BITS-1:0]  lookup_queue,

  // COMPLETION LANE
  output logic                    cmp_valid,
  output logic [CONTEXT_BITS-1:0] cmp_context,
  output logic [SOURCE_BITS-1:0]  cmp_queue
);

  // REQUEST QUEUE
  // Two entries behind a registered ready keep one request per cycle flowing.
  logic                    ready_q;
  logic                    accept;
  logic [1:0]              count;
  logic [1:0]              count_next;
  logic                    write_pointer;
  logic                    read_pointer;
  logic [1:0]              entry_write;
  logic [2*CONTEXT_BITS-1:0] entry_context;
  logic [3:0]              entry_word;

  assign proc_req_ready = ready_q && rst_n;
  assign accept = proc_req_valid && proc_req_ready;
  assign count_next = count + 2'(accept) - 2'(request_issue);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      count <= '0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
    end else begin
      ready_q <= (count_next < 2'd2);
      count <= count_next;
      if (accept) begin
        write_pointer <= !write_pointer;
      end
      if (request_issue) begin
        read_pointer <= !read_pointer;
      end
    end
  end

  for (genvar e = 0; e < 2; e++) begin : g_entry
    logic                    entry_clk;
    logic                    held_write;
    logic [CONTEXT_BITS-1:0] held_context;
    logic [1:0]              held_word;
    logic [WORD_BITS-1:0]    held_data;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (accept && (write_pointer == 1'(e))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      held_write <= proc_req_write;
      held_context <= proc_req_context;
      held_word <= proc_req_word;
      held_data <= proc_req_data;
    end

    assign entry_write[e] = held_write;
    assign entry_context[e*CONTEXT_BITS +: CONTEXT_BITS] = held_context;
    assign entry_word[e*2 +: 2] = held_word;
    assign entry_data[e*WORD_BITS +: WORD_BITS] = held_data;
  end

  assign request_ready = (count != 2'd0);
  assign request_write = entry_write[read_pointer];
  assign request_context = entry_context[read_pointer*CONTEXT_BITS +: CONTEXT_BITS];
  assign request_word = entry_word[read_pointer*2 +: 2];
  assign request_entry = read_pointer;

  // DONE
  // A done waits until every request accepted up to and including its own cycle has been
  // issued to the SRAMs, so a later egress read of the context sees every write.
  logic                    done_ready_q;
  logic                    done_fire;
  logic                    waiting;
  logic [1:0]              remaining;
  logic [CONTEXT_BITS-1:0] waiting_context;
  logic [SOURCE_BITS-1:0]  waiting_queue;
  logic                    forward_pin;
  logic                    forward_wait;
  logic                    waiting_next;

  assign proc_done_ready = done_ready_q && rst_n;
  assign done_fire = proc_done_valid && proc_done_ready;
  assign lookup_context = proc_done_context;

  assign forward_pin = done_fire && (count_next == 2'd0);
  assign forward_wait = waiting && (remaining == 2'd1) && request_issue;
  assign waiting_next = (waiting && !forward_wait) || (done_fire && !forward_pin);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_ready_q <= 1'b0;
      waiting <= 1'b0;
      remaining <= '0;
    end else begin
      done_ready_q <= !waiting_next;
      waiting <= waiting_next;
      if (done_fire) begin
        remaining <= count_next;
      end else if (waiting && request_issue) begin
        remaining <= remaining - 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (done_fire) begin
      waiting_context <= proc_done_context;
      waiting_queue <= lookup_queue;
    end
  end

  assign request_boost = waiting;

  // COMPLETION LANE
  logic                    cmp_valid_q;
  logic [CONTEXT_BITS-1:0] cmp_context_q;
  logic [SOURCE_BITS-1:0]  cmp_queue_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmp_valid_q <= 1'b0;
    end else begin
      cmp_valid_q <= forward_pin || forward_wait;
    end
  end

  always_ff @(posedge clk) begin
    if (forward_wait) begin
      cmp_context_q <= waiting_context;
      cmp_queue_q <= waiting_queue;
    end else begin
      cmp_context_q <= proc_done_context;
      cmp_queue_q <= lookup_queue;
    end
  end

  assign cmp_valid = cmp_valid_q;
  assign cmp_context = cmp_context_q;
  assign cmp_queue = cmp_queue_q;

  // CHECKS
  no_overrun: assert property (@(posedge clk) disable iff (!rst_n)
    !(count == 2'd2 && accept));

  issue_needs_entry: assert property (@(posedge clk) disable iff (!rst_n)
    !request_issue || request_ready);

  wait_within_queue: assert property (@(posedge clk) disable iff (!rst_n)
    !waiting || (remaining != 2'd0 && remaining <= count));

  done_blocked_while_waiting: assert property (@(posedge clk) disable iff (!rst_n)
    !waiting || !proc_done_ready);

endmodule

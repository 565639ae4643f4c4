// Start channel of one processor, in the order its headers were written.
module store_start_queue
  import torgau_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  // HEADERS WRITTEN
  input  logic                    push_valid,
  input  logic [CONTEXT_BITS-1:0] push_context,

  // START PORT
  output logic                    proc_start_valid,
  input  logic                    proc_start_ready,
  output logic [CONTEXT_BITS-1:0] proc_start_context
);

  localparam int POINTER_BITS = $clog2(CONTEXTS);

  logic [CONTEXT_BITS-1:0] entry [CONTEXTS];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   count;
  logic                    start_valid_q;
  logic [CONTEXT_BITS-1:0] start_context_q;
  logic                    taken;
  logic                    load;
  logic                    from_queue;
  logic                    into_queue;

  assign proc_start_valid = start_valid_q && rst_n;
  assign proc_start_context = start_context_q;
  assign taken = proc_start_valid && proc_start_ready;

  // OUTPUT REGISTER
  // The output register is the head. A push goes straight into it when it and the queue are empty.
  assign load = !start_valid_q || taken;
  assign from_queue = load && (count != '0);
  assign into_queue = push_valid && !(load && count == '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_valid_q <= 1'b0;
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (load) begin
        start_valid_q <= (count != '0) || push_valid;
      end
      if (into_queue) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (from_queue) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count <= count + (POINTER_BITS+1)'(into_queue) - (POINTER_BITS+1)'(from_queue);
    end
  end

  always_ff @(posedge clk) begin
    if (from_queue) begin
      start_context_q <= entry[read_pointer];
    end else if (load) begin
      start_context_q <= push_context;
    end
  end

  // Narrow entries load through an enable rather than a clock gate each
  for (genvar e = 0; e < CONTEXTS; e++) begin : g_entry
    logic [CONTEXT_BITS-1:0] held_context;

    always_ff @(posedge clk) begin
      if (into_queue && write_pointer == POINTER_BITS'(e)) begin
        held_context <= push_context;
      end
    end

    assign entry[e] = held_context;
  end

  // CHECKS
  no_overflow: assert property (@(posedge clk) disable iff (!rst_n)
    !into_queue || (count < (POINTER_BITS+1)'(CONTEXTS)));

endmodule

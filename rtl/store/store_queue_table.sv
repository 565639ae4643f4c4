// Queue number of every context of one processor, looked up by its done.
module store_queue_table
  import torgau_pkg::*;
(
  input  logic                    clk,

  // WRITE
  input  logic                    write_valid,
  input  logic [CONTEXT_BITS-1:0] write_context,
  input  logic [SOURCE_BITS-1:0]  write_queue,

  // LOOKUP
  input  logic [CONTEXT_BITS-1:0] read_context,
  output logic [SOURCE_BITS-1:0]  read_queue
);

  logic [SOURCE_BITS-1:0] queue [CONTEXTS];

  // Entries are too narrow to pay for a clock gate each, and many small gated trees skew the
  // clock tree, so they load through an enable.
  for (genvar c = 0; c < CONTEXTS; c++) begin : g_entry
    logic [SOURCE_BITS-1:0] held_queue;

    always_ff @(posedge clk) begin
      if (write_valid && write_context == CONTEXT_BITS'(c)) begin
        held_queue <= write_queue;
      end
    end

    assign queue[c] = held_queue;
  end

  // Contexts at or above CONTEXTS are never dealt, so the lookup may return any entry for them
  assign read_queue = queue[read_context[$clog2(CONTEXTS)-1:0]];

endmodule

// Egress read sequencing and the return bus register of one context store.
module store_return
  import torgau_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,
  input  logic                                 ret_east,

  // EGRESS REQUEST
  input  logic                                 erq_valid,
  input  logic [1:0]                           erq_proc,
  input  logic [CONTEXT_BITS-1:0]              erq_context,

  // TO THE BANKS
  output logic [PROCS_PER_STORE-1:0]           egress_valid,
  output logic                                 egress_last,
  output logic [CONTEXT_BITS-1:0]              egress_context,

  // RETURN CHAIN
  output logic [PROCS_PER_STORE-1:0]           chain_select,      // one-hot
  output logic [BEAT_BITS-1:0]                 chain_start,
  input  logic [BEAT_BITS-1:0]                 chain_end,

  // RETURN BUS
  input  logic                                 ret_in_valid,
  input  logic                                 ret_in_last,
  input  logic [BEAT_BITS-1:0]                 ret_in_data,
  output logic                                 ret_out_valid,
  output logic                                 ret_out_last,
  output logic [BEAT_BITS-1:0]                 ret_out_data
);

  // EAST DELAY
  // An east store takes each request one cycle late, so its beats reach the return register in
  // the cycle in which the west neighbour's beats pass through it, and both stores of a row
  // deliver to the east band with the same latency.
  logic                    delay_valid;
  logic [1:0]              delay_proc;
  logic [CONTEXT_BITS-1:0] delay_context;
  logic                    request_valid;
  logic [1:0]              request_proc;
  logic [CONTEXT_BITS-1:0] request_context;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delay_valid <= 1'b0;
    end else begin
      delay_valid <= ret_east && erq_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (erq_valid) begin
      delay_proc <= erq_proc;
      delay_context <= erq_context;
    end
  end

  assign request_valid = ret_east ? delay_valid : erq_valid;
  assign request_proc = ret_east ? delay_proc : erq_proc;
  assign request_context = ret_east ? delay_context : erq_context;

  // BEAT 1 REQUEST
  // Beat 1 follows beat 0 in the next cycle. Grants are at least two cycles apart, so it
  // never meets a new request.
  logic                    beat1_valid;
  logic [1:0]              beat1_proc;
  logic [CONTEXT_BITS-1:0] beat1_context;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat1_valid <= 1'b0;
    end else begin
      beat1_valid <= request_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (request_valid) begin
      beat1_proc <= request_proc;
      beat1_context <= request_context;
    end
  end

  logic [1:0] access_proc;

  assign access_proc = beat1_valid ? beat1_proc : request_proc;
  assign egress_last = beat1_valid;
  assign egress_context = beat1_valid ? beat1_context : request_context;

  always_comb begin
    for (int p = 0; p < PROCS_PER_STORE; p++) begin
      egress_valid[p] = (request_valid || beat1_valid) && access_proc == 2'(p);
    end
  end

  // SRAM CAPTURE AND READ
  logic                       capture_valid;
  logic                       capture_last;
  logic [1:0]                 capture_proc;
  logic                       data_valid;
  logic                       data_last;
  logic [PROCS_PER_STORE-1:0] data_proc;          // one-hot

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
      data_valid <= 1'b0;
    end else begin
      capture_valid <= request_valid || beat1_valid;
      data_valid <= capture_valid;
    end
  end

  always_ff @(posedge clk) begin
    capture_last <= beat1_valid;
    capture_proc <= access_proc;
    data_last <= capture_last;
    for (int p = 0; p < PROCS_PER_STORE; p++) begin
      data_proc[p] <= capture_valid && capture_proc == 2'(p);
    end
  end

  // RETURN CHAIN
  // The chain starts with the west neighbour's beat and passes the stages of processors 0 to 3,
  // west to east, so each processor's beat joins it beside its own SRAMs.
  assign chain_select = data_proc;
  assign chain_start = {BEAT_BITS{ret_in_valid}} & ret_in_data;

  // RETURN REGISTER
  logic                 row_valid;
  logic                 row_last;
  logic [BEAT_BITS-1:0] row_data;
  logic                 row_clk;

  clock_gate u_row_gate (
    .clk         (clk),
    .enable      (data_valid || ret_in_valid),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  // At most one source of the chain is valid in a cycle
  always_ff @(posedge row_clk) begin
    row_data <= chain_end;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_valid <= 1'b0;
      row_last <= 1'b0;
    end else begin
      row_valid <= data_valid || ret_in_valid;
      row_last <= (data_valid && data_last) || (ret_in_valid && ret_in_last);
    end
  end

  assign ret_out_valid = row_valid;
  assign ret_out_last = row_last;
  assign ret_out_data = row_data;

  // CHECKS
  grants_apart: assert property (@(posedge clk) disable iff (!rst_n)
    !(request_valid && beat1_valid));

  row_free: assert property (@(posedge clk) disable iff (!rst_n)
    !(data_valid && ret_in_valid));

endmodule

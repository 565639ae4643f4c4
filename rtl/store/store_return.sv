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
  input  logic [PROCS_PER_STORE*BEAT_BITS-1:0] read_data,

  // RETURN BUS
  input  logic                                 ret_in_valid,
  input  logic                                 ret_in_last,
  input  logic [BEAT_BITS-1:0]                 ret_in_data,
  output logic                                 ret_out_valid,
  output logic                                 ret_out_last,
  output logic [BEAT_BITS-1:0]                 ret_out_data
);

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
      beat1_valid <= erq_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (erq_valid) begin
      beat1_proc <= erq_proc;
      beat1_context <= erq_context;
    end
  end

  logic [1:0] access_proc;

  assign access_proc = beat1_valid ? beat1_proc : erq_proc;
  assign egress_last = beat1_valid;
  assign egress_context = beat1_valid ? beat1_context : erq_context;

  always_comb begin
    for (int p = 0; p < PROCS_PER_STORE; p++) begin
      egress_valid[p] = (erq_valid || beat1_valid) && access_proc == 2'(p);
    end
  end

  // SRAM CAPTURE AND READ
  logic                       capture_valid;
  logic                       capture_last;
  logic [1:0]                 capture_proc;
  logic                       data_valid;
  logic                       data_last;
  logic [PROCS_PER_STORE-1:0] data_proc;          // one-hot
  logic [BEAT_BITS-1:0]       sram_beat;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
      data_valid <= 1'b0;
    end else begin
      capture_valid <= erq_valid || beat1_valid;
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

  always_comb begin
    sram_beat = '0;
    for (int p = 0; p < PROCS_PER_STORE; p++) begin
      sram_beat = sram_beat | ({BEAT_BITS{data_proc[p]}} & read_data[p*BEAT_BITS +: BEAT_BITS]);
    end
  end

  // EAST DELAY
  // An east store holds its own beats one cycle in the delay register, so both stores of a row
  // reach the east band in cycle 7. A west store loads the return register straight from its SRAMs.
  logic                 delay_valid;
  logic                 delay_last;
  logic [BEAT_BITS-1:0] delay_data;
  logic                 delay_clk;

  clock_gate u_delay_gate (
    .clk         (clk),
    .enable      (ret_east && data_valid),
    .test_enable (scan_en),
    .gated_clk   (delay_clk)
  );

  always_ff @(posedge delay_clk) begin
    delay_data <= sram_beat;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delay_valid <= 1'b0;
    end else begin
      delay_valid <= ret_east && data_valid;
    end
  end

  always_ff @(posedge clk) begin
    delay_last <= data_last;
  end

  // RETURN REGISTER
  logic                 west_beat;
  logic                 row_valid;
  logic                 row_last;
  logic [BEAT_BITS-1:0] row_data;
  logic                 row_clk;

  assign west_beat = !ret_east && data_valid;

  clock_gate u_row_gate (
    .clk         (clk),
    .enable      (west_beat || delay_valid || ret_in_valid),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  // At most one of the three sources is valid in a cycle
  always_ff @(posedge row_clk) begin
    row_data <= ({BEAT_BITS{west_beat}} & sram_beat)
              | ({BEAT_BITS{delay_valid}} & delay_data)
              | ({BEAT_BITS{ret_in_valid}} & ret_in_data);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_valid <= 1'b0;
      row_last <= 1'b0;
    end else begin
      row_valid <= west_beat || delay_valid || ret_in_valid;
      row_last <= (west_beat && data_last) || (delay_valid && delay_last) || (ret_in_valid && ret_in_last);
    end
  end

  assign ret_out_valid = row_valid;
  assign ret_out_last = row_last;
  assign ret_out_data = row_data;

  // CHECKS
  grants_apart: assert property (@(posedge clk) disable iff (!rst_n)
    !(erq_valid && beat1_valid));

  row_free: assert property (@(posedge clk) disable iff (!rst_n)
    !((west_beat && ret_in_valid) || (delay_valid && ret_in_valid)));

endmodule

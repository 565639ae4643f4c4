// SRAM pair of one processor with its access priority and processor responses.
module store_bank
  import torgau_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,

  // EGRESS READ
  input  logic                              egress_valid,
  input  logic                              egress_last,
  input  logic [CONTEXT_BITS-1:0]           egress_context,

  // DISPATCH WRITE
  input  logic                              write_ready,
  input  logic                              write_last,
  input  logic [CONTEXT_BITS-1:0]           write_context,
  input  logic                              write_first,
  output logic                              write_open,
  output logic                              write_issue,
  input  logic [BEAT_BITS-1:0]              write_data,

  // PROCESSOR REQUEST
  input  logic                              request_ready,
  input  logic                              request_boost,
  input  logic                              request_write,
  input  logic [CONTEXT_BITS-1:0]           request_context,
  input  logic [1:0]                        request_word,
  input  logic                              request_entry,
  input  logic [2*WORD_BITS-1:0]            entry_data,
  output logic                              request_issue,

  // READ DATA
  output logic                              rsp_valid,
  output logic [WORD_BITS-1:0]              rsp_data,
  output logic [BEAT_BITS-1:0]              read_data,         // {B, A}

  // BIST
  input  logic                              bist_en,
  input  logic                              bist_ce,
  input  logic                              bist_we,
  input  logic [5:0]                        bist_addr,
  input  logic [WORD_BITS-1:0]              bist_wdata,
  output logic [1:0]                        bist_all_ones,     // {B, A}
  output logic [1:0]                        bist_any_ones      // {B, A}
);

  // PRIORITY
  // Egress reads always win. A dispatch write comes next, unless a done of this processor
  // waits, in which case the processor's queued requests go first. A dispatch write that waits
  // for an older write of another processor keeps the pair idle, so the order stays as above.
  logic take_egress;
  logic take_request;
  logic take_write;

  assign write_open = !(request_boost && request_ready);
  assign take_egress = egress_valid;
  assign take_write = !egress_valid && write_ready && write_open && write_first;
  assign take_request = !egress_valid && request_ready && (request_boost || !write_ready);

  assign write_issue = take_write;
  assign request_issue = take_request;

  // ADDRESS AND ENABLE FLOPS
  logic                a_ce_q;
  logic                b_ce_q;
  logic                we_q;
  logic [5:0]          addr_q;
  logic                dispatch_q;          // write data from the write buffer
  logic [1:0]          entry_q;             // processor request entry

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_ce_q <= 1'b0;
      b_ce_q <= 1'b0;
      we_q <= 1'b0;
    end else begin
      a_ce_q <= take_egress || take_write || (take_request && !request_word[0]);
      b_ce_q <= take_egress || take_write || (take_request && request_word[0]);
      we_q <= take_write || (take_request && request_write);
    end
  end

  always_ff @(posedge clk) begin
    if (take_egress) begin
      addr_q <= {egress_context, egress_last};
    end else if (take_write) begin
      addr_q <= {write_context, write_last};
    end else begin
      addr_q <= {request_context, request_word[1]};
    end
    dispatch_q <= take_write;
    entry_q[0] <= take_request && !request_entry;
    entry_q[1] <= take_request && request_entry;
  end

  // WRITE DATA
  // The sources hold their data through the cycle in which the SRAM captures it, so the write
  // data needs no flop beside the SRAM and meets hold by wire.
  logic [WORD_BITS-1:0] a_wdata;
  logic [WORD_BITS-1:0] b_wdata;
  logic [WORD_BITS-1:0] request_data;

  always_comb begin
    request_data = ({WORD_BITS{entry_q[0]}} & entry_data[0 +: WORD_BITS])
                 | ({WORD_BITS{entry_q[1]}} & entry_data[WORD_BITS +: WORD_BITS]);
    a_wdata = request_data | ({WORD_BITS{dispatch_q}} & write_data[0 +: WORD_BITS]);
    b_wdata = request_data | ({WORD_BITS{dispatch_q}} & write_data[WORD_BITS +: WORD_BITS]);
  end

  // SRAMS
  logic [WORD_BITS-1:0] a_rdata;
  logic [WORD_BITS-1:0] b_rdata;

  sram_64x256 u_sram_a (
    .clk        (clk),
    .ce         (a_ce_q),
    .we         (we_q),
    .addr       (addr_q),
    .wdata      (a_wdata),
    .rdata      (a_rdata),
    .bist_en    (bist_en),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata)
  );

  sram_64x256 u_sram_b (
    .clk        (clk),
    .ce         (b_ce_q),
    .we         (we_q),
    .addr       (addr_q),
    .wdata      (b_wdata),
    .rdata      (b_rdata),
    .bist_en    (bist_en),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata)
  );

  assign read_data = {b_rdata, a_rdata};

  // BIST READ CHECK
  // March backgrounds are solid, so a word is judged by its AND and OR alone, reduced here beside
  // the SRAMs.
  assign bist_all_ones = {&b_rdata, &a_rdata};
  assign bist_any_ones = {|b_rdata, |a_rdata};

  // RESPONSES
  logic       read_capture;
  logic       read_data_valid;
  logic       read_capture_b;
  logic       read_data_a;
  logic       read_data_b;
  logic       rsp_clk;
  logic       rsp_valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_capture <= 1'b0;
      read_data_valid <= 1'b0;
      rsp_valid_q <= 1'b0;
    end else begin
      read_capture <= take_request && !request_write;
      read_data_valid <= read_capture;
      rsp_valid_q <= read_data_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_capture_b <= request_word[0];
    read_data_a <= !read_capture_b;
    read_data_b <= read_capture_b;
  end

  clock_gate u_rsp_gate (
    .clk         (clk),
    .enable      (read_data_valid),
    .test_enable (scan_en),
    .gated_clk   (rsp_clk)
  );

  always_ff @(posedge rsp_clk) begin
    rsp_data <= ({WORD_BITS{read_data_a}} & a_rdata) | ({WORD_BITS{read_data_b}} & b_rdata);
  end

  assign rsp_valid = rsp_valid_q;

  // CHECKS
  logic [2:0] owners;
  logic [2:0] sources;

  assign owners = {take_egress, take_write, take_request};
  assign sources = {dispatch_q, entry_q};

  one_owner: assert property (@(posedge clk) disable iff (!rst_n)
    (owners & (owners - 3'd1)) == '0);

  one_source: assert property (@(posedge clk) disable iff (!rst_n)
    (sources & (sources - 3'd1)) == '0);

endmodule

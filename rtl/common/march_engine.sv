// March C- test engine for a group of identical memories tested in parallel.
module march_engine #(
  parameter int ADDR_BITS = 6,
  parameter int DATA_BITS = 256,
  parameter int MEMS      = 8
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      start,
  output logic                      busy,
  output logic                      done,
  output logic [MEMS-1:0]           fail,
  output logic                      mem_en,
  output logic                      mem_ce,
  output logic                      mem_we,
  output logic [ADDR_BITS-1:0]      mem_addr,
  output logic [DATA_BITS-1:0]      mem_wdata,
  input  logic [MEMS*DATA_BITS-1:0] mem_rdata
);

  // Elements: 0 up(w0), 1 up(r0,w1), 2 up(r1,w0), 3 down(r0,w1), 4 down(r1,w0), 5 up(r0)
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  logic                 active_q;     // an operation is at the memory pins
  logic                 draining_q;   // last read data being compared
  logic [2:0]           element_q;
  logic                 write_q;      // current operation is a write
  logic [ADDR_BITS-1:0] address_q;
  logic                 data_q;       // write background of the current element
  logic                 compare_q;    // read data returns this cycle
  logic                 expect_q;
  logic                 done_q;
  logic [MEMS-1:0]      fail_q;

  // ELEMENT DECODE
  logic                 descending;
  logic                 last_address;
  logic                 last_operation;
  logic [2:0]           next_element;
  logic                 next_descending;
  logic                 read_value;
  logic                 next_write_value;

  assign descending       = (element_q == 3'd3) || (element_q == 3'd4);
  assign last_address     = descending ? (address_q == '0) : (&address_q);
  assign last_operation   = write_q || (element_q == LAST_ELEMENT);
  assign next_element     = element_q + 3'd1;
  assign next_descending  = (next_element == 3'd3) || (next_element == 3'd4);
  assign read_value       = (element_q == 3'd2) || (element_q == 3'd4);
  assign next_write_value = (next_element == 3'd1) || (next_element == 3'd3);

  // SEQUENCER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_q   <= 1'b0;
      draining_q <= 1'b0;
      element_q  <= '0;
      write_q    <= 1'b0;
      address_q  <= '0;
      data_q     <= 1'b0;
    end else if (!active_q) begin
      draining_q <= 1'b0;
      if (start && !draining_q) begin
        active_q  <= 1'b1;
        element_q <= '0;
        write_q   <= 1'b1;
        address_q <= '0;
        data_q    <= 1'b0;
      end
    end else if (!last_operation) begin
      write_q <= 1'b1;
    end else if (!last_address) begin
      address_q <= descending ? address_q - 1'b1 : address_q + 1'b1;
      write_q   <= (element_q == 3'd0);
    end else if (element_q == LAST_ELEMENT) begin
      active_q   <= 1'b0;
      draining_q <= 1'b1;
      write_q    <= 1'b0;
    end else begin
      element_q <= next_element;
      address_q <= next_descending ? '1 : '0;
      write_q   <= 1'b0;
      data_q    <= next_write_value;
    end
  end

  // READ CHECK
  logic [MEMS-1:0] mismatch;

  // Reduce each word before the expected value selects, to keep that flop's fanout low
  for (genvar m = 0; m < MEMS; m++) begin : g_check
    logic all_ones;
    logic any_ones;

    assign all_ones    = &mem_rdata[m*DATA_BITS +: DATA_BITS];
    assign any_ones    = |mem_rdata[m*DATA_BITS +: DATA_BITS];
    assign mismatch[m] = expect_q ? !all_ones : any_ones;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_q <= 1'b0;
      expect_q  <= 1'b0;
    end else begin
      compare_q <= active_q && !write_q;
      expect_q  <= read_value;
    end
  end

  // RESULT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_q <= 1'b0;
      fail_q <= '0;
    end else if (start && !active_q && !draining_q) begin
      done_q <= 1'b0;
      fail_q <= '0;
    end else begin
      if (compare_q) begin
        fail_q <= fail_q | mismatch;
      end
      if (draining_q) begin
        done_q <= 1'b1;
      end
    end
  end

  assign busy      = active_q || draining_q;
  assign done      = done_q;
  assign fail      = fail_q;
  assign mem_en    = active_q || draining_q;
  assign mem_ce    = active_q;
  assign mem_we    = write_q;
  assign mem_addr  = address_q;
  assign mem_wdata = {DATA_BITS{data_q}};

endmodule

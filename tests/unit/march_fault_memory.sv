// Test-only single-port memory with one injected fault, read data one cycle after the read.
module march_fault_memory #(
  parameter int ADDR_BITS    = 6,
  parameter int DATA_BITS    = 256,
  parameter bit ALIAS_FAULT  = 1'b0,   // 0: stuck bit, 1: write to FAULT_ADDR also lands in ALIAS_ADDR
  parameter int FAULT_ADDR   = 5,
  parameter int FAULT_BIT    = 17,
  parameter bit STUCK_VALUE  = 1'b1,
  parameter int ALIAS_ADDR   = 9
) (
  input  logic                 clk,
  input  logic                 ce,
  input  logic                 we,
  input  logic [ADDR_BITS-1:0] addr,
  input  logic [DATA_BITS-1:0] wdata,
  output logic [DATA_BITS-1:0] rdata
);

  logic [DATA_BITS-1:0] mem [2**ADDR_BITS];
  logic [DATA_BITS-1:0] word;

  always_comb begin
    word = mem[addr];
    if (!ALIAS_FAULT && addr == ADDR_BITS'(FAULT_ADDR)) begin
      word[FAULT_BIT] = STUCK_VALUE;
    end
  end

  always_ff @(posedge clk) begin
    if (ce && we) begin
      mem[addr] <= wdata;
      if (ALIAS_FAULT && addr == ADDR_BITS'(FAULT_ADDR)) begin
        mem[ALIAS_ADDR] <= wdata;
      end
    end
    if (ce && !we) begin
      rdata <= word;
    end
  end

endmodule

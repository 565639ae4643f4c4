// 128x64 two-port register file behind its BIST mux.
module regfile_128x64 (
  input  logic        clk,
  input  logic        wen,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask,
  input  logic        ren,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata,
  input  logic        bist_en,
  input  logic        bist_ce,
  input  logic        bist_we,
  input  logic [6:0]  bist_addr,
  input  logic [63:0] bist_wdata
);

  logic        mem_wen;
  logic [6:0]  mem_waddr;
  logic [63:0] mem_wdata;
  logic [63:0] mem_wmask;
  logic        mem_ren;
  logic [6:0]  mem_raddr;

  // BIST drives one address for both ports, writes as a whole word
  assign mem_wen   = bist_en ? (bist_ce & bist_we)  : wen;
  assign mem_waddr = bist_en ? bist_addr            : waddr;
  assign mem_wdata = bist_en ? bist_wdata           : wdata;
  assign mem_wmask = bist_en ? {64{1'b1}}           : wmask;
  assign mem_ren   = bist_en ? (bist_ce & ~bist_we) : ren;
  assign mem_raddr = bist_en ? bist_addr            : raddr;

  fakeregfile_128x64 u_mem (
    .wclk      (clk),
    .wen_in    (mem_wen),
    .waddr_in  (mem_waddr),
    .wdata_in  (mem_wdata),
    .wmask_in  (mem_wmask),
    .rclk      (clk),
    .ren_in    (mem_ren),
    .raddr_in  (mem_raddr),
    .rdata_out (rdata)
  );

endmodule

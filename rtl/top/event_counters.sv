// Wrapping event counters for headers in, headers out and egress stall cycles.
module event_counters (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        header_in,
  input  logic        header_out,
  input  logic        egress_stall,
  output logic [31:0] headers_in,
  output logic [31:0] headers_out,
  output logic [31:0] stalls
);

  // EVENT REGISTERS
  // egress_stall arrives registered from the east band, so it gets no second register and
  // every event still reaches its counter one cycle after it.
  logic header_in_q;
  logic header_out_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_in_q  <= 1'b0;
      header_out_q <= 1'b0;
    end else begin
      header_in_q  <= header_in;
      header_out_q <= header_out;
    end
  end

  // COUNTERS
  logic [31:0] headers_in_q;
  logic [31:0] headers_out_q;
  logic [31:0] stalls_q;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      headers_in_q  <= '0;
      headers_out_q <= '0;
      stalls_q      <= '0;
    end else begin
      if (header_in_q) begin
        headers_in_q <= headers_in_q + 32'd1;
      end
      if (header_out_q) begin
        headers_out_q <= headers_out_q + 32'd1;
      end
      if (egress_stall) begin
        stalls_q <= stalls_q + 32'd1;
      end
    end
  end

  assign headers_in  = headers_in_q;
  assign headers_out = headers_out_q;
  assign stalls      = stalls_q;

endmodule

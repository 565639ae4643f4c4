// Model of the ASAP7 integrated clock gate, which the Liberty import leaves out.
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic enabled;

  // Enable latched while the clock is low
  always_latch begin
    if (!CLK) begin
      enabled = ENA | SE;
    end
  end

  assign GCLK = CLK & enabled;

endmodule

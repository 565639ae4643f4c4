// Reset synchronizer that asserts asynchronously and releases on the second clock edge.
module reset_sync (
  input  logic clk,
  input  logic rst_n_raw,
  input  logic test_mode,
  output logic rst_n
);

  logic stage1_n;
  logic stage2_n;

  // Kept, because synthesis would otherwise merge synchronizers of the same reset that are
  // placed in different regions of the block.
  (* keep *)
  always_ff @(posedge clk or negedge rst_n_raw) begin
    if (!rst_n_raw) begin
      stage1_n <= 1'b0;
      stage2_n <= 1'b0;
    end else begin
      stage1_n <= 1'b1;
      stage2_n <= stage1_n;
    end
  end

  // The tester drives reset straight through in scan modes
  assign rst_n = test_mode ? rst_n_raw : stage2_n;

endmodule

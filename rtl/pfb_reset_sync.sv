// Reset synchronizer

module pfb_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic stage1_q;
  logic stage2_q;

  // Sample the raw pin on the clock alone, so that the domain enters and
  // leaves reset on its own edges.
  always_ff @(posedge clk) begin
    stage1_q <= rst_n_in;
    stage2_q <= stage1_q;
  end

  // Hold the reset inactive in scan shift
  assign rst_n_out = test_mode ? 1'b1 : stage2_q;

endmodule

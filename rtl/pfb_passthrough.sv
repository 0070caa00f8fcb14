// Beamformer pass-through stages

module pfb_passthrough
  import pfb_pkg::*;
(
  input  logic                       core_clk,
  input  logic                       pass_in_valid,
  input  logic [PASS_SIDE_WIDTH-1:0] pass_in_side,
  input  logic [PASS_DATA_WIDTH-1:0] pass_in_data,
  output logic                       pass_out_valid,
  output logic [PASS_SIDE_WIDTH-1:0] pass_out_side,
  output logic [PASS_DATA_WIDTH-1:0] pass_out_data
);

  logic                       stage1_valid;
  logic [PASS_SIDE_WIDTH-1:0] stage1_side;
  logic [PASS_DATA_WIDTH-1:0] stage1_data;
  logic                       stage2_valid;
  logic [PASS_SIDE_WIDTH-1:0] stage2_side;
  logic [PASS_DATA_WIDTH-1:0] stage2_data;

  // Neither stage has a reset, so that the stream keeps its two-cycle latency
  // through a core reset.

  // North stage
  always_ff @(posedge core_clk) begin
    stage1_valid <= pass_in_valid;
    stage1_side <= pass_in_side;
    stage1_data <= pass_in_data;
  end

  // South stage
  always_ff @(posedge core_clk) begin
    stage2_valid <= stage1_valid;
    stage2_side <= stage1_side;
    stage2_data <= stage1_data;
  end

  assign pass_out_valid = stage2_valid;
  assign pass_out_side = stage2_side;
  assign pass_out_data = stage2_data;

endmodule

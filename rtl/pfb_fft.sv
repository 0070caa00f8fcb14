// Radix-2^2 delay-feedback FFT

module pfb_fft
  import pfb_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     in_valid,
  input  logic                     in_last,
  input  logic [4:0]               in_tag_input,
  input  logic [SHIFT_WIDTH-1:0]   in_tag_shift,
  input  logic [FFT_IN_WIDTH-1:0]  in_i,
  input  logic [FFT_IN_WIDTH-1:0]  in_q,
  output logic                     out_valid,
  output logic                     out_first,
  output logic [4:0]               out_tag_input,
  output logic [SHIFT_WIDTH-1:0]   out_tag_shift,
  output logic [FFT_BF6_WIDTH-1:0] out_i,
  output logic [FFT_BF6_WIDTH-1:0] out_q
);

  // Six butterfly registers and two twiddle multipliers of three
  localparam int FFT_LATENCY = 12;

  logic                     stage1_valid;
  logic [FFT_BF1_WIDTH-1:0] stage1_i;
  logic [FFT_BF1_WIDTH-1:0] stage1_q;
  logic                     stage2_valid;
  logic [FFT_BF2_WIDTH-1:0] stage2_i;
  logic [FFT_BF2_WIDTH-1:0] stage2_q;
  logic                     twiddle1_valid;
  logic [FFT_TW1_WIDTH-1:0] twiddle1_i;
  logic [FFT_TW1_WIDTH-1:0] twiddle1_q;
  logic                     stage3_valid;
  logic [FFT_BF3_WIDTH-1:0] stage3_i;
  logic [FFT_BF3_WIDTH-1:0] stage3_q;
  logic                     stage4_valid;
  logic [FFT_BF4_WIDTH-1:0] stage4_i;
  logic [FFT_BF4_WIDTH-1:0] stage4_q;
  logic                     twiddle2_valid;
  logic [FFT_TW2_WIDTH-1:0] twiddle2_i;
  logic [FFT_TW2_WIDTH-1:0] twiddle2_q;
  logic                     stage5_valid;
  logic [FFT_BF5_WIDTH-1:0] stage5_i;
  logic [FFT_BF5_WIDTH-1:0] stage5_q;
  logic [FFT_LATENCY-1:0]   last_q;

  pfb_fft_stage #(
    .SPAN     (32),
    .IN_WIDTH (FFT_IN_WIDTH),
    .ROTATE   (1'b1)
  ) u_stage1 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (in_valid),
    .in_i      (in_i),
    .in_q      (in_q),
    .out_valid (stage1_valid),
    .out_i     (stage1_i),
    .out_q     (stage1_q)
  );

  pfb_fft_stage #(
    .SPAN     (16),
    .IN_WIDTH (FFT_BF1_WIDTH),
    .ROTATE   (1'b0)
  ) u_stage2 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (stage1_valid),
    .in_i      (stage1_i),
    .in_q      (stage1_q),
    .out_valid (stage2_valid),
    .out_i     (stage2_i),
    .out_q     (stage2_q)
  );

  pfb_fft_twiddle #(
    .SIZE         (64),
    .IN_WIDTH     (FFT_BF2_WIDTH),
    .RESULT_WIDTH (FFT_TW1_WIDTH)
  ) u_twiddle1 (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (stage2_valid),
    .in_i      (stage2_i),
    .in_q      (stage2_q),
    .out_valid (twiddle1_valid),
    .out_i     (twiddle1_i),
    .out_q     (twiddle1_q)
  );

  pfb_fft_stage #(
    .SPAN     (8),
    .IN_WIDTH (FFT_TW1_WIDTH),
    .ROTATE   (1'b1)
  ) u_stage3 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (twiddle1_valid),
    .in_i      (twiddle1_i),
    .in_q      (twiddle1_q),
    .out_valid (stage3_valid),
    .out_i     (stage3_i),
    .out_q     (stage3_q)
  );

  pfb_fft_stage #(
    .SPAN     (4),
    .IN_WIDTH (FFT_BF3_WIDTH),
    .ROTATE   (1'b0)
  ) u_stage4 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (stage3_valid),
    .in_i      (stage3_i),
    .in_q      (stage3_q),
    .out_valid (stage4_valid),
    .out_i     (stage4_i),
    .out_q     (stage4_q)
  );

  pfb_fft_twiddle #(
    .SIZE         (16),
    .IN_WIDTH     (FFT_BF4_WIDTH),
    .RESULT_WIDTH (FFT_TW2_WIDTH)
  ) u_twiddle2 (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (stage4_valid),
    .in_i      (stage4_i),
    .in_q      (stage4_q),
    .out_valid (twiddle2_valid),
    .out_i     (twiddle2_i),
    .out_q     (twiddle2_q)
  );

  pfb_fft_stage #(
    .SPAN     (2),
    .IN_WIDTH (FFT_TW2_WIDTH),
    .ROTATE   (1'b1)
  ) u_stage5 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (twiddle2_valid),
    .in_i      (twiddle2_i),
    .in_q      (twiddle2_q),
    .out_valid (stage5_valid),
    .out_i     (stage5_i),
    .out_q     (stage5_q)
  );

  pfb_fft_stage #(
    .SPAN     (1),
    .IN_WIDTH (FFT_BF5_WIDTH),
    .ROTATE   (1'b0)
  ) u_stage6 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (stage5_valid),
    .in_i      (stage5_i),
    .in_q      (stage5_q),
    .out_valid (out_valid),
    .out_i     (out_i),
    .out_q     (out_q)
  );

  // Mark the first channel of a frame, a fixed time after its last element.
  // The MAC raises in_last only with in_valid.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_q <= '0;
    end else begin
      last_q <= {last_q[FFT_LATENCY-2:0], in_last};
    end
  end

  assign out_first = last_q[FFT_LATENCY-1];

  // The MAC holds the tags from a frame's last element for at least 64
  // cycles, so they are still those of the frame at its first channel.
  assign out_tag_input = in_tag_input;
  assign out_tag_shift = in_tag_shift;

`ifndef SYNTHESIS
  // Check only after the first reset, since a two-state simulation starts the
  // registers at random values. A bit variable starts at 0 in every simulator.
  bit reset_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  a_last_valid: assert property (
    @(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    in_last |-> in_valid)
    else $error("pfb_fft: last element marked without a valid input");

  a_first_valid: assert property (
    @(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    out_first |-> out_valid)
    else $error("pfb_fft: first channel marked without a valid output");
`endif

endmodule

// Filter multiply-accumulate

module pfb_mac
  import pfb_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         in_valid,
  input  logic                         in_last,
  input  logic [5:0]                   in_index,
  input  logic [4:0]                   in_tag_input,
  input  logic [SHIFT_WIDTH-1:0]       in_tag_shift,
  input  logic [2*SAMPLE_WIDTH-1:0]    in_sample,
  input  logic [HISTORY_WIDTH-1:0]     in_history,
  input  logic [TAPS*COEF_WIDTH-1:0]   in_coef,
  output logic                         out_valid,
  output logic                         out_last,
  output logic [4:0]                   out_tag_input,
  output logic [SHIFT_WIDTH-1:0]       out_tag_shift,
  output logic [FFT_IN_WIDTH-1:0]      out_i,
  output logic [FFT_IN_WIDTH-1:0]      out_q
);

  localparam int PRODUCT_WIDTH = SAMPLE_WIDTH + COEF_WIDTH;
  localparam int WORD_WIDTH = 2 * SAMPLE_WIDTH;
  localparam int KEPT_WIDTH = FFT_IN_WIDTH + 1;

  logic [2:0] valid_q;
  logic [2:0] last_q;

  logic signed [SAMPLE_WIDTH-1:0]  tap_i [TAPS];
  logic signed [SAMPLE_WIDTH-1:0]  tap_q [TAPS];
  logic signed [COEF_WIDTH-1:0]    coef [TAPS];
  logic signed [PRODUCT_WIDTH-1:0] product_i_q [TAPS];
  logic signed [PRODUCT_WIDTH-1:0] product_q_q [TAPS];
  logic signed [MAC_SUM_WIDTH-1:0] sum_i;
  logic signed [MAC_SUM_WIDTH-1:0] sum_q;
  logic signed [KEPT_WIDTH-1:0]    sum_i_q;
  logic signed [KEPT_WIDTH-1:0]    sum_q_q;

  // Taps: the new sample, then the history from newest to oldest
  always_comb begin
    tap_i[0] = in_sample[WORD_WIDTH-1:SAMPLE_WIDTH];
    tap_q[0] = in_sample[SAMPLE_WIDTH-1:0];
    for (int tap = 1; tap < TAPS; tap++) begin
      tap_i[tap] = in_history[(tap-1)*WORD_WIDTH+SAMPLE_WIDTH +: SAMPLE_WIDTH];
      tap_q[tap] = in_history[(tap-1)*WORD_WIDTH +: SAMPLE_WIDTH];
    end
    for (int tap = 0; tap < TAPS; tap++) begin
      coef[tap] = in_coef[tap*COEF_WIDTH +: COEF_WIDTH];
    end
  end

  // Multiply
  always_ff @(posedge clk) begin
    for (int tap = 0; tap < TAPS; tap++) begin
      product_i_q[tap] <= coef[tap] * tap_i[tap];
      product_q_q[tap] <= coef[tap] * tap_q[tap];
    end
  end

  // Sum the taps
  always_comb begin
    sum_i = '0;
    sum_q = '0;
    for (int tap = 0; tap < TAPS; tap++) begin
      sum_i = sum_i + MAC_SUM_WIDTH'(product_i_q[tap]);
      sum_q = sum_q + MAC_SUM_WIDTH'(product_q_q[tap]);
    end
  end

  // Keep the bits from the rounding bit up
  always_ff @(posedge clk) begin
    sum_i_q <= KEPT_WIDTH'(sum_i >>> (MAC_ROUND_SHIFT - 1));
    sum_q_q <= KEPT_WIDTH'(sum_q >>> (MAC_ROUND_SHIFT - 1));
  end

  // Round half up to the FFT input width
  always_ff @(posedge clk) begin
    out_i <= FFT_IN_WIDTH'((sum_i_q + KEPT_WIDTH'(1)) >>> 1);
    out_q <= FFT_IN_WIDTH'((sum_q_q + KEPT_WIDTH'(1)) >>> 1);
  end

  // Valid and last flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= '0;
      last_q <= '0;
    end else begin
      valid_q <= {valid_q[1:0], in_valid};
      last_q <= {last_q[1:0], in_valid && in_last};
    end
  end

  assign out_valid = valid_q[2];
  assign out_last = last_q[2];

  // Frame tags. They are loaded at the last sample and held until the next
  // frame's last sample, at least 64 cycles, which covers the FFT and the
  // output stage's capture at the frame's first channel.
  always_ff @(posedge clk) begin
    if (in_valid && in_last) begin
      out_tag_input <= in_tag_input;
      out_tag_shift <= in_tag_shift;
    end
  end

`ifndef SYNTHESIS
  // Check only after the first reset, since a two-state simulation starts the
  // registers at random values. A bit variable starts at 0 in every simulator.
  bit reset_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  a_last_index: assert property (
    @(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    in_valid |-> (in_last == (in_index == 6'(BRANCHES - 1))))
    else $error("pfb_mac: last flag %0b at index %0d", $sampled(in_last), $sampled(in_index));
`endif

endmodule

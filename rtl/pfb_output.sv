// Channel output stage

module pfb_output
  import pfb_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     in_valid,
  input  logic                     in_first,
  input  logic [4:0]               in_tag_input,
  input  logic [SHIFT_WIDTH-1:0]   in_tag_shift,
  input  logic [FFT_BF6_WIDTH-1:0] in_i,
  input  logic [FFT_BF6_WIDTH-1:0] in_q,
  output logic                     chan_valid,
  output logic [4:0]               chan_input,
  output logic [5:0]               chan_index,
  output logic [OUT_WIDTH-1:0]     chan_i,
  output logic [OUT_WIDTH-1:0]     chan_q,
  output logic                     saturated,
  output logic                     saturated_both
);

  localparam logic [OUT_WIDTH-1:0] MAXIMUM = {1'b0, {(OUT_WIDTH-1){1'b1}}};
  localparam logic [OUT_WIDTH-1:0] MINIMUM = {1'b1, {(OUT_WIDTH-1){1'b0}}};

  logic [5:0]             count_q;
  logic [5:0]             reversed;
  logic [SHIFT_WIDTH-1:0] shift_q;
  logic [SHIFT_WIDTH-1:0] shift;
  logic [OUT_WIDTH-1:0]   scaled_i;
  logic [OUT_WIDTH-1:0]   scaled_q;
  logic                   clip_i;
  logic                   clip_q;

  // Shift the value right, round half up and saturate to the output width
  function automatic logic [OUT_WIDTH:0] scale(
    input logic [FFT_BF6_WIDTH-1:0] value,
    input logic [SHIFT_WIDTH-1:0]   amount
  );
    logic [FFT_BF6_WIDTH-1:0]         shifted;
    logic [(1 << SHIFT_WIDTH)-1:0]    round_bits;
    logic                             round_up;
    logic [FFT_BF6_WIDTH-OUT_WIDTH:0] upper;
    logic                             in_range;
    logic                             at_maximum;
    logic                             below_minimum;
    logic                             clip_high;
    logic                             clip_low;
    logic [OUT_WIDTH-1:0]             result;

    shifted = $signed(value) >>> amount;
    round_bits = {value[(1 << SHIFT_WIDTH)-2:0], 1'b0};
    round_up = round_bits[amount];

    // Add the rounding bit after the shift, so that only a 12-bit increment
    // follows the shifter. A shifted 2047 then clips only with the bit set,
    // and a shifted -2049 only with it clear.
    upper = shifted[FFT_BF6_WIDTH-1:OUT_WIDTH-1];
    in_range = (upper == '0) || (upper == '1);
    at_maximum = (upper == '0) && (shifted[OUT_WIDTH-2:0] == '1);
    below_minimum = (shifted[FFT_BF6_WIDTH-1:OUT_WIDTH] == '1) && (shifted[OUT_WIDTH-1:0] == MAXIMUM);
    clip_high = !shifted[FFT_BF6_WIDTH-1] && (!in_range || (at_maximum && round_up));
    clip_low = shifted[FFT_BF6_WIDTH-1] && !in_range && !(below_minimum && round_up);

    result = shifted[OUT_WIDTH-1:0] + OUT_WIDTH'(round_up);
    if (clip_high) begin
      result = MAXIMUM;
    end
    if (clip_low) begin
      result = MINIMUM;
    end
    return {clip_high || clip_low, result};
  endfunction

  // Take the frame's shift with its first channel and hold it
  always_ff @(posedge clk) begin
    if (in_first) begin
      shift_q <= in_tag_shift;
    end
  end

  assign shift = in_first ? in_tag_shift : shift_q;

  assign {clip_i, scaled_i} = scale(in_i, shift);
  assign {clip_q, scaled_q} = scale(in_q, shift);

  // Channel counter in bit-reversed order
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_q <= '0;
    end else if (in_valid) begin
      count_q <= count_q + 1'b1;
    end
  end

  always_comb begin
    for (int bit_index = 0; bit_index < 6; bit_index++) begin
      reversed[bit_index] = count_q[5 - bit_index];
    end
  end

  // Output registers, zero between channels. They are reset too, so that
  // no value stays on the port while chan_valid is low. The counter rests at
  // 0 between frames, which keeps chan_index zero without a gate.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chan_valid <= 1'b0;
      chan_input <= '0;
      chan_index <= '0;
      chan_i <= '0;
      chan_q <= '0;
      saturated <= 1'b0;
      saturated_both <= 1'b0;
    end else begin
      chan_valid <= in_valid;
      chan_input <= !in_valid ? '0 : in_first ? in_tag_input : chan_input;
      chan_index <= reversed;
      chan_i <= in_valid ? scaled_i : '0;
      chan_q <= in_valid ? scaled_q : '0;
      saturated <= in_valid && (clip_i || clip_q);
      saturated_both <= in_valid && clip_i && clip_q;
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

  a_first_at_zero: assert property (
    @(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    in_valid |-> (in_first == (count_q == '0)))
    else $error("pfb_output: first flag %0b at channel count %0d", $sampled(in_first), $sampled(count_q));
`endif

endmodule

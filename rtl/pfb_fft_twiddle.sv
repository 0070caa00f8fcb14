// FFT twiddle multiplier

module pfb_fft_twiddle
  import pfb_pkg::*;
#(
  parameter int SIZE = 64,
  parameter int IN_WIDTH = 20,
  parameter int RESULT_WIDTH = 21
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    in_valid,
  input  logic [IN_WIDTH-1:0]     in_i,
  input  logic [IN_WIDTH-1:0]     in_q,
  output logic                    out_valid,
  output logic [RESULT_WIDTH-1:0] out_i,
  output logic [RESULT_WIDTH-1:0] out_q
);

  localparam int INDEX_WIDTH = $clog2(SIZE);
  localparam int HALF_WIDTH = TWIDDLE_WIDTH / 2;
  localparam int PARTIAL_WIDTH = IN_WIDTH + HALF_WIDTH;
  localparam int HALF_SUM_WIDTH = PARTIAL_WIDTH + 1;
  localparam int LOW_WIDTH = HALF_SUM_WIDTH - HALF_WIDTH;
  localparam int JOIN_WIDTH = HALF_SUM_WIDTH + 1;
  localparam int JOIN_SHIFT = TWIDDLE_FRACTION - HALF_WIDTH;
  localparam int JOIN_HALF = 1 << (JOIN_SHIFT - 1);
  localparam int HIGH_WIDTH = RESULT_WIDTH + JOIN_SHIFT;

  logic [INDEX_WIDTH-1:0]   index_q;
  logic [TWIDDLE_WIDTH-1:0] cosine;
  logic [TWIDDLE_WIDTH-1:0] sine;
  logic [2:0]               valid_q;

  logic signed [IN_WIDTH-1:0]       value_i;
  logic signed [IN_WIDTH-1:0]       value_q;
  logic signed [HALF_WIDTH:0]       cosine_low;
  logic signed [HALF_WIDTH-1:0]     cosine_high;
  logic signed [HALF_WIDTH:0]       sine_low;
  logic signed [HALF_WIDTH-1:0]     sine_high;
  logic signed [PARTIAL_WIDTH-1:0]  real_cosine_low_q;
  logic signed [HIGH_WIDTH-1:0]     real_cosine_high_q;
  logic signed [PARTIAL_WIDTH-1:0]  real_sine_low_q;
  logic signed [HIGH_WIDTH-1:0]     real_sine_high_q;
  logic signed [PARTIAL_WIDTH-1:0]  imag_cosine_low_q;
  logic signed [HIGH_WIDTH-1:0]     imag_cosine_high_q;
  logic signed [PARTIAL_WIDTH-1:0]  imag_sine_low_q;
  logic signed [HIGH_WIDTH-1:0]     imag_sine_high_q;
  logic signed [HALF_SUM_WIDTH-1:0] real_low;
  logic signed [HALF_SUM_WIDTH-1:0] imag_low;
  logic signed [LOW_WIDTH-1:0]      real_low_q;
  logic signed [HIGH_WIDTH-1:0]     real_high_q;
  logic signed [LOW_WIDTH-1:0]      imag_low_q;
  logic signed [HIGH_WIDTH-1:0]     imag_high_q;
  logic signed [JOIN_WIDTH-1:0]     real_joined;
  logic signed [JOIN_WIDTH-1:0]     imag_joined;

  // Element index within a block of SIZE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      index_q <= '0;
    end else if (in_valid) begin
      index_q <= index_q + 1'b1;
    end
  end

  // Twiddle of the element at the input
  pfb_twiddle_rom #(
    .SIZE (SIZE)
  ) u_rom (
    .index  (index_q),
    .cosine (cosine),
    .sine   (sine)
  );

  // Split the twiddle into an unsigned low byte and a signed high byte
  assign cosine_low = {1'b0, cosine[HALF_WIDTH-1:0]};
  assign cosine_high = cosine[TWIDDLE_WIDTH-1:HALF_WIDTH];
  assign sine_low = {1'b0, sine[HALF_WIDTH-1:0]};
  assign sine_high = sine[TWIDDLE_WIDTH-1:HALF_WIDTH];

  // Partial products. The high products and sums keep only the bits below the
  // top of the result after the final shift: higher bits never reach an output.
  assign value_i = in_i;
  assign value_q = in_q;

  always_ff @(posedge clk) begin
    real_cosine_low_q <= value_i * cosine_low;
    real_cosine_high_q <= value_i * cosine_high;
    real_sine_low_q <= value_i * sine_low;
    real_sine_high_q <= value_i * sine_high;
    imag_cosine_low_q <= value_q * cosine_low;
    imag_cosine_high_q <= value_q * cosine_high;
    imag_sine_low_q <= value_q * sine_low;
    imag_sine_high_q <= value_q * sine_high;
  end

  // Sum the halves of re*C + im*S and im*C - re*S. The low byte of the low
  // sums cannot carry into the high sums, so it is dropped here.
  assign real_low = HALF_SUM_WIDTH'(real_cosine_low_q) + HALF_SUM_WIDTH'(imag_sine_low_q);
  assign imag_low = HALF_SUM_WIDTH'(imag_cosine_low_q) - HALF_SUM_WIDTH'(real_sine_low_q);

  always_ff @(posedge clk) begin
    real_low_q <= LOW_WIDTH'(real_low >>> HALF_WIDTH);
    real_high_q <= real_cosine_high_q + imag_sine_high_q;
    imag_low_q <= LOW_WIDTH'(imag_low >>> HALF_WIDTH);
    imag_high_q <= imag_cosine_high_q - real_sine_high_q;
  end

  // Join the halves and round half up
  assign real_joined = JOIN_WIDTH'(real_high_q) + JOIN_WIDTH'(real_low_q) + JOIN_WIDTH'(JOIN_HALF);
  assign imag_joined = JOIN_WIDTH'(imag_high_q) + JOIN_WIDTH'(imag_low_q) + JOIN_WIDTH'(JOIN_HALF);

  always_ff @(posedge clk) begin
    out_i <= RESULT_WIDTH'(real_joined >>> JOIN_SHIFT);
    out_q <= RESULT_WIDTH'(imag_joined >>> JOIN_SHIFT);
  end

  // Valid flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else begin
      valid_q <= {valid_q[1:0], in_valid};
    end
  end

  assign out_valid = valid_q[2];

endmodule

// FFT butterfly stage

module pfb_fft_stage #(
  parameter int SPAN = 32,
  parameter int IN_WIDTH = 18,
  parameter bit ROTATE = 1'b0,
  localparam int OUT_WIDTH = IN_WIDTH + 1
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 in_valid,
  input  logic [IN_WIDTH-1:0]  in_i,
  input  logic [IN_WIDTH-1:0]  in_q,
  output logic                 out_valid,
  output logic [OUT_WIDTH-1:0] out_i,
  output logic [OUT_WIDTH-1:0] out_q
);

  localparam int COUNT_WIDTH = $clog2(2 * SPAN);
  localparam int POINTER_WIDTH = (SPAN > 1) ? $clog2(SPAN) : 1;
  localparam int WORD_WIDTH = 2 * OUT_WIDTH;

  logic [COUNT_WIDTH-1:0]   count_q;
  logic [COUNT_WIDTH-1:0]   count_next;
  logic                     butterfly;
  logic                     block_done;
  logic [POINTER_WIDTH-1:0] fill_pointer;
  logic [POINTER_WIDTH-1:0] drain_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic                     drain_active_q;
  logic                     drain_active_next;
  logic                     drain_end;
  logic                     rotate_word;

  logic [WORD_WIDTH-1:0]       write_word;
  logic [WORD_WIDTH-1:0]       read_word;
  logic signed [OUT_WIDTH-1:0] earlier_i;
  logic signed [OUT_WIDTH-1:0] earlier_q;
  logic signed [OUT_WIDTH-1:0] later_i;
  logic signed [OUT_WIDTH-1:0] later_q;
  logic signed [OUT_WIDTH-1:0] minuend_i;
  logic signed [OUT_WIDTH-1:0] subtrahend_i;
  logic signed [OUT_WIDTH-1:0] minuend_q;
  logic signed [OUT_WIDTH-1:0] subtrahend_q;
  logic signed [OUT_WIDTH-1:0] sum_i;
  logic signed [OUT_WIDTH-1:0] sum_q;
  logic signed [OUT_WIDTH-1:0] difference_i;
  logic signed [OUT_WIDTH-1:0] difference_q;

  // Element counter within a block of 2 * SPAN
  assign butterfly = count_q[COUNT_WIDTH-1];
  assign block_done = in_valid && (count_q == '1);
  assign count_next = count_q + COUNT_WIDTH'(in_valid);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_q <= '0;
    end else begin
      count_q <= count_next;
    end
  end

  // Drain the differences of a block on the SPAN cycles after its last
  // element. The next block fills behind the drain pointer.
  assign drain_active_next = block_done || (drain_active_q && !drain_end);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_active_q <= 1'b0;
    end else begin
      drain_active_q <= drain_active_next;
    end
  end

  if (SPAN > 1) begin : g_pointers
    logic [POINTER_WIDTH-1:0] drain_pointer_q;
    logic [POINTER_WIDTH-1:0] drain_pointer_next;
    logic [POINTER_WIDTH-1:0] fill_pointer_next;
    logic [POINTER_WIDTH-1:0] read_pointer_q;

    assign drain_pointer_next = drain_pointer_q + POINTER_WIDTH'(drain_active_q);
    assign fill_pointer_next = count_next[POINTER_WIDTH-1:0];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        drain_pointer_q <= '0;
      end else begin
        drain_pointer_q <= drain_pointer_next;
      end
    end

    // Choose the word to read a cycle ahead, to keep the pointer logic off
    // the butterfly's path
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        read_pointer_q <= '0;
      end else begin
        read_pointer_q <= drain_active_next ? drain_pointer_next : fill_pointer_next;
      end
    end

    assign fill_pointer = count_q[POINTER_WIDTH-1:0];
    assign drain_pointer = drain_pointer_q;
    assign drain_end = (drain_pointer_q == '1);
    assign read_pointer = read_pointer_q;
    assign rotate_word = ROTATE && fill_pointer[POINTER_WIDTH-1];
  end else begin : g_single
    assign fill_pointer = 1'b0;
    assign drain_pointer = 1'b0;
    assign drain_end = 1'b1;
    assign read_pointer = 1'b0;
    assign rotate_word = 1'b0;
  end

  // Register file
  pfb_fft_delay #(
    .DEPTH (SPAN),
    .WIDTH (WORD_WIDTH)
  ) u_delay (
    .clk           (clk),
    .scan_en       (scan_en),
    .write_enable  (in_valid),
    .write_pointer (fill_pointer),
    .write_data    (write_word),
    .read_pointer  (read_pointer),
    .read_data     (read_word)
  );

  // Butterfly on the stored element and the arriving one
  assign earlier_i = OUT_WIDTH'(signed'(read_word[OUT_WIDTH +: IN_WIDTH]));
  assign earlier_q = OUT_WIDTH'(signed'(read_word[0 +: IN_WIDTH]));
  assign later_i = OUT_WIDTH'(signed'(in_i));
  assign later_q = OUT_WIDTH'(signed'(in_q));

  assign sum_i = earlier_i + later_i;
  assign sum_q = earlier_q + later_q;

  // Store the differences bound for the upper half of the register file
  // times -j in odd stages, (re, im) becoming (im, -re)
  assign minuend_i = rotate_word ? earlier_q : earlier_i;
  assign subtrahend_i = rotate_word ? later_q : later_i;
  assign minuend_q = rotate_word ? later_i : earlier_q;
  assign subtrahend_q = rotate_word ? earlier_i : later_q;

  assign difference_i = minuend_i - subtrahend_i;
  assign difference_q = minuend_q - subtrahend_q;

  assign write_word = butterfly ? {difference_i, difference_q} : {later_i, later_q};

  // Output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= drain_active_q || (in_valid && butterfly);
    end
  end

  always_ff @(posedge clk) begin
    out_i <= drain_active_q ? read_word[OUT_WIDTH +: OUT_WIDTH] : sum_i;
    out_q <= drain_active_q ? read_word[0 +: OUT_WIDTH] : sum_q;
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

  a_no_collision: assert property (
    @(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    drain_active_q |-> !(in_valid && butterfly))
    else $error("pfb_fft_stage span %0d: butterfly while draining word %0d",
                SPAN, $sampled(drain_pointer));

  a_fill_behind_drain: assert property (
    @(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    (drain_active_q && in_valid) |-> (fill_pointer <= drain_pointer))
    else $error("pfb_fft_stage span %0d: fill word %0d passes drain word %0d",
                SPAN, $sampled(fill_pointer), $sampled(drain_pointer));
`endif

endmodule

// FFT delay-line register file

module pfb_fft_delay #(
  parameter int DEPTH = 32,
  parameter int WIDTH = 38,
  localparam int POINTER_WIDTH = (DEPTH > 1) ? $clog2(DEPTH) : 1
) (
  input  logic                     clk,
  input  logic                     scan_en,
  input  logic                     write_enable,
  input  logic [POINTER_WIDTH-1:0] write_pointer,
  input  logic [WIDTH-1:0]         write_data,
  input  logic [POINTER_WIDTH-1:0] read_pointer,
  output logic [WIDTH-1:0]         read_data
);

  logic [WIDTH-1:0] words [DEPTH];

  // Words, each loaded through its own clock gate
  for (genvar word = 0; word < DEPTH; word++) begin : g_word
    logic             word_clk;
    logic [WIDTH-1:0] word_q;

    pfb_clock_gate u_gate (
      .clk       (clk),
      .enable    (write_enable && (write_pointer == POINTER_WIDTH'(word))),
      .scan_en   (scan_en),
      .gated_clk (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word_q <= write_data;
    end

    assign words[word] = word_q;
  end

  // Read before the write of the same edge
  always_comb begin
    read_data = '0;
    for (int word = 0; word < DEPTH; word++) begin
      read_data = read_data | (words[word] & {WIDTH{read_pointer == POINTER_WIDTH'(word)}});
    end
  end

endmodule

// FFT delay-line register file

module pfb_fft_delay #(
  parameter int DEPTH = 32,
  parameter int WIDTH = 38,
  localparam int POINTER_WIDTH = (DEPTH > 1) ? $clog2(DEPTH) : 1,
  // Two words a group in the 32 and 16-word lines and one in the 8 and 4-word
  // lines give the least power. Isolating a two-word line costs more than it saves.
  localparam int GROUP_WORDS = (DEPTH >= 16) ? 2 : (DEPTH >= 4) ? 1 : DEPTH,
  localparam int GROUP_SHIFT = $clog2(GROUP_WORDS),
  localparam int GROUPS = DEPTH / GROUP_WORDS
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
  logic [WIDTH-1:0] group_data [GROUPS];

  // Hold the D inputs of each group of words at zero outside the group's own
  // writes. The write bus moves in nearly every cycle, and without this every
  // word's D pins would follow it although a word loads once per DEPTH writes.
  if (GROUPS > 1) begin : g_isolate
    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      logic selected;

      assign selected = write_enable && ((write_pointer >> GROUP_SHIFT) == POINTER_WIDTH'(group));
      assign group_data[group] = write_data & {WIDTH{selected}};
    end
  end else begin : g_shared
    assign group_data[0] = write_data;
  end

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
      word_q <= group_data[word / GROUP_WORDS];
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

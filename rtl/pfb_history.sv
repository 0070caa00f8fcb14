// Tap history store

module pfb_history
  import pfb_pkg::*;
(
  input  logic                       core_clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  // Read request
  input  logic                       read_valid,
  input  logic [7:0]                 read_bank,
  input  logic [5:0]                 read_index,
  input  logic [2*SAMPLE_WIDTH-1:0]  read_sample,
  input  logic [4:0]                 tag_input,
  input  logic [SHIFT_WIDTH-1:0]     tag_shift,

  // Start-up clear
  output logic                       clear_busy,

  // Multiplier inputs
  output logic                       mac_valid,
  output logic                       mac_last,
  output logic [5:0]                 mac_index,
  output logic [4:0]                 mac_tag_input,
  output logic [SHIFT_WIDTH-1:0]     mac_tag_shift,
  output logic [2*SAMPLE_WIDTH-1:0]  mac_sample,
  output logic [HISTORY_WIDTH-1:0]   mac_history
);

  localparam int BANKS = 8;
  localparam int IQ_WIDTH = 2 * SAMPLE_WIDTH;

  logic [7:0]                          clear_row;
  logic [7:0]                          read_row;
  logic [7:0]                          request_row;
  logic [7:0]                          writeback_row;
  logic [HISTORY_WIDTH-1:0]            writeback_data;
  logic [HISTORY_WIDTH-1:0]            bank_din;
  logic [BANKS-1:0][HISTORY_WIDTH-1:0] bank_dout;
  logic [HISTORY_WIDTH-1:0]            selected;

  logic                                issue_valid;
  logic [BANKS-1:0]                    issue_bank;
  logic [5:0]                          issue_index;
  logic [4:0]                          issue_tag_input;
  logic [SHIFT_WIDTH-1:0]              issue_tag_shift;
  logic [IQ_WIDTH-1:0]                 issue_sample;

  logic                                capture_valid;
  logic [BANKS-1:0]                    capture_bank;
  logic [5:0]                          capture_index;
  logic [4:0]                          capture_tag_input;
  logic [SHIFT_WIDTH-1:0]              capture_tag_shift;
  logic [IQ_WIDTH-1:0]                 capture_sample;

  logic [BANKS-1:0]                    writeback_bank;

  // Keep the state as a done flag that resets to 0, since no plain flop of the
  // kit has a set input and synthesis would otherwise hold its complement.
  logic clear_done;
  assign clear_busy = ~clear_done;

  // Start-up clear, one row of every bank a cycle
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_done <= 1'b0;
      clear_row <= 8'd0;
    end else if (clear_busy) begin
      clear_row <= clear_row + 8'd1;
      if (clear_row == 8'd255) begin
        clear_done <= 1'b1;
      end
    end
  end

  // Rows and write-back word
  assign read_row = {tag_input, read_index[5:3]};
  assign request_row = clear_busy ? clear_row : read_row;
  assign writeback_row = {mac_tag_input, mac_index[5:3]};
  assign writeback_data = {mac_history[HISTORY_WIDTH-IQ_WIDTH-1:0], mac_sample};
  assign bank_din = clear_busy ? {HISTORY_WIDTH{1'b0}} : writeback_data;

  // Banks
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic       men;
    logic       wen;
    logic       ren;
    logic [7:0] addr;

    assign men = clear_busy | read_bank[bank] | writeback_bank[bank];
    assign wen = clear_busy | writeback_bank[bank];
    assign ren = read_bank[bank];
    assign addr = writeback_bank[bank] ? writeback_row : request_row;

    pfb_sram_history u_sram (
      .clk            (core_clk),
      .scan_en        (scan_en),
      .men            (men),
      .wen            (wen),
      .ren            (ren),
      .addr           (addr),
      .din            (bank_din),
      .capture_enable (issue_bank[bank]),
      .dout_q         (bank_dout[bank])
    );
  end

  // Issue and capture stages
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      issue_bank <= '0;
      capture_valid <= 1'b0;
      capture_bank <= '0;
    end else begin
      issue_valid <= read_valid;
      issue_bank <= read_bank;
      capture_valid <= issue_valid;
      capture_bank <= issue_bank;
    end
  end

  always_ff @(posedge core_clk) begin
    issue_index <= read_index;
    issue_tag_input <= tag_input;
    issue_tag_shift <= tag_shift;
    issue_sample <= read_sample;
    capture_index <= issue_index;
    capture_tag_input <= issue_tag_input;
    capture_tag_shift <= issue_tag_shift;
    capture_sample <= issue_sample;
  end

  // Bank select
  always_comb begin
    selected = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      selected = selected | (bank_dout[bank] & {HISTORY_WIDTH{capture_bank[bank]}});
    end
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      mac_valid <= 1'b0;
      writeback_bank <= '0;
    end else begin
      mac_valid <= capture_valid;
      writeback_bank <= capture_bank;
    end
  end

  assign mac_last = &mac_index;

  always_ff @(posedge core_clk) begin
    if (capture_valid) begin
      mac_index <= capture_index;
      mac_tag_input <= capture_tag_input;
      mac_tag_shift <= capture_tag_shift;
      mac_sample <= capture_sample;
      mac_history <= selected;
    end
  end

`ifndef SYNTHESIS
  // Check only after the first reset, since a two-state simulation starts the
  // registers at random values. A bit variable starts at 0 in every simulator.
  bit reset_seen;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // Bank rule: a read and a write-back never select one macro
  a_bank_rule : assert property (@(posedge core_clk) disable iff (!reset_seen || rst_n !== 1'b1)
    (read_bank & writeback_bank) == '0)
    else $error("history read of bank %0d (branch %0d) meets the write-back of bank %0d (branch %0d)",
                $clog2($sampled(read_bank)), $sampled(read_index),
                $clog2($sampled(writeback_bank)), $sampled(mac_index));
`endif

endmodule

// Coefficient banks

module pfb_coef
  import pfb_pkg::*;
(
  input  logic                          core_clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic                          active_bank,

  // Multiplier read on the active bank
  input  logic                          read_valid,
  input  logic [5:0]                    read_index,

  // Register port access on the inactive bank
  input  logic                          access_read,
  input  logic                          access_write,
  input  logic [6:0]                    access_word,
  input  logic [REG_DATA_WIDTH-1:0]     access_wdata,
  output logic [REG_DATA_WIDTH-1:0]     access_rdata,

  // Multiplier input
  output logic [TAPS*COEF_WIDTH-1:0]    mac_coef
);

  localparam int BANKS = 2;
  localparam int WORD_WIDTH = COEF_BANK_WIDTH;
  localparam int HALF_WIDTH = WORD_WIDTH / 2;
  localparam int STORED_WIDTH = TAPS * COEF_WIDTH;
  localparam logic [WORD_WIDTH-1:0] STORED_BITS = WORD_WIDTH'({STORED_WIDTH{1'b1}});

  logic [WORD_WIDTH-1:0]              bank_din;
  logic [WORD_WIDTH-1:0]              bank_mask;
  logic [BANKS-1:0]                   mac_select;
  logic [BANKS-1:0]                   access_select;
  logic [BANKS-1:0]                   bank_read;
  logic [BANKS-1:0]                   issue_read;
  logic [BANKS-1:0][STORED_WIDTH-1:0] bank_dout;

  logic                               issue_active_bank;
  logic                               capture_active_bank;
  logic                               access_issue_half;
  logic                               access_capture_half;
  logic [WORD_WIDTH-1:0]              access_capture_word;

  // Write one half of a word through the bit masks. The masks of bits that
  // hold no coefficient stay low, so a write there has no effect.
  assign bank_din = {access_wdata, access_wdata};
  assign bank_mask = STORED_BITS & (access_word[0] ? {{HALF_WIDTH{1'b1}}, {HALF_WIDTH{1'b0}}}
                                                   : {{HALF_WIDTH{1'b0}}, {HALF_WIDTH{1'b1}}});

  // Banks
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic       active;
    logic       men;
    logic       wen;
    logic       ren;
    logic [5:0] addr;

    assign active = (active_bank == bank[0]);
    assign mac_select[bank] = read_valid & active;
    assign access_select[bank] = (access_read | access_write) & ~active;
    assign men = mac_select[bank] | access_select[bank];
    assign wen = access_write & ~active;
    assign ren = mac_select[bank] | (access_read & ~active);
    assign addr = active ? read_index : access_word[6:1];
    assign bank_read[bank] = ren;

    pfb_sram_coef u_sram (
      .clk            (core_clk),
      .scan_en        (scan_en),
      .men            (men),
      .wen            (wen),
      .ren            (ren),
      .addr           (addr),
      .din            (bank_din),
      .bm             (bank_mask),
      .capture_enable (issue_read[bank]),
      .dout_q         (bank_dout[bank])
    );
  end

  // Capture enables
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_read <= '0;
    end else begin
      issue_read <= bank_read;
    end
  end

  // Active bank and word half in flight
  always_ff @(posedge core_clk) begin
    issue_active_bank <= active_bank;
    capture_active_bank <= issue_active_bank;
    access_issue_half <= access_word[0];
    access_capture_half <= access_issue_half;
  end

  // Multiplier bank select, which changes only when a capture register loads
  // or the active bank changes, so it needs no enable.
  always_ff @(posedge core_clk) begin
    mac_coef <= bank_dout[capture_active_bank];
  end

  // Register port read word from the bank that was inactive at the access
  // (zeros above the coefficient bits)
  assign access_capture_word = WORD_WIDTH'(bank_dout[~capture_active_bank]);
  assign access_rdata = access_capture_half ? access_capture_word[WORD_WIDTH-1:HALF_WIDTH]
                                            : access_capture_word[HALF_WIDTH-1:0];

`ifndef SYNTHESIS
  // Check only after the first reset, since a two-state simulation starts the
  // registers at random values. A bit variable starts at 0 in every simulator.
  bit reset_seen;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // Bank rule: the multiplier and the register port never meet on one macro
  a_bank_rule : assert property (@(posedge core_clk) disable iff (!reset_seen || rst_n !== 1'b1)
    (mac_select & access_select) == '0)
    else $error("coefficient banks meet: multiplier reads %b, register port accesses %b",
                $sampled(mac_select), $sampled(access_select));
`endif

endmodule

// History memory bank

module pfb_sram_history
  import pfb_pkg::*;
(
  input  logic                     clk,
  input  logic                     scan_en,
  input  logic                     men,
  input  logic                     wen,
  input  logic                     ren,
  input  logic [7:0]               addr,
  input  logic [HISTORY_WIDTH-1:0] din,
  input  logic                     capture_enable,
  output logic [HISTORY_WIDTH-1:0] dout_q
);

  logic                     macro_men;
  logic                     macro_wen;
  logic                     macro_ren;
  logic [HISTORY_WIDTH-1:0] macro_dout;
  logic                     capture_clk;

  // Keep the macro idle in scan shift
  assign macro_men = men & ~scan_en;
  assign macro_wen = wen & ~scan_en;
  assign macro_ren = ren & ~scan_en;

  // Pick the macro of the history word's width. Both branches are named
  // g_macro, so the flow finds the macro at the same path on every level.
  if (TAPS == 3) begin : g_macro
    RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
      .A_CLK       (clk),
      .A_MEN       (macro_men),
      .A_WEN       (macro_wen),
      .A_REN       (macro_ren),
      .A_ADDR      (addr),
      .A_DIN       (din),
      .A_DLY       (1'b1),
      .A_DOUT      (macro_dout),
      .A_BM        ({HISTORY_WIDTH{1'b1}}),
      .A_BIST_CLK  (1'b0),
      .A_BIST_EN   (1'b0),
      .A_BIST_MEN  (1'b0),
      .A_BIST_WEN  (1'b0),
      .A_BIST_REN  (1'b0),
      .A_BIST_ADDR (8'd0),
      .A_BIST_DIN  ({HISTORY_WIDTH{1'b0}}),
      .A_BIST_BM   ({HISTORY_WIDTH{1'b0}})
    );
  end else begin : g_macro
    RM_IHPSG13_1P_256x48_c2_bm_bist u_macro (
      .A_CLK       (clk),
      .A_MEN       (macro_men),
      .A_WEN       (macro_wen),
      .A_REN       (macro_ren),
      .A_ADDR      (addr),
      .A_DIN       (din),
      .A_DLY       (1'b1),
      .A_DOUT      (macro_dout),
      .A_BM        ({HISTORY_WIDTH{1'b1}}),
      .A_BIST_CLK  (1'b0),
      .A_BIST_EN   (1'b0),
      .A_BIST_MEN  (1'b0),
      .A_BIST_WEN  (1'b0),
      .A_BIST_REN  (1'b0),
      .A_BIST_ADDR (8'd0),
      .A_BIST_DIN  ({HISTORY_WIDTH{1'b0}}),
      .A_BIST_BM   ({HISTORY_WIDTH{1'b0}})
    );
  end

  // Capture register
  pfb_clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (capture_enable),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    dout_q <= macro_dout;
  end

endmodule

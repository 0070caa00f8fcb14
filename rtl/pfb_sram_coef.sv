// Coefficient memory bank

module pfb_sram_coef
  import pfb_pkg::*;
(
  input  logic                          clk,
  input  logic                          scan_en,
  input  logic                          men,
  input  logic                          wen,
  input  logic                          ren,
  input  logic [5:0]                    addr,
  input  logic [COEF_BANK_WIDTH-1:0]    din,
  input  logic [COEF_BANK_WIDTH-1:0]    bm,
  input  logic                          capture_enable,
  output logic [TAPS*COEF_WIDTH-1:0]    dout_q
);

  localparam int WORD_WIDTH = COEF_BANK_WIDTH;
  localparam int STORED_WIDTH = TAPS * COEF_WIDTH;

  logic                  macro_men;
  logic                  macro_wen;
  logic                  macro_ren;
  logic [WORD_WIDTH-1:0] macro_dout;
  logic                  capture_clk;

  // Keep the macro idle in scan shift
  assign macro_men = men & ~scan_en;
  assign macro_wen = wen & ~scan_en;
  assign macro_ren = ren & ~scan_en;

  RM_IHPSG13_1P_64x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (macro_men),
    .A_WEN       (macro_wen),
    .A_REN       (macro_ren),
    .A_ADDR      (addr),
    .A_DIN       (din),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        (bm),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (6'd0),
    .A_BIST_DIN  ({WORD_WIDTH{1'b0}}),
    .A_BIST_BM   ({WORD_WIDTH{1'b0}})
  );

  // Capture register
  pfb_clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (capture_enable),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  // Capture the coefficient bits alone. With three taps bits 63:48 are never
  // written and get no register.
  always_ff @(posedge capture_clk) begin
    dout_q <= macro_dout[STORED_WIDTH-1:0];
  end

endmodule

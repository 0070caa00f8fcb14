// Channelizer parameters and word widths

package pfb_pkg;

  // Sizing, with the tap count from the level's PFB_TAPS define
`ifdef PFB_TAPS
  localparam int TAPS = `PFB_TAPS;
`else
  localparam int TAPS = 4;
`endif
  localparam int INPUTS = 32;
  localparam int BRANCHES = 64;

  // Sample and coefficient widths
  localparam int SAMPLE_WIDTH = 8;
  localparam int COEF_WIDTH = 16;
  localparam int COEF_BANK_WIDTH = 64;
  localparam int HISTORY_WIDTH = (TAPS - 1) * 2 * SAMPLE_WIDTH;

  // MAC: full sum and rounded FFT input
  localparam int MAC_SUM_WIDTH = 26;
  localparam int MAC_ROUND_SHIFT = 8;
  localparam int FFT_IN_WIDTH = 18;

  // FFT: component width after each butterfly and twiddle stage
  localparam int FFT_BF1_WIDTH = 19;
  localparam int FFT_BF2_WIDTH = 20;
  localparam int FFT_TW1_WIDTH = 21;
  localparam int FFT_BF3_WIDTH = 22;
  localparam int FFT_BF4_WIDTH = 23;
  localparam int FFT_TW2_WIDTH = 23;
  localparam int FFT_BF5_WIDTH = 24;
  localparam int FFT_BF6_WIDTH = 25;
  localparam int TWIDDLE_WIDTH = 16;
  localparam int TWIDDLE_FRACTION = 14;

  // Output stage
  localparam int OUT_WIDTH = 12;
  localparam int SHIFT_WIDTH = 4;

  // Latency from the last sample of a frame to its first channel
  localparam int LATENCY = 21;

  // Pass-through bus
  localparam int PASS_DATA_WIDTH = 128;
  localparam int PASS_SIDE_WIDTH = 2;

  // Register port
  localparam int REG_ADDR_WIDTH = 8;
  localparam int REG_DATA_WIDTH = 32;

  // Identity word, "PFB" release 1.3 or, with three taps, "PF3" release 1.0
  localparam logic [REG_DATA_WIDTH-1:0] IDENTITY = (TAPS == 3) ? 32'h5046_3310 : 32'h5046_4213;

  // Test
  localparam int SCAN_CHAINS = 8;

endpackage

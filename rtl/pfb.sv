// Polyphase filterbank channelizer

// Name the top literally, so that tools that look a module up by its text
// find it on both levels
`ifdef PFB_T3
module pfb_t3
`else
module pfb
`endif
  import pfb_pkg::*;
(
  // Clocks, resets and test
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,

  // Down-converter input, west edge
  input  logic        ddc_valid,
  input  logic        ddc_first,
  input  logic [4:0]  ddc_input,
  input  logic [7:0]  ddc_i,
  input  logic [7:0]  ddc_q,

  // Channel output, east edge
  output logic        chan_valid,
  output logic [4:0]  chan_input,
  output logic [5:0]  chan_index,
  output logic [11:0] chan_i,
  output logic [11:0] chan_q,

  // Pass-through, north to south
  input  logic         pass_in_valid,
  input  logic [1:0]   pass_in_side,
  input  logic [127:0] pass_in_data,
  output logic         pass_out_valid,
  output logic [1:0]   pass_out_side,
  output logic [127:0] pass_out_data,

  // Register port, south edge
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata
);

  localparam int IQ_WIDTH = 2 * SAMPLE_WIDTH;

  logic                        core_reset_n;
  logic                        reg_reset_n;

  logic                        request_level;
  logic [REG_ADDR_WIDTH-1:0]   request_address;
  logic                        request_write;
  logic [REG_DATA_WIDTH-1:0]   request_wdata;
  logic                        ack_level;
  logic [REG_DATA_WIDTH-1:0]   read_data;
  logic                        core_ready;

  logic                        aligned;
  logic                        boundary;
  logic                        framing_error;
  logic                        clear_busy;
  logic                        waiting_coefficients;
  logic [SHIFT_WIDTH-1:0]      frame_shift;
  logic                        saturated;
  logic                        saturated_both;

  logic                        read_valid;
  logic [7:0]                  read_bank;
  logic [5:0]                  read_index;
  logic [IQ_WIDTH-1:0]         read_sample;
  logic [4:0]                  tag_input;
  logic [SHIFT_WIDTH-1:0]      tag_shift;

  logic                        active_bank;
  logic                        coef_read;
  logic                        coef_write;
  logic [6:0]                  coef_word;
  logic [REG_DATA_WIDTH-1:0]   coef_wdata;
  logic [REG_DATA_WIDTH-1:0]   coef_rdata;

  logic                        mac_valid;
  logic                        mac_last;
  logic [5:0]                  mac_index;
  logic [4:0]                  mac_tag_input;
  logic [SHIFT_WIDTH-1:0]      mac_tag_shift;
  logic [IQ_WIDTH-1:0]         mac_sample;
  logic [HISTORY_WIDTH-1:0]    mac_history;
  logic [TAPS*COEF_WIDTH-1:0]  mac_coef;

  logic                        filter_valid;
  logic                        filter_last;
  logic [4:0]                  filter_tag_input;
  logic [SHIFT_WIDTH-1:0]      filter_tag_shift;
  logic [FFT_IN_WIDTH-1:0]     filter_i;
  logic [FFT_IN_WIDTH-1:0]     filter_q;

  logic                        spectrum_valid;
  logic                        spectrum_first;
  logic [4:0]                  spectrum_tag_input;
  logic [SHIFT_WIDTH-1:0]      spectrum_tag_shift;
  logic [FFT_BF6_WIDTH-1:0]    spectrum_i;
  logic [FFT_BF6_WIDTH-1:0]    spectrum_q;

  // Resets
  pfb_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_reset_n)
  );

  pfb_reset_sync u_reg_reset (
    .clk       (reg_clk),
    .rst_n_in  (reg_rst_n),
    .test_mode (test_mode),
    .rst_n_out (reg_reset_n)
  );

  // Tie the scan outputs low until the chains are stitched after placement
  assign scan_out = '0;

  // Register port
  pfb_regport u_regport (
    .reg_clk       (reg_clk),
    .rst_n         (reg_reset_n),
    .scan_en       (scan_en),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .request_level (request_level),
    .address_q     (request_address),
    .write_q       (request_write),
    .wdata_q       (request_wdata),
    .ack_level     (ack_level),
    .read_data     (read_data),
    .core_ready    (core_ready)
  );

  pfb_regs u_regs (
    .core_clk             (core_clk),
    .rst_n                (core_reset_n),
    .scan_en              (scan_en),
    .request_level        (request_level),
    .address_q            (request_address),
    .write_q              (request_write),
    .wdata_q              (request_wdata),
    .ack_level            (ack_level),
    .read_data            (read_data),
    .core_ready           (core_ready),
    .clear_busy           (clear_busy),
    .aligned              (aligned),
    .boundary             (boundary),
    .framing_error        (framing_error),
    .saturated            (saturated),
    .saturated_both       (saturated_both),
    .waiting_coefficients (waiting_coefficients),
    .frame_shift          (frame_shift),
    .active_bank          (active_bank),
    .coef_read            (coef_read),
    .coef_write           (coef_write),
    .coef_word            (coef_word),
    .coef_wdata           (coef_wdata),
    .coef_rdata           (coef_rdata)
  );

  // Input and framing
  pfb_input u_input (
    .core_clk             (core_clk),
    .rst_n                (core_reset_n),
    .ddc_valid            (ddc_valid),
    .ddc_first            (ddc_first),
    .ddc_input            (ddc_input),
    .ddc_i                (ddc_i),
    .ddc_q                (ddc_q),
    .clear_busy           (clear_busy),
    .waiting_coefficients (waiting_coefficients),
    .frame_shift          (frame_shift),
    .aligned              (aligned),
    .boundary             (boundary),
    .framing_error        (framing_error),
    .read_valid           (read_valid),
    .read_bank            (read_bank),
    .read_index           (read_index),
    .read_sample          (read_sample),
    .tag_input            (tag_input),
    .tag_shift            (tag_shift)
  );

  // History and coefficients
  pfb_history u_history (
    .core_clk      (core_clk),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .read_valid    (read_valid),
    .read_bank     (read_bank),
    .read_index    (read_index),
    .read_sample   (read_sample),
    .tag_input     (tag_input),
    .tag_shift     (tag_shift),
    .clear_busy    (clear_busy),
    .mac_valid     (mac_valid),
    .mac_last      (mac_last),
    .mac_index     (mac_index),
    .mac_tag_input (mac_tag_input),
    .mac_tag_shift (mac_tag_shift),
    .mac_sample    (mac_sample),
    .mac_history   (mac_history)
  );

  pfb_coef u_coef (
    .core_clk     (core_clk),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .active_bank  (active_bank),
    .read_valid   (read_valid),
    .read_index   (read_index),
    .access_read  (coef_read),
    .access_write (coef_write),
    .access_word  (coef_word),
    .access_wdata (coef_wdata),
    .access_rdata (coef_rdata),
    .mac_coef     (mac_coef)
  );

  // Filter
  pfb_mac u_mac (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .in_valid      (mac_valid),
    .in_last       (mac_last),
    .in_index      (mac_index),
    .in_tag_input  (mac_tag_input),
    .in_tag_shift  (mac_tag_shift),
    .in_sample     (mac_sample),
    .in_history    (mac_history),
    .in_coef       (mac_coef),
    .out_valid     (filter_valid),
    .out_last      (filter_last),
    .out_tag_input (filter_tag_input),
    .out_tag_shift (filter_tag_shift),
    .out_i         (filter_i),
    .out_q         (filter_q)
  );

  // Transform
  pfb_fft u_fft (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .in_valid      (filter_valid),
    .in_last       (filter_last),
    .in_tag_input  (filter_tag_input),
    .in_tag_shift  (filter_tag_shift),
    .in_i          (filter_i),
    .in_q          (filter_q),
    .out_valid     (spectrum_valid),
    .out_first     (spectrum_first),
    .out_tag_input (spectrum_tag_input),
    .out_tag_shift (spectrum_tag_shift),
    .out_i         (spectrum_i),
    .out_q         (spectrum_q)
  );

  // Channel output
  pfb_output u_output (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .in_valid     (spectrum_valid),
    .in_first     (spectrum_first),
    .in_tag_input (spectrum_tag_input),
    .in_tag_shift (spectrum_tag_shift),
    .in_i         (spectrum_i),
    .in_q         (spectrum_q),
    .chan_valid   (chan_valid),
    .chan_input   (chan_input),
    .chan_index   (chan_index),
    .chan_i       (chan_i),
    .chan_q       (chan_q),
    .saturated    (saturated),
    .saturated_both (saturated_both)
  );

  // Pass-through
  pfb_passthrough u_pass (
    .core_clk       (core_clk),
    .pass_in_valid  (pass_in_valid),
    .pass_in_side   (pass_in_side),
    .pass_in_data   (pass_in_data),
    .pass_out_valid (pass_out_valid),
    .pass_out_side  (pass_out_side),
    .pass_out_data  (pass_out_data)
  );

`ifndef SYNTHESIS
  // Stop a simulation of a tap count that the RTL does not build. Only three
  // and four taps have a history macro and a coefficient layout.
  initial begin
    a_taps : assert (TAPS == 3 || TAPS == 4)
      else $fatal(1, "%0d taps: only 3 or 4 are supported", TAPS);
`ifdef PFB_T3
    a_level_taps : assert (TAPS == 3)
      else $fatal(1, "pfb_t3 built with %0d taps", TAPS);
`endif
  end
`endif

endmodule

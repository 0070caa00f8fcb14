// Polyphase filterbank channelizer

module pfb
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

endmodule

// Register port, reg_clk side

module pfb_regport
  import pfb_pkg::*;
(
  input  logic                      reg_clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  // Tile controller
  input  logic                      reg_req,
  input  logic                      reg_write,
  input  logic [REG_ADDR_WIDTH-1:0] reg_addr,
  input  logic [REG_DATA_WIDTH-1:0] reg_wdata,
  output logic                      reg_ack,
  output logic [REG_DATA_WIDTH-1:0] reg_rdata,

  // Core side
  output logic                      request_level,
  output logic [REG_ADDR_WIDTH-1:0] address_q,
  output logic                      write_q,
  output logic [REG_DATA_WIDTH-1:0] wdata_q,
  input  logic                      ack_level,
  input  logic [REG_DATA_WIDTH-1:0] read_data,
  input  logic                      core_ready
);

  logic                      ack_sync;
  logic                      ready_sync;
  logic                      loaded_q;
  logic                      ack_q;
  logic [REG_DATA_WIDTH-1:0] rdata_q;
  logic                      idle;
  logic                      capture;
  logic                      complete;
  logic                      rdata_load;
  logic                      finish;
  logic                      request_clk;
  logic                      rdata_clk;

  // Core levels
  pfb_sync u_ack_sync (
    .clk   (reg_clk),
    .rst_n (rst_n),
    .d     (ack_level),
    .q     (ack_sync)
  );

  pfb_sync u_ready_sync (
    .clk   (reg_clk),
    .rst_n (rst_n),
    .d     (core_ready),
    .q     (ready_sync)
  );

  // Handshake conditions
  // A new request waits for the previous acknowledge to fall, and an
  // acknowledge counts only while the core is seen out of reset.
  assign idle = !request_level && !loaded_q && !ack_q;
  assign capture = idle && reg_req && ready_sync && !ack_sync;
  assign complete = request_level && ack_sync && ready_sync;
  assign finish = ack_q && !reg_req && !ack_sync;

  // Handshake state
  always_ff @(posedge reg_clk or negedge rst_n) begin
    if (!rst_n) begin
      request_level <= 1'b0;
      loaded_q <= 1'b0;
      ack_q <= 1'b0;
    end else begin
      request_level <= capture || (request_level && !complete);
      loaded_q <= complete;
      ack_q <= loaded_q || (ack_q && !finish);
    end
  end

  // Request capture
  pfb_clock_gate u_request_gate (
    .clk       (reg_clk),
    .enable    (capture),
    .scan_en   (scan_en),
    .gated_clk (request_clk)
  );

  always_ff @(posedge request_clk) begin
    address_q <= reg_addr;
    write_q <= reg_write;
    wdata_q <= reg_wdata;
  end

  // Read data capture, for reads alone: a write leaves reg_rdata as it is,
  // whatever the core's read data holds
  assign rdata_load = complete && !write_q;

  pfb_clock_gate u_rdata_gate (
    .clk       (reg_clk),
    .enable    (rdata_load),
    .scan_en   (scan_en),
    .gated_clk (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    rdata_q <= read_data;
  end

  assign reg_ack = ack_q;
  assign reg_rdata = rdata_q;

endmodule

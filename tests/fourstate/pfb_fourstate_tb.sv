// Four-state start-up testbench

`timescale 1ns/1ps

`ifdef PFB_T3
`define PFB_TOP pfb_t3
`else
`define PFB_TOP pfb
`endif

module pfb_fourstate_tb;

  localparam realtime CORE_PERIOD = 7.142ns;
  localparam realtime REG_PERIOD = 50ns;
  localparam realtime RESET_LENGTH = 150ns;
  localparam realtime RUN_LENGTH = 4us;
  localparam realtime ACK_TIMEOUT = 2us;

  // Identity word of the level, from its tap count
`ifdef PFB_TAPS
  localparam int TAPS = `PFB_TAPS;
`else
  localparam int TAPS = 4;
`endif
  localparam logic [31:0] IDENTITY = TAPS == 3 ? 32'h5046_3310 : 32'h5046_4213;

  // Clocks, resets and test pins
  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = 'x;
  logic [7:0] scan_out;

  // Down-converter, channels and pass-through
  logic ddc_valid = 1'b0;
  logic ddc_first = 1'bx;
  logic [4:0] ddc_input = 'x;
  logic [7:0] ddc_i = 'x;
  logic [7:0] ddc_q = 'x;
  logic chan_valid;
  logic [4:0] chan_input;
  logic [5:0] chan_index;
  logic [11:0] chan_i;
  logic [11:0] chan_q;
  logic pass_in_valid = 1'b0;
  logic [1:0] pass_in_side = 'x;
  logic [127:0] pass_in_data = 'x;
  logic pass_out_valid;
  logic [1:0] pass_out_side;
  logic [127:0] pass_out_data;

  // Register port
  logic reg_req = 1'b0;
  logic reg_write = 1'bx;
  logic [7:0] reg_addr = 'x;
  logic [31:0] reg_wdata = 'x;
  logic reg_ack;
  logic [31:0] reg_rdata;

  `PFB_TOP u_dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .ddc_valid     (ddc_valid),
    .ddc_first     (ddc_first),
    .ddc_input     (ddc_input),
    .ddc_i         (ddc_i),
    .ddc_q         (ddc_q),
    .chan_valid    (chan_valid),
    .chan_input    (chan_input),
    .chan_index    (chan_index),
    .chan_i        (chan_i),
    .chan_q        (chan_q),
    .pass_in_valid (pass_in_valid),
    .pass_in_side  (pass_in_side),
    .pass_in_data  (pass_in_data),
    .pass_out_valid(pass_out_valid),
    .pass_out_side (pass_out_side),
    .pass_out_data (pass_out_data),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata)
  );

  realtime core_phase;
  realtime reg_phase;
  int core_edges;
  int reg_edges;
  int errors;
  bit checking;

  // Start each clock low and give it its first rising edge at a random
  // phase unless one is given, so that no edge comes from the start value
  initial begin
    int core_phase_ps;
    if ($value$plusargs("core_phase_ps=%d", core_phase_ps)) begin
      core_phase = core_phase_ps * 1ps;
    end else begin
      core_phase = CORE_PERIOD * $urandom_range(999, 1) / 1000.0;
    end
    #(core_phase);
    forever begin
      core_clk = 1'b1;
      #(CORE_PERIOD / 2);
      core_clk = 1'b0;
      #(CORE_PERIOD / 2);
    end
  end

  initial begin
    int reg_phase_ps;
    if ($value$plusargs("reg_phase_ps=%d", reg_phase_ps)) begin
      reg_phase = reg_phase_ps * 1ps;
    end else begin
      reg_phase = REG_PERIOD * $urandom_range(999, 1) / 1000.0;
    end
    #(reg_phase);
    forever begin
      reg_clk = 1'b1;
      #(REG_PERIOD / 2);
      reg_clk = 1'b0;
      #(REG_PERIOD / 2);
    end
  end

  always @(posedge core_clk) begin
    core_edges++;
  end

  always @(posedge reg_clk) begin
    reg_edges++;
  end

  // Report an unknown control output
  function automatic void expect_known(string name, logic [7:0] value);
    if ($isunknown(value)) begin
      errors++;
      if (errors <= 10) begin
        $error("fourstate: %s is %0b at %.3f ns", name, value, $realtime / 1ns);
      end
    end
  endfunction

  // Watch the core_clk outputs between edges
  always @(negedge core_clk) begin
    if (core_edges >= 2) begin
      expect_known("pass_out_valid", pass_out_valid);
    end
    if (checking) begin
      expect_known("chan_valid", chan_valid);
      expect_known("scan_out", scan_out);
      if (chan_valid === 1'b1) begin
        errors++;
        $error("fourstate: chan_valid high before any coefficient swap at %.3f ns", $realtime / 1ns);
      end
    end
  end

  // Watch the reg_clk outputs between edges
  always @(negedge reg_clk) begin
    if (checking) begin
      expect_known("reg_ack", reg_ack);
      expect_known("scan_out", scan_out);
    end
  end

  // Drive the valid flags with known values and leave the data unknown
  always @(posedge core_clk) begin
    bit valid;
    valid = 1'($urandom_range(3, 0) == 0);
    ddc_valid <= valid;
    ddc_first <= valid ? 1'($urandom) : 1'bx;
    pass_in_valid <= 1'($urandom);
  end

  // Read a register through the port's four-phase handshake
  task automatic read_register(logic [7:0] address, output logic [31:0] data);
    realtime start;
    @(posedge reg_clk);
    reg_write <= 1'b0;
    reg_addr <= address;
    reg_req <= 1'b1;
    start = $realtime;
    do begin
      @(posedge reg_clk);
      if ($realtime - start > ACK_TIMEOUT) begin
        $fatal(1, "fourstate: no reg_ack within %.0f ns of the request", ACK_TIMEOUT / 1ns);
      end
    end while (reg_ack !== 1'b1);
    data = reg_rdata;
    reg_req <= 1'b0;
    reg_write <= 1'bx;
    reg_addr <= 'x;
    do begin
      @(posedge reg_clk);
      if ($realtime - start > 2 * ACK_TIMEOUT) begin
        $fatal(1, "fourstate: reg_ack did not fall within %.0f ns", ACK_TIMEOUT / 1ns);
      end
    end while (reg_ack !== 1'b0);
  endtask

  initial begin
    logic [31:0] identity;
    logic [31:0] control;

    // Hold both resets for their minimum length, then watch the outputs
    #1ps;
    $display("fourstate: first rising edges at %.3f ns (core_clk) and %.3f ns (reg_clk)",
             core_phase / 1ns, reg_phase / 1ns);
    #(RESET_LENGTH - 1ps);
    $display("fourstate: resets held for %.0f ns, %0d core_clk and %0d reg_clk edges",
             RESET_LENGTH / 1ns, core_edges, reg_edges);
    checking = 1'b1;
    core_rst_n = 1'b1;
    reg_rst_n = 1'b1;

    // Read the identity word once the core has left reset
    #(1us);
    $display("fourstate: reading ID at %.0f ns", $realtime / 1ns);
    read_register(8'h00, identity);
    if (identity !== IDENTITY) begin
      errors++;
      $error("fourstate: ID read %h, expected %h", identity, IDENTITY);
    end else begin
      $display("fourstate: ID read %h at %.0f ns", identity, $realtime / 1ns);
    end

    // Read CONTROL, whose read_clears the core reset sets to 0
    read_register(8'h06, control);
    if (control !== 32'd0) begin
      errors++;
      $error("fourstate: CONTROL read %h, expected 0", control);
    end else begin
      $display("fourstate: CONTROL read %h at %.0f ns", control, $realtime / 1ns);
    end

    // Run on, then report
    #(RUN_LENGTH - $realtime);
    if (errors != 0) begin
      $fatal(1, "fourstate: FAILED, %0d unknown or wrong control outputs", errors);
    end
    $display("fourstate: PASSED, control outputs known from %.0f ns to %.0f ns", RESET_LENGTH / 1ns, $realtime / 1ns);
    $finish;
  end

endmodule

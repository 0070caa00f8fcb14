// Scan shift testbench

`timescale 1ns/1ps

`ifdef PFB_T3
`define PFB_TOP pfb_t3
`else
`define PFB_TOP pfb
`endif

module pfb_scan_tb;

  localparam int CHAINS = 8;
  localparam realtime SHIFT_HALF_PERIOD = 20ns;

  // Clocks, resets and test pins
  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic reg_rst_n = 1'b1;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  // Functional ports, held at zero
  logic ddc_valid = 1'b0;
  logic ddc_first = 1'b0;
  logic [4:0] ddc_input = '0;
  logic [7:0] ddc_i = '0;
  logic [7:0] ddc_q = '0;
  logic chan_valid;
  logic [4:0] chan_input;
  logic [5:0] chan_index;
  logic [11:0] chan_i;
  logic [11:0] chan_q;
  logic pass_in_valid = 1'b0;
  logic [1:0] pass_in_side = '0;
  logic [127:0] pass_in_data = '0;
  logic pass_out_valid;
  logic [1:0] pass_out_side;
  logic [127:0] pass_out_data;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [7:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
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

  // Memory enables of the netlist, written by the set-up script
  `include "memory_enables.svh"

  // Both clocks at the shift rate, in phase
  always begin
    #(SHIFT_HALF_PERIOD);
    core_clk = 1'b1;
    reg_clk = 1'b1;
    #(SHIFT_HALF_PERIOD);
    core_clk = 1'b0;
    reg_clk = 1'b0;
  end

  int length [CHAINS];
  bit pattern [CHAINS][$];
  int errors [CHAINS];
  int enable_errors;
  int cycles;

  // Build each chain's sequence: a walking one, a walking zero and random
  // bits, each long enough to pass every flop of the chain. The leading
  // zeros fill the chain, and the comparison starts with them.
  function automatic void build_pattern(int chain);
    int size = length[chain];
    pattern[chain] = {};
    repeat (size) pattern[chain].push_back(1'b0);
    pattern[chain].push_back(1'b1);
    repeat (size) pattern[chain].push_back(1'b0);
    repeat (size) pattern[chain].push_back(1'b1);
    pattern[chain].push_back(1'b0);
    repeat (size) pattern[chain].push_back(1'b1);
    repeat (2 * size) pattern[chain].push_back(1'($urandom));
  endfunction

  initial begin
    string name;
    int position;

    // Read the chain lengths
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $sformat(name, "scan_length_%0d=%%d", chain);
      if (!$value$plusargs(name, length[chain]) || length[chain] < 1) begin
        $fatal(1, "scan: no length given for chain %0d", chain);
      end
      build_pattern(chain);
      cycles = (length[chain] + pattern[chain].size() > cycles) ? length[chain] + pattern[chain].size() : cycles;
      $display("scan: chain %0d, %0d flops, %0d bits", chain, length[chain], pattern[chain].size());
    end
    $display("scan: %0d shift cycles, %0d memories watched", cycles, MEMORIES);

    // Shift: before each rising edge, compare scan_out with the bit that
    // entered the chain its length earlier, then drive the next bit
    for (int cycle = 0; cycle < cycles; cycle++) begin
      if (cycle > 0) begin
        @(negedge core_clk);
      end
      if (cycle > 0 && memory_enables !== '0) begin
        enable_errors++;
        if (enable_errors <= 5) begin
          $error("scan: memory enables %b in shift at cycle %0d", memory_enables, cycle);
        end
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        position = cycle - length[chain];
        if (position >= 0 && position < pattern[chain].size()) begin
          if (scan_out[chain] !== pattern[chain][position]) begin
            errors[chain]++;
            if (errors[chain] <= 5) begin
              $error("scan: chain %0d, cycle %0d: scan_out %b, expected %b (bit %0d)",
                     chain, cycle, scan_out[chain], pattern[chain][position], position);
            end
          end
        end
        scan_in[chain] = (cycle < pattern[chain].size()) ? pattern[chain][cycle] : 1'b0;
      end
      if (cycle % 1000 == 0) begin
        $display("scan: cycle %0d of %0d", cycle, cycles);
      end
    end

    // Report each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan: chain %0d %s, %0d of %0d bits wrong", chain,
               errors[chain] == 0 ? "passed" : "FAILED", errors[chain], pattern[chain].size());
    end
    if (enable_errors != 0) begin
      $display("scan: memory enables FAILED, not low in %0d cycles", enable_errors);
    end
    if (errors.sum() != 0 || enable_errors != 0) begin
      $fatal(1, "scan: FAILED");
    end
    $display("scan: PASSED");
    $finish;
  end

endmodule

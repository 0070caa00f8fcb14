// Tile-controller driver of the register port

`timescale 1ns/1ps

module pfb_reg_driver
  import pfb_ref_pkg::*;
(
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        test_mode,
  output logic        reg_req,
  output logic        reg_write,
  output logic [7:0]  reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata
);

  localparam int TIMEOUT_CYCLES = 400;
  localparam int PRINT_LIMIT = 12;

  int unsigned seed;
  int unsigned state;
  int          protocol_errors;
  int          transfers;
  int          retries;
  longint      requests_raised;
  realtime     request_time;
  realtime     last_fall;
  longint      first_error_edge;

  // Reset synchronizers of both domains, as the port sees them
  logic reg_sync_first;
  logic reg_sync_second;
  bit   reg_started;
  bit   reg_in_reset;
  bit   reg_leaving;
  logic core_sync_first;
  logic core_sync_second;
  bit   core_down;
  bit   core_seen_reset;
  int   edges_since_core_fall;
  int   core_up_edges;
  int   reg_up_edges;
  realtime returned_at;

  // Handshake timing in reg_clk edges
  real    core_period;
  real    reg_period;
  int     rise_min;
  int     rise_max;
  int     fall_min;
  int     fall_max;
  longint posedge_count;
  longint capture_edge;
  realtime capture_time;
  bit     capture_quiet;
  bit     core_disturbed;
  bit     reg_disturbed;
  longint rise_edge;
  longint release_edge;
  bit     rise_quiet;
  bit     late_reported;
  realtime last_capture_time;
  bit     last_quiet;
  bit     repeat_after_reset;
  int     cut_transfers;

  // Port history at the falling edge of reg_clk
  longint      edge_count;
  logic        ack_before;
  logic        request_at_edge;
  logic [31:0] rdata_before;
  bit          rdata_loaded;
  bit          rdata_changed;
  bit          read_done;

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    state = seed_state(seed, 37);
    protocol_errors = 0;
    transfers = 0;
    retries = 0;
    requests_raised = 0;
    request_time = 0;
    last_fall = 0;
    first_error_edge = -1;
    reg_sync_first = 1'b1;
    reg_sync_second = 1'b1;
    reg_started = 1'b0;
    reg_in_reset = 1'b0;
    reg_leaving = 1'b0;
    core_sync_first = 1'b1;
    core_sync_second = 1'b1;
    core_down = 1'b1;
    core_seen_reset = 1'b0;
    edges_since_core_fall = 100;
    core_up_edges = 0;
    reg_up_edges = 0;
    returned_at = -1.0;
    posedge_count = 0;
    capture_edge = -1;
    capture_time = 0;
    capture_quiet = 1'b0;
    core_disturbed = 1'b0;
    reg_disturbed = 1'b0;
    rise_edge = -1;
    release_edge = -1;
    rise_quiet = 1'b0;
    late_reported = 1'b0;
    last_capture_time = 0;
    last_quiet = 1'b0;
    repeat_after_reset = 1'b1;
    cut_transfers = 0;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 7.142;
    if (!$value$plusargs("reg_period_ns=%f", reg_period))
      reg_period = 50.0;

    // The core's acknowledge rises six or seven core cycles after the port
    // takes a request, then crosses two flops, loads reg_rdata and raises
    // reg_ack. It falls two or three core cycles after the request drops
    // and crosses back the same way before reg_ack may fall.
    rise_min = int'($floor(5.0 * core_period / reg_period)) + 4;
    rise_max = int'($floor(7.0 * core_period / reg_period)) + 4;
    fall_min = int'($floor(core_period / reg_period)) + 2;
    fall_max = int'($floor(4.0 * core_period / reg_period)) + 2;
    edge_count = 0;
    ack_before = 1'b0;
    request_at_edge = 1'b0;
    rdata_before = '0;
    rdata_loaded = 1'b0;
    rdata_changed = 1'b0;
    read_done = 1'b0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
  end

  function automatic int unsigned random_word();
    state = next_state(state);
    return state;
  endfunction

  function automatic void protocol_error(string text);
    protocol_errors++;
    if (first_error_edge < 0)
      first_error_edge = edge_count;
    if (protocol_errors <= PRINT_LIMIT)
      $display("MISMATCH reg_clk edge %0d (%0.1f ns): %s", edge_count, $realtime, text);
  endfunction

  // Register domain reset, two flops from the pin
  always @(posedge reg_clk) begin
    request_at_edge = reg_req;
    reg_sync_second = reg_sync_first;
    reg_sync_first = reg_rst_n;
    reg_leaving = reg_in_reset && (reg_sync_second === 1'b1 || test_mode === 1'b1);
    reg_in_reset = reg_sync_second !== 1'b1 && test_mode !== 1'b1;
    if (reg_in_reset)
      reg_started = 1'b1;
    if (core_down && edges_since_core_fall < 100)
      edges_since_core_fall++;
    if (!core_down && core_up_edges < 100)
      core_up_edges++;

    // The port takes a request at the first edge that finds it idle. The
    // take is quiet when both domains have been out of reset long enough
    // for the synchronized core-ready flag to be high.
    posedge_count++;
    if (reg_in_reset || reg_leaving) begin
      reg_up_edges = 0;
      capture_edge = -1;
      rise_edge = -1;
    end else begin
      if (reg_up_edges < 100)
        reg_up_edges++;
      if (capture_edge < 0 && rise_edge < 0 && ack_before === 1'b0 && reg_req === 1'b1) begin
        capture_edge = posedge_count;
        capture_time = $realtime;
        capture_quiet = !core_down && core_up_edges >= 4 && reg_up_edges >= 4 && core_rst_n === 1'b1;
        core_disturbed = 1'b0;
        reg_disturbed = 1'b0;
      end
    end
  end

  // Core reset as the core sees it; the core is back when its logic leaves reset
  always @(posedge core_clk) begin
    core_sync_second = core_sync_first;
    core_sync_first = core_rst_n;
    if (core_sync_second !== 1'b1 && test_mode !== 1'b1)
      core_seen_reset = 1'b1;
    else if (core_seen_reset) begin
      core_down = 1'b0;
      core_seen_reset = 1'b0;
    end
  end

  always @(negedge core_rst_n)
    if (test_mode !== 1'b1) begin
      core_down = 1'b1;
      core_seen_reset = 1'b0;
      edges_since_core_fall = 0;
      core_up_edges = 0;
      core_disturbed = 1'b1;
    end

  always @(negedge reg_rst_n)
    if (test_mode !== 1'b1)
      reg_disturbed = 1'b1;

  // Port checks at the falling edge of reg_clk, for the edge just passed
  function automatic void check_port();
    bit resetting;
    bit ack_rose;
    bit ack_fell;
    bit changed;
    bit quiet;
    longint fall_limit;
    edge_count++;
    resetting = test_mode !== 1'b1 && (reg_rst_n !== 1'b1 || reg_sync_first !== 1'b1 || reg_sync_second !== 1'b1);
    ack_rose = reg_ack === 1'b1 && ack_before !== 1'b1;
    ack_fell = reg_ack === 1'b0 && ack_before === 1'b1;
    changed = rdata_loaded && reg_rdata !== rdata_before;
    if (reg_started) begin
      if ($isunknown(reg_ack))
        protocol_error("reg_ack is unknown");
      if ((reg_in_reset || reg_leaving) && reg_ack !== 1'b0)
        protocol_error("reg_ack is high while the register port is in reset");

      // A core reset lets a transfer that the core already executed finish,
      // with reg_rdata by the fourth edge and reg_ack by the fifth
      if (core_down && changed && edges_since_core_fall > 4)
        protocol_error($sformatf("reg_rdata changed %0d reg_clk edges after core_rst_n fell, before the core left reset",
                                 edges_since_core_fall));
      if (ack_rose && core_down && edges_since_core_fall > 5)
        protocol_error($sformatf("reg_ack rose %0d reg_clk edges after core_rst_n fell, before the core left reset",
                                 edges_since_core_fall));
      if (ack_rose && !request_at_edge && !resetting)
        protocol_error("reg_ack rose with no request");

      // Rise counted from the edge that took the request
      if (ack_rose && capture_edge >= 0 && !resetting) begin
        if (posedge_count - capture_edge < rise_min)
          protocol_error($sformatf("reg_ack rose %0d reg_clk edges after the port took the request, earliest %0d",
                                   posedge_count - capture_edge, rise_min));
        if (capture_quiet && !core_disturbed && !reg_disturbed && posedge_count - capture_edge > rise_max)
          protocol_error($sformatf("reg_ack rose %0d reg_clk edges after the port took the request, latest %0d",
                                   posedge_count - capture_edge, rise_max));
      end
      if (ack_rose) begin
        rise_edge = posedge_count;
        release_edge = -1;
        rise_quiet = capture_edge >= 0 && capture_quiet && !core_disturbed && !reg_disturbed;
        last_capture_time = capture_time;
        last_quiet = rise_quiet;
        capture_edge = -1;
        late_reported = 1'b0;
      end

      // Fall counted from the rise and from the edge that saw reg_req low
      if (rise_edge >= 0 && posedge_count > rise_edge && release_edge < 0 && request_at_edge === 1'b0)
        release_edge = posedge_count;
      quiet = rise_edge >= 0 && rise_quiet && !core_disturbed && !reg_disturbed && !resetting;
      fall_limit = rise_edge + fall_max > release_edge ? rise_edge + fall_max : release_edge;
      if (ack_fell && !resetting && rise_edge >= 0) begin
        if (request_at_edge === 1'b1)
          protocol_error("reg_ack fell while reg_req was high");
        // A core reset may drop the core's acknowledge early
        if (!core_disturbed && posedge_count - rise_edge < fall_min)
          protocol_error($sformatf("reg_ack fell %0d reg_clk edges after it rose, earliest %0d",
                                   posedge_count - rise_edge, fall_min));
      end
      if (quiet && release_edge >= 0 && posedge_count > fall_limit && (ack_fell || reg_ack === 1'b1) && !late_reported) begin
        protocol_error($sformatf("reg_ack %0s %0d reg_clk edges after it rose and %0d after reg_req fell",
                                 ack_fell ? "fell" : "is still high", posedge_count - rise_edge,
                                 posedge_count - release_edge));
        late_reported = 1'b1;
      end

      // Read data is loaded in the cycle before reg_ack rises and then held
      if (rdata_changed && !ack_rose && !resetting)
        protocol_error("reg_rdata changed without a completed transfer");
      if (changed && reg_ack === 1'b1 && ack_before === 1'b1 && !resetting)
        protocol_error("reg_rdata changed while reg_ack is high");

      // A write leaves reg_rdata as it is once a read has completed
      if (ack_rose && reg_write === 1'b1 && read_done && (changed || rdata_changed) && !resetting)
        protocol_error("reg_rdata changed for a write");
    end
    if (ack_fell)
      rise_edge = -1;
    rdata_changed = changed && !ack_rose;
    ack_before = reg_ack;
    rdata_before = reg_rdata;
  endfunction

  always @(negedge reg_clk)
    if ($realtime > 0.0)
      check_port();

  // One four-phase transfer; a register reset aborts it and it is repeated
  // in the first cycle after the reset ends, unless repeat_after_reset is clear
  task automatic transfer(input bit write, input logic [7:0] addr, input logic [31:0] data,
                          output logic [31:0] rdata, output bit completed);
    int waited;
    int unsigned hold;
    bit aborted;
    completed = 1'b0;
    rdata = 'x;

    // Start on a falling edge; straight away after a transfer that just ended
    if ($realtime != returned_at)
      @(negedge reg_clk);
    forever begin
      while (reg_rst_n !== 1'b1)
        @(negedge reg_clk);
      waited = 0;
      while (reg_ack !== 1'b0 && reg_rst_n === 1'b1 && waited < TIMEOUT_CYCLES) begin
        @(negedge reg_clk);
        waited++;
      end
      if (reg_rst_n !== 1'b1)
        continue;
      if (waited >= TIMEOUT_CYCLES) begin
        protocol_error("reg_ack stays high before a new request");
        returned_at = $realtime;
        return;
      end

      reg_req = 1'b1;
      reg_write = write;
      reg_addr = addr;
      reg_wdata = write ? data : random_word();
      requests_raised++;
      request_time = $realtime;

      aborted = 1'b0;
      waited = 0;
      forever begin
        @(negedge reg_clk);
        if (reg_rst_n !== 1'b1) begin
          aborted = 1'b1;
          break;
        end
        if (reg_ack === 1'b1)
          break;
        waited++;
        if (waited >= TIMEOUT_CYCLES) begin
          protocol_error($sformatf("no reg_ack for the %s of 0x%02h", write ? "write" : "read", addr));
          reg_req = 1'b0;
          returned_at = $realtime;
          return;
        end
      end
      if (aborted) begin
        reg_req = 1'b0;
        if (!repeat_after_reset) begin
          cut_transfers++;
          returned_at = $realtime;
          return;
        end
        retries++;
        continue;
      end

      // Hold the request a little longer now and then, which reg_ack must follow
      rdata = reg_rdata;
      rdata_loaded = 1'b1;
      if (!write)
        read_done = 1'b1;
      hold = random_word() % 8;
      if (hold < 3)
        for (int n = 0; n <= hold && reg_rst_n === 1'b1; n++)
          @(negedge reg_clk);
      reg_req = 1'b0;
      completed = 1'b1;
      transfers++;
      break;
    end

    // Wait for the acknowledge to fall before the next request
    waited = 0;
    while (reg_ack !== 1'b0 && reg_rst_n === 1'b1 && waited < TIMEOUT_CYCLES) begin
      @(negedge reg_clk);
      waited++;
    end
    if (waited >= TIMEOUT_CYCLES)
      protocol_error("reg_ack does not fall after the request fell");
    returned_at = $realtime;
  endtask

endmodule

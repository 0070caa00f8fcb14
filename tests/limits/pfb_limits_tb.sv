// Output stage limits at the ports: rounding and saturation at the edges of
// the 12-bit range, for shifts 0 to 3
//
// The channelizer is driven at its ports only. Every frame carries one sample,
// at branch 0, in I and Q alike, and zeros elsewhere, so that every channel
// of the frame is X = y, the branch-0 MAC result (the specification, sections
// Multiply-accumulate and Output stage). Branch 0 has h0 = h1 = 127 * 256,
// h2 = 256 and h3 = 0, so that y = 127 * x0 + 127 * x1 + x2 exactly, which
// reaches every value from -32,640 to 32,385. The other words of the set are
// zero. For each case the bench picks three samples of one input that give
// its value X in the third frame, follows them with three empty frames that
// clear the input's history, and expects every channel of each frame at the
// specification's value:
//
//   t    = (X + (s > 0 ? 2^(s-1) : 0)) >>> s
//   chan = min(max(t, -2048), 2047)
//
// At each shift s the cases put X on both sides of every limit of t: a
// shifted value of 2046, 2047 and 2048 and of -2048 and -2049, each with its
// rounding bit (bit s-1 of X) set and clear. A shifted 2047 with its rounding
// bit set gives t = 2048, which clips to 2047; one that wrapped to -2048 or
// was not counted fails here.
//
// The reference model of the main bench checks every channel and register
// read as well. The bench's own checks are each frame's 64 channels in I and
// Q, and the saturation count after each case: 128 for each frame whose value
// clips (I and Q in 64 channels).

`timescale 1ns/1ps

`ifdef PFB_T3
`define PFB_TOP pfb_t3
`else
`define PFB_TOP pfb
`endif

module pfb_limits_tb;
  import pfb_ref_pkg::*;

  // Branch-0 coefficients, as multiples of 256 so that the MAC rounds nothing
  localparam int H0 = 127 * 256;
  localparam int H1 = 127 * 256;
  localparam int H2 = 256;
  localparam int H3 = 0;
  localparam int CASE_INPUTS = 31;
  localparam real WATCHDOG_US = 400.0;

  // Clocks, resets and test pins
  logic core_clk;
  logic core_rst_n;
  logic reg_clk;
  logic reg_rst_n;
  logic test_mode;
  logic scan_en;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  // Down-converter, channels and pass-through
  logic ddc_valid;
  logic ddc_first;
  logic [4:0] ddc_input;
  logic [7:0] ddc_i;
  logic [7:0] ddc_q;
  logic chan_valid;
  logic [4:0] chan_input;
  logic [5:0] chan_index;
  logic [11:0] chan_i;
  logic [11:0] chan_q;
  logic pass_in_valid;
  logic [1:0] pass_in_side;
  logic [127:0] pass_in_data;
  logic pass_out_valid;
  logic [1:0] pass_out_side;
  logic [127:0] pass_out_data;

  // Register port
  logic reg_req;
  logic reg_write;
  logic [7:0] reg_addr;
  logic [31:0] reg_wdata;
  logic reg_ack;
  logic [31:0] reg_rdata;

  `PFB_TOP dut (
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

  pfb_ddc_driver u_ddc (
    .core_clk (core_clk),
    .ddc_valid(ddc_valid),
    .ddc_first(ddc_first),
    .ddc_input(ddc_input),
    .ddc_i    (ddc_i),
    .ddc_q    (ddc_q)
  );

  pfb_reg_driver u_reg (
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .core_clk  (core_clk),
    .core_rst_n(core_rst_n),
    .test_mode (test_mode),
    .reg_req   (reg_req),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata)
  );

  pfb_model u_model (
    .core_clk  (core_clk),
    .core_rst_n(core_rst_n),
    .test_mode (test_mode),
    .ddc_valid (ddc_valid),
    .ddc_first (ddc_first),
    .ddc_input (ddc_input),
    .ddc_i     (ddc_i),
    .ddc_q     (ddc_q),
    .chan_valid(chan_valid),
    .chan_input(chan_input),
    .chan_index(chan_index),
    .chan_i    (chan_i),
    .chan_q    (chan_q),
    .scan_en   (scan_en),
    .scan_out  (scan_out)
  );

  // Run settings and results
  real         core_period;
  real         reg_period;
  int          check_failures;
  int          cases_run;
  int          clipped_cases;
  int          saturations_expected;
  bit          saturation_expected;

  function automatic void check(bit condition, string text);
    if (!condition) begin
      check_failures++;
      $display("MISMATCH cycle %0d (%0.1f ns): %s", u_model.cycle, $realtime, text);
    end
  endfunction

  // The specification's output stage
  function automatic int expected_channel(int value, int shift, output bit clipped);
    int rounded;
    rounded = shift > 0 ? (value + (1 <<< (shift - 1))) >>> shift : value;
    clipped = rounded > 2047 || rounded < -2048;
    return rounded > 2047 ? 2047 : rounded < -2048 ? -2048 : rounded;
  endfunction

  // The specification's MAC for a sample at branch 0 and its history
  function automatic int branch0_value(int x0, int x1, int x2, int x3);
    longint acc;
    acc = longint'(H0) * x0 + longint'(H1) * x1 + longint'(H2) * x2 + (TAPS == 4 ? longint'(H3) * x3 : 0);
    return int'((acc + 128) >>> 8);
  endfunction

  // Frames that the bench expects, in the order in which they leave
  typedef struct {
    int input_number;
    int value;
    bit clipped;
    string what;
  } frame_t;

  frame_t expected_frames [$];
  int     frame_channels;
  int     frame_matches;

  // Each frame's channels: all 64 at its value in I and Q, with its tag
  always @(negedge core_clk)
    if (chan_valid === 1'b1) begin
      if (expected_frames.size() == 0) begin
        check(1'b0, "channel with no frame expected");
      end else begin
        if (chan_i === 12'(expected_frames[0].value) && chan_q === 12'(expected_frames[0].value) &&
            chan_input === 5'(expected_frames[0].input_number))
          frame_matches++;
        frame_channels++;
        if (frame_channels == 64) begin
          check(frame_matches == 64,
                $sformatf("%s: %0d of 64 channels of input %0d at %0d in I and Q", expected_frames[0].what,
                          frame_matches, expected_frames[0].input_number, expected_frames[0].value));
          void'(expected_frames.pop_front());
          frame_channels = 0;
          frame_matches = 0;
        end
      end
    end

  // Register transfers, each told to the model
  task automatic reg_access(bit write, logic [7:0] addr, logic [31:0] data, output logic [31:0] rdata);
    bit completed;
    int retries;
    u_model.transfer_open(write, addr, data);
    retries = u_reg.retries;
    u_reg.transfer(write, addr, data, rdata, completed);
    u_model.transfer_close(completed, rdata, u_reg.last_capture_time, u_reg.last_quiet, u_reg.retries != retries);
    check(completed, $sformatf("transfer at 0x%02h completed", addr));
  endtask

  task automatic reg_write_word(logic [7:0] addr, logic [31:0] data);
    logic [31:0] rdata;
    reg_access(1'b1, addr, data, rdata);
  endtask

  task automatic expect_read(logic [7:0] addr, logic [31:0] value, logic [31:0] care, string what);
    logic [31:0] data;
    reg_access(1'b0, addr, '0, data);
    check((data & care) === (value & care),
          $sformatf("%s: read of 0x%02h gave 0x%08h, expected 0x%08h under 0x%08h", what, addr, data, value, care));
  endtask

  // Wait until the stream is idle and every expected channel has left
  task automatic wait_frames_out();
    int waited;
    waited = 0;
    while ((!u_ddc.idle() || expected_frames.size() > 0 || u_model.expected_in_flight() > 0) && waited < 20000) begin
      @(negedge core_clk);
      waited++;
    end
    check(waited < 20000, "frames left within 20,000 cycles");
    repeat (8)
      @(negedge core_clk);
  endtask

  // A frame with one sample at branch 0, which the bench expects at a value
  function automatic void push_pulse(int input_number, int sample, int value, int shift, string what);
    frame_t frame;
    frame.input_number = input_number;
    frame.value = expected_channel(value, shift, frame.clipped);
    frame.what = $sformatf("%s, frame with %0d at branch 0 (X = %0d, shift %0d)", what, sample, value, shift);
    expected_frames.push_back(frame);
    u_ddc.push_frame(input_number, PULSE, 0, -1, -1, 1'b0, sample);
    if (frame.clipped) begin
      saturations_expected += 128;
      saturation_expected = 1'b1;
    end
  endfunction

  // One case: samples p, q and r in three frames give X in the third, and
  // three empty frames clear the history. The samples are the first found
  // with r from the far end of the range towards zero.
  task automatic run_case(int input_number, int value, int shift, string what);
    int p;
    int q;
    int r;
    bit found;
    bit clipped;
    int channel;
    found = 1'b0;
    for (int r_step = 0; r_step < 256 && !found; r_step++) begin
      r = value >= 0 ? 127 - r_step : -128 + r_step;
      for (int q_step = 0; q_step < 256 && !found; q_step++) begin
        q = value >= 0 ? 127 - q_step : -128 + q_step;
        p = value - 127 * r - 127 * q;
        found = p >= -128 && p <= 127;
      end
    end
    if (!found || branch0_value(r, q, p, 0) != value) begin
      check(1'b0, $sformatf("%s: no samples give X = %0d", what, value));
      return;
    end
    channel = expected_channel(value, shift, clipped);
    $display("CASE %0d shift %0d X %0d (shifted %0d, rounding bit %0d) on input %0d, samples %0d %0d %0d: expect %0d%s",
             cases_run, shift, value, value >>> shift, shift > 0 ? (value >>> (shift - 1)) & 1 : 0, input_number,
             p, q, r, channel, clipped ? ", clipped" : "");
    push_pulse(input_number, p, branch0_value(p, 0, 0, 0), shift, $sformatf("%s, first", what));
    push_pulse(input_number, q, branch0_value(q, p, 0, 0), shift, $sformatf("%s, second", what));
    push_pulse(input_number, r, branch0_value(r, q, p, 0), shift, what);
    push_pulse(input_number, 0, branch0_value(0, r, q, p), shift, $sformatf("%s, first empty", what));
    push_pulse(input_number, 0, branch0_value(0, 0, r, q), shift, $sformatf("%s, second empty", what));
    push_pulse(input_number, 0, branch0_value(0, 0, 0, r), shift, $sformatf("%s, third empty", what));
    wait_frames_out();
    expect_read(ADDR_SATURATIONS, 32'(saturations_expected), '1, $sformatf("%s: saturation count", what));
    cases_run++;
    if (clipped)
      clipped_cases++;
  endtask

  // Take a new shift with an empty frame of input 0, as at a sweep boundary
  task automatic take_shift(int shift);
    reg_write_word(ADDR_SHIFT, 32'(shift));
    repeat (16)
      @(negedge core_clk);
    push_pulse(0, 0, 0, shift, $sformatf("empty frame that takes shift %0d", shift));
    wait_frames_out();
    expect_read(ADDR_STATUS, 32'd0, 32'd1 << ST_SHIFT_PENDING, $sformatf("shift %0d taken", shift));
  endtask

  // The limits of one shift, each case on the next input of 1 to 31. For
  // each shifted value the cases take the lowest X, the highest with the
  // rounding bit clear, the lowest with it set and the highest, those of
  // them that differ.
  int next_input;

  task automatic run_shift(int shift);
    int unit;
    int half;
    int shifted_values [5];
    int values [$];
    string names [$];
    take_shift(shift);
    unit = 1 << shift;
    half = shift > 0 ? unit / 2 : 0;
    shifted_values = '{2046, 2047, 2048, -2049, -2048};
    foreach (shifted_values[n]) begin
      values.delete();
      names.delete();
      values.push_back(shifted_values[n] * unit);
      names.push_back("lowest");
      if (shift > 1) begin
        values.push_back(shifted_values[n] * unit + half - 1);
        names.push_back("highest with the rounding bit clear");
      end
      if (shift > 0) begin
        values.push_back(shifted_values[n] * unit + half);
        names.push_back("lowest with the rounding bit set");
      end
      if (shift > 1) begin
        values.push_back(shifted_values[n] * unit + unit - 1);
        names.push_back("highest");
      end
      foreach (values[v]) begin
        run_case(next_input, values[v], shift, $sformatf("shift %0d, shifted %0d, %s", shift, shifted_values[n], names[v]));
        next_input = next_input % CASE_INPUTS + 1;
      end
    end
  endtask

  // Both resets released clear of both clocks' edges
  function automatic bit near_edge(real at, real period, real offset);
    real phase;
    if (at < offset)
      return 1'b0;
    phase = (at - offset) - $floor((at - offset) / (period / 2.0)) * (period / 2.0);
    return phase < 0.3 || phase > period / 2.0 - 0.3;
  endfunction

  task automatic release_resets();
    #(reg_period * 4.0);
    while (near_edge($realtime, core_period, 0.0) || near_edge($realtime, reg_period, 1.1))
      #0.25;
    core_rst_n = 1'b1;
    #(core_period * 2.0);
    while (near_edge($realtime, core_period, 0.0) || near_edge($realtime, reg_period, 1.1))
      #0.25;
    reg_rst_n = 1'b1;
    $display("RESET released at %0.1f ns", $realtime);
  endtask

  // Coefficients: branch 0 as above, every other word zero, then the swap
  task automatic load_coefficients();
    reg_write_word(ADDR_COEF, {16'(H1), 16'(H0)});
    reg_write_word(ADDR_COEF + 8'd1, {16'(H3), 16'(H2)});
    for (int word = 2; word < 128; word++)
      reg_write_word(ADDR_COEF + 8'(word), 32'd0);
    reg_write_word(ADDR_SWAP, 32'd1);
    expect_read(ADDR_SWAP, 32'd1, '1, "swap to bank 1 taken with the input idle");
    expect_read(ADDR_STATUS, 32'd0, (32'd1 << ST_SWAP_PENDING) | (32'd1 << ST_WAITING), "bank 1 active, not waiting");
  endtask

  task automatic finish_run();
    int errors;
    $display("SUMMARY cases %0d (%0d clipped), channels checked by the model %0d, reads checked %0d, saturation count %0d",
             cases_run, clipped_cases, u_model.channels_checked, u_model.reads_checked, saturations_expected);
    $display("SUMMARY channel mismatches %0d, register mismatches %0d, handshake errors %0d, check failures %0d, bench errors %0d",
             u_model.channel_mismatches, u_model.register_mismatches, u_reg.protocol_errors, check_failures,
             u_model.bench_errors);
    errors = u_model.errors() + u_reg.protocol_errors + check_failures;
    if (u_model.channels_checked == 0) begin
      $display("MISMATCH no channel was compared");
      errors++;
    end
    if (u_model.expected_in_flight() > 0 || expected_frames.size() > 0) begin
      $display("MISMATCH channels never compared");
      errors++;
    end
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  endtask

  initial begin
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    core_clk = 1'b0;
    reg_clk = 1'b0;
    pass_in_valid = 1'b0;
    pass_in_side = '0;
    pass_in_data = '0;
    check_failures = 0;
    cases_run = 0;
    clipped_cases = 0;
    saturations_expected = 0;
    saturation_expected = 1'b0;
    frame_channels = 0;
    frame_matches = 0;
    next_input = 1;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 7.142;
    if (!$value$plusargs("reg_period_ns=%f", reg_period))
      reg_period = 50.0;
    $display("START output stage limits, %0d taps, core_clk %0.3f ns, reg_clk %0.3f ns", TAPS, core_period,
             reg_period);

    fork
      forever #(core_period / 2.0) core_clk = ~core_clk;
      begin
        #1.1;
        forever #(reg_period / 2.0) reg_clk = ~reg_clk;
      end
      begin
        #(WATCHDOG_US * 1000.0);
        $display("MISMATCH watchdog: still running at %0.1f ns", $realtime);
        $display("BENCH FAIL watchdog");
        $finish;
      end
    join_none

    release_resets();
    load_coefficients();
    expect_read(ADDR_SATURATIONS, 32'd0, '1, "count before the cases");
    for (int shift = 0; shift <= 3; shift++)
      run_shift(shift);
    expect_read(ADDR_STATUS, 32'(saturation_expected) << ST_SATURATION, 32'd1 << ST_SATURATION,
                "saturation bit after the cases");
    finish_run();
  end

endmodule

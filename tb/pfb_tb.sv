// Channelizer testbench

`timescale 1ns/1ps

`ifdef PFB_T3
`define PFB_TOP pfb_t3
`else
`define PFB_TOP pfb
`endif

module pfb_tb;
  import pfb_ref_pkg::*;

  // Coefficient sets
  localparam int SET_RANDOM_A = 0;
  localparam int SET_RANDOM_B = 1;
  localparam int SET_MOST_NEGATIVE = 2;
  localparam int SET_MIXED_EXTREME = 3;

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

  pfb_pass_check u_pass (
    .core_clk      (core_clk),
    .pass_in_valid (pass_in_valid),
    .pass_in_side  (pass_in_side),
    .pass_in_data  (pass_in_data),
    .pass_out_valid(pass_out_valid),
    .pass_out_side (pass_out_side),
    .pass_out_data (pass_out_data)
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

  // Run settings
  string       test_name;
  int unsigned seed;
  real         core_period;
  real         reg_period;
  longint      core_half_ps;
  longint      reg_half_ps;
  longint      reg_offset_ps;
  real         core_reset_length;
  real         reg_reset_length;
  int unsigned stimulus;
  int          check_failures;
  logic [63:0] coef_sets [4][64];
  bit          traffic_on;
  bit          command_write = 1'b0;
  logic [7:0]  command_addr = '0;
  logic [31:0] command_data = '0;
  logic [31:0] command_rdata = '0;
  int          command_serial = 0;
  int          done_serial = 0;
  bit          traffic_running;
  int          traffic_inputs;
  int          traffic_kind;
  int          traffic_gap;
  int          race_dropped = 0;
  int          race_written = 0;

  // Plain checks of the test sequence
  function automatic void check(bit condition, string text);
    if (!condition) begin
      check_failures++;
      $display("MISMATCH cycle %0d (%0.1f ns): %s", u_model.cycle, $realtime, text);
    end
  endfunction

  function automatic int unsigned random_word();
    stimulus = next_state(stimulus);
    return stimulus;
  endfunction

  function automatic int unsigned random_below(int unsigned limit);
    return random_word() % limit;
  endfunction

  // Edge times: keep reset pins clear of both clocks' edges
  function automatic bit near_edge(longint at_ps);
    longint phase;
    phase = at_ps % core_half_ps;
    if (phase < 200 || phase > core_half_ps - 200)
      return 1'b1;
    if (at_ps > reg_offset_ps) begin
      phase = (at_ps - reg_offset_ps) % reg_half_ps;
      if (phase < 200 || phase > reg_half_ps - 200)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic longint now_ps();
    realtime now;
    now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  task automatic step_clear_of_edges(real length);
    longint length_ps;
    length_ps = longint'(length * 1000.0);
    while (near_edge(now_ps()) || near_edge(now_ps() + length_ps))
      #0.25;
  endtask

  task automatic core_cycles(int count);
    repeat (count)
      @(negedge core_clk);
  endtask

  // Resets at the specification's minimum length unless told otherwise
  task automatic pulse_reset(bit core, bit register, real length = 0.0);
    string pins;
    if (length == 0.0)
      length = register && reg_reset_length > core_reset_length ? reg_reset_length : core_reset_length;
    step_clear_of_edges(length);
    pins = core && register ? "core_rst_n and reg_rst_n" : core ? "core_rst_n" : "reg_rst_n";
    $display("RESET %s low for %0.1f ns at %0.1f ns", pins, length, $realtime);
    if (core)
      core_rst_n = 1'b0;
    if (register)
      reg_rst_n = 1'b0;
    #(length);
    if (core)
      core_rst_n = 1'b1;
    if (register)
      reg_rst_n = 1'b1;
  endtask

  // Register transfers run in one process, checked against the model,
  // so that the driver and model code is elaborated once
  task automatic reg_access(bit write, logic [7:0] addr, logic [31:0] data, output logic [31:0] rdata);
    command_write = write;
    command_addr = addr;
    command_data = data;
    command_serial++;
    wait (done_serial == command_serial);
    rdata = command_rdata;
  endtask

  initial begin : register_server
    logic [31:0] rdata;
    bit completed;
    int retries;
    forever begin
      wait (command_serial != done_serial);
      u_model.transfer_open(command_write, command_addr, command_data);
      retries = u_reg.retries;
      u_reg.transfer(command_write, command_addr, command_data, rdata, completed);
      u_model.transfer_close(completed, rdata, u_reg.last_capture_time, u_reg.last_quiet, u_reg.retries != retries);
      command_rdata = rdata;
      done_serial = command_serial;
    end
  end

  task automatic reg_write_word(logic [7:0] addr, logic [31:0] data);
    logic [31:0] rdata;
    reg_access(1'b1, addr, data, rdata);
  endtask

  task automatic reg_read_word(logic [7:0] addr, output logic [31:0] data);
    reg_access(1'b0, addr, '0, data);
  endtask

  task automatic expect_read(logic [7:0] addr, logic [31:0] value, logic [31:0] care, string what);
    logic [31:0] data;
    reg_read_word(addr, data);
    check((data & care) === (value & care),
          $sformatf("%s: read of 0x%02h gave 0x%08h, expected 0x%08h under 0x%08h", what, addr, data, value, care));
  endtask

  task automatic expect_status_bit(int bit_number, bit value, string what);
    expect_read(ADDR_STATUS, 32'(value) << bit_number, 32'd1 << bit_number, what);
  endtask

  // Coefficient sets
  function automatic void make_sets();
    int unsigned a;
    int unsigned b;
    for (int word = 0; word < 64; word++) begin
      for (int tap = 0; tap < 4; tap++) begin
        a = random_word();
        b = random_word();
        coef_sets[SET_RANDOM_A][word][tap * 16 +: 16] = 16'($signed(a[12:0]));
        coef_sets[SET_RANDOM_B][word][tap * 16 +: 16] = 16'($signed(b[12:0]));
        coef_sets[SET_MOST_NEGATIVE][word][tap * 16 +: 16] = 16'h8000;
        coef_sets[SET_MIXED_EXTREME][word][tap * 16 +: 16] = ((word + tap) % 3 == 0) ? 16'h7fff : 16'h8000;
      end
    end
  endfunction

  // Load a set through the window onto the inactive bank, in shuffled order
  // with one word written twice, reading back now and then
  task automatic load_set(int set_number, int count = 128, bit shuffle = 1'b1);
    int order [128];
    int other;
    int swap_word;
    logic [31:0] data;
    for (int word = 0; word < 128; word++)
      order[word] = word;
    if (shuffle)
      for (int word = 127; word > 0; word--) begin
        other = random_below(word + 1);
        swap_word = order[word];
        order[word] = order[other];
        order[other] = swap_word;
      end
    $display("LOAD coefficient set %0d, %0d words, at %0.1f ns", set_number, count, $realtime);
    for (int n = 0; n < count; n++) begin
      data = order[n][0] ? coef_sets[set_number][order[n] / 2][63:32] : coef_sets[set_number][order[n] / 2][31:0];
      reg_write_word(ADDR_COEF + 8'(order[n]), data);
      if (n == 5)
        reg_write_word(ADDR_COEF + 8'(order[n]), data);
      if (n % 32 == 31)
        reg_read_word(ADDR_COEF + 8'(order[n - 7]), data);
    end
  endtask

  // Frames and sweeps, expanded by the driver
  function automatic void push_frame(int input_number, int kind = RANDOM, int gap_percent = 0,
                                     int misplaced_first = -1, bit random_later_inputs = 1'b0,
                                     int parameter_value = 1, int misplaced_second = -1);
    u_ddc.push_frame(input_number, kind, gap_percent, misplaced_first, misplaced_second,
                     random_later_inputs, parameter_value);
  endfunction

  function automatic void push_sweep(int inputs, int kind = RANDOM, int gap_percent = 0, int parameter_value = 1);
    for (int input_number = 0; input_number < inputs; input_number++)
      u_ddc.push_frame(input_number, kind, gap_percent, -1, -1, 1'b0, parameter_value);
  endfunction

  // Background sweeps while traffic_on is set
  task automatic traffic();
    traffic_running = 1'b1;
    while (traffic_on) begin
      if (u_ddc.queued() < 64)
        push_sweep(traffic_inputs, traffic_kind, traffic_gap);
      @(negedge core_clk);
    end
    traffic_running = 1'b0;
  endtask

  task automatic start_traffic(int inputs, int kind = RANDOM, int gap_percent = 0);
    traffic_inputs = inputs;
    traffic_kind = kind;
    traffic_gap = gap_percent;
    traffic_on = 1'b1;
    fork
      traffic();
    join_none
    @(negedge core_clk);
  endtask

  // Stop after the sweeps already queued and let the stream go idle
  task automatic stop_traffic();
    traffic_on = 1'b0;
    while (traffic_running || !u_ddc.idle())
      @(negedge core_clk);
    core_cycles(16);
  endtask

  task automatic wait_stream_idle();
    while (!u_ddc.idle())
      @(negedge core_clk);
    core_cycles(16);
  endtask

  // Wait until a frame of input 0 has started, clear of its boundary
  task automatic wait_input0_start();
    longint started;
    started = u_ddc.frames_started;
    while (!(u_ddc.frames_started != started && u_ddc.last_frame_input == 0)) begin
      started = u_ddc.frames_started;
      @(negedge core_clk);
    end
    core_cycles(8);
  endtask

  // Reset release after power-up, then coefficients in bank 1
  task automatic power_up();
    #(reg_reset_length + 50.0 + random_below(60));
    step_clear_of_edges(0.0);
    core_rst_n = 1'b1;
    #(5.0 + random_below(40));
    step_clear_of_edges(0.0);
    reg_rst_n = 1'b1;
    $display("POWER-UP resets released at %0.1f ns", $realtime);
  endtask

  task automatic bring_up(int set_number, int shift);
    power_up();
    load_set(set_number);
    reg_write_word(ADDR_SHIFT, 32'(shift));
    reg_write_word(ADDR_SWAP, 32'd1);
    expect_read(ADDR_SWAP, 32'd1, '1, "swap to bank 1 taken with the input idle");
  endtask

  // 1. Sustained full-rate stream of all 32 inputs
  task automatic test_workload();
    logic [31:0] data;
    bring_up(SET_RANDOM_A, 4);
    expect_read(ADDR_STATUS, 32'h0000_4401, '1, "status before the stream");
    u_model.window_open = 1'b1;
    push_sweep(32);
    push_sweep(32);
    push_sweep(32);
    push_sweep(32);
    repeat (6) begin
      core_cycles(1000);
      reg_read_word(ADDR_STATUS, data);
    end
    wait_stream_idle();
    core_cycles(120);
    u_model.window_open = 1'b0;
    expect_read(ADDR_FRAME_ERRORS, 32'd0, '1, "no framing errors in the stream");
  endtask

  // 2. Gaps inside and between frames, back-to-back frames
  task automatic test_gaps();
    int input_number;
    int gap;
    bring_up(SET_RANDOM_A, 5);
    for (int frame = 0; frame < 48; frame++) begin
      input_number = random_below(4) == 0 ? random_below(32) : random_below(5);
      case (random_below(5))
        0: gap = 0;
        1: gap = 5;
        2: gap = 20;
        3: gap = 50;
        default: gap = 0;
      endcase
      push_frame(input_number, RANDOM, gap, -1, 1'b1);
      case (random_below(4))
        0: u_ddc.push_idle(1 + random_below(4));
        1: u_ddc.push_idle(20 + random_below(180));
        default: ;
      endcase
    end
    wait_stream_idle();
    expect_read(ADDR_FRAME_ERRORS, 32'd0, '1, "no framing errors with gaps");
  endtask

  // 3. Framing errors, the counter and the sticky bit
  task automatic test_framing();
    logic [31:0] data;
    bring_up(SET_RANDOM_B, 5);

    // Send samples without ddc_first while hunting, not counted
    for (int n = 0; n < 20; n++)
      u_ddc.push_sample(1'b0, 5'(n), 8'(n), 8'(n + 1));
    push_frame(0);
    push_frame(1);
    wait_stream_idle();
    expect_read(ADDR_FRAME_ERRORS, 32'd0, '1, "hunting samples are not errors");
    expect_status_bit(ST_ALIGNED, 1'b1, "aligned after a frame");

    // Miss ddc_first at index 0, keep hunting, then send a frame
    u_ddc.push_sample(1'b0, 5'd2, 8'd1, 8'd2);
    for (int n = 0; n < 5; n++)
      u_ddc.push_sample(1'b0, 5'd2, 8'(n), 8'(n));
    wait_stream_idle();
    expect_status_bit(ST_ALIGNED, 1'b0, "hunting after a missing ddc_first");
    push_frame(2);

    // Raise ddc_first at index 17 with another input number
    push_frame(3, RANDOM, 0, 17, 1'b1);
    for (int n = 0; n < 10; n++)
      u_ddc.push_sample(1'b0, 5'd3, 8'(n), 8'(n));
    push_frame(4);

    // Raise ddc_first at indices 63 and 1, each followed by a frame
    push_frame(5, RANDOM, 0, 63);
    push_frame(6);
    push_frame(7, RANDOM, 0, 1);
    push_frame(7);

    // Miss ddc_first right before a frame
    push_frame(8);
    u_ddc.push_sample(1'b0, 5'd8, 8'd3, 8'd4);
    push_frame(9);

    // Raise ddc_first twice inside one frame
    push_frame(10, RANDOM, 0, 10, 1'b0, 1, 40);
    push_frame(10, RANDOM, 10);
    wait_stream_idle();
    expect_read(ADDR_FRAME_ERRORS, 32'd7, '1, "seven framing errors");
    expect_status_bit(ST_FRAMING_ERROR, 1'b1, "framing error bit");

    // Clear the bit, then the counter
    reg_write_word(ADDR_STATUS, 32'd1 << ST_FRAMING_ERROR);
    expect_status_bit(ST_FRAMING_ERROR, 1'b0, "framing error bit cleared");
    expect_read(ADDR_FRAME_ERRORS, 32'd7, '1, "counter kept by the status clear");
    reg_write_word(ADDR_FRAME_ERRORS, 32'h0000_5a5a);
    expect_read(ADDR_FRAME_ERRORS, 32'd0, '1, "counter cleared");
    push_frame(11, RANDOM, 0, 30);
    push_frame(12);
    wait_stream_idle();
    expect_read(ADDR_FRAME_ERRORS, 32'd1, '1, "counter counts again");
    expect_status_bit(ST_FRAMING_ERROR, 1'b1, "framing error bit set again");

    // Raise ddc_first on every sample, so that the counter moves in nearly
    // every cycle, and read and clear it meanwhile
    for (int n = 0; n < 768; n++)
      u_ddc.push_sample(1'b1, 5'(n), 8'(random_word()), 8'(random_word()));
    core_cycles(24);
    repeat (4)
      reg_read_word(ADDR_FRAME_ERRORS, data);
    reg_write_word(ADDR_STATUS, 32'd1 << ST_FRAMING_ERROR);
    expect_status_bit(ST_FRAMING_ERROR, 1'b1, "framing error bit set again by the errors that follow its clear");
    reg_write_word(ADDR_FRAME_ERRORS, 32'd0);
    repeat (2)
      reg_read_word(ADDR_FRAME_ERRORS, data);
    check(!u_ddc.idle(), "counter reads finished before the errors ran out");
    wait_stream_idle();
    reg_read_word(ADDR_FRAME_ERRORS, data);
  endtask

  // 4. Coefficient loading, swaps and shifts with register traffic
  task automatic test_coefficients();
    logic [31:0] data;
    bring_up(SET_RANDOM_A, 4);
    start_traffic(8);

    // Load bank 0 under traffic, refused until complete
    load_set(SET_RANDOM_B, 127, 1'b0);
    expect_status_bit(ST_BANK0_LOADED, 1'b0, "bank 0 not loaded with 127 words");
    reg_write_word(ADDR_SWAP, 32'd0);
    expect_read(ADDR_STATUS, 32'h0000_0501, 32'h0000_0783, "swap to a bank with 127 words refused");
    reg_write_word(ADDR_COEF + 8'd127, coef_sets[SET_RANDOM_B][63][63:32]);
    expect_status_bit(ST_BANK0_LOADED, 1'b1, "bank 0 loaded");
    reg_write_word(ADDR_STATUS, 32'd1 << ST_SWAP_REFUSED);
    expect_status_bit(ST_SWAP_REFUSED, 1'b0, "refused bit cleared");
    for (int word = 0; word < 128; word += 37)
      reg_read_word(ADDR_COEF + 8'(word), data);

    // Request two shifts and a swap before one boundary, then drop a write
    wait_input0_start();
    reg_write_word(ADDR_SHIFT, 32'd9);
    reg_write_word(ADDR_SHIFT, 32'd6);
    reg_write_word(ADDR_SWAP, 32'd0);
    reg_write_word(ADDR_SWAP, 32'd0);
    expect_read(ADDR_SWAP, 32'd3, '1, "swap pending to bank 0");
    reg_write_word(ADDR_COEF + 8'd20, 32'hdead_beef);
    expect_status_bit(ST_DROPPED_WRITE, 1'b1, "coefficient write dropped while pending");
    wait_input0_start();
    expect_read(ADDR_SWAP, 32'd0, '1, "swap taken at the input 0 boundary");
    expect_read(ADDR_STATUS, 32'h0000_6000, 32'h0000_f802, "shift 6 applied with the swap");
    reg_write_word(ADDR_STATUS, 32'd1 << ST_DROPPED_WRITE);
    for (int word = 1; word < 128; word += 25)
      reg_read_word(ADDR_COEF + 8'(word), data);

    // Repeat the request for the active bank
    reg_write_word(ADDR_SWAP, 32'd0);
    expect_read(ADDR_SWAP, 32'd0, '1, "request for the active bank ignored");

    // Swap with the input idle while aligned
    stop_traffic();
    reg_write_word(ADDR_SWAP, 32'd1);
    reg_write_word(ADDR_SHIFT, 32'd3);
    core_cycles(300);
    expect_read(ADDR_SWAP, 32'd2, '1, "swap still pending with the input idle");
    expect_status_bit(ST_SHIFT_PENDING, 1'b1, "shift still pending with the input idle");

    // Name the active bank while the swap is pending, then read the window
    reg_write_word(ADDR_SWAP, 32'd0);
    expect_read(ADDR_SWAP, 32'd2, '1, "request for the active bank ignored while a swap is pending");
    for (int word = 2; word < 128; word += 41)
      reg_read_word(ADDR_COEF + 8'(word), data);
    push_frame(5);
    push_frame(6);
    wait_stream_idle();
    expect_read(ADDR_SWAP, 32'd2, '1, "swap still pending after other inputs");
    push_sweep(4);
    push_sweep(4);
    wait_stream_idle();
    expect_read(ADDR_SWAP, 32'd1, '1, "swap taken at input 0");
    expect_read(ADDR_STATUS, 32'h0000_3000, 32'h0000_f802, "shift 3 applied");

    // Swap with the input idle while hunting
    u_ddc.push_sample(1'b0, 5'd0, 8'd0, 8'd0);
    wait_stream_idle();
    reg_write_word(ADDR_SWAP, 32'd0);
    expect_read(ADDR_SWAP, 32'd0, '1, "swap taken while hunting");
    core_cycles(16);
    push_sweep(4);
    push_sweep(4);
    wait_stream_idle();
    expect_read(ADDR_STATUS, 32'h0000_0630, 32'h0000_0fb3, "status after the swaps");

    // Race coefficient writes against swaps at input-0 boundaries
    start_traffic(2);
    for (int trial = 0; trial < 14; trial++)
      race_write_and_swap(trial);
    stop_traffic();
    check(race_dropped > 0 && race_written > 0,
          $sformatf("coefficient writes on both sides of a swap: %0d dropped, %0d written", race_dropped, race_written));
  endtask

  // One coefficient write placed near the boundary that takes a pending swap.
  // A write executed before or with the swap is dropped, and one executed
  // after it lands in the bank that the swap left. None may reach the bank
  // that becomes active.
  task automatic race_write_and_swap(int trial);
    longint boundary;
    int word;
    bit leaving;
    logic [63:0] pair;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] value;
    logic [31:0] status;
    wait_input0_start();
    boundary = u_model.cycle - 8 + 128;
    leaving = u_model.active_bank;
    word = random_below(128);
    pair = u_model.coef[leaving][word / 2];
    old_value = word % 2 ? pair[63:32] : pair[31:0];
    new_value = random_word();
    new_value = window_word(7'(word), {16'($signed(new_value[28:16])), 16'($signed(new_value[12:0]))});
    if (new_value == old_value)
      new_value = window_word(7'(word), ~new_value);
    reg_write_word(ADDR_SWAP, 32'(!leaving));

    // Spread the calls from eleven to three cycles ahead of the boundary,
    // because the write executes some cycles after the call
    while (u_model.cycle < boundary - 7 + trial % 9 - 4)
      @(negedge core_clk);
    u_model.coef_race = 1'b1;
    reg_write_word(ADDR_COEF + 8'(word), new_value);
    u_model.coef_race = 1'b0;
    core_cycles(4);

    reg_read_word(ADDR_COEF + 8'(word), value);
    reg_read_word(ADDR_STATUS, status);
    check(status[ST_ACTIVE_BANK] == !leaving && !status[ST_SWAP_PENDING], "swap taken in a race trial");
    check(value === old_value || value === new_value,
          $sformatf("race trial %0d: word %0d of the bank left by the swap is 0x%08h, neither 0x%08h nor 0x%08h",
                    trial, word, value, old_value, new_value));
    check(status[ST_DROPPED_WRITE] == (value === old_value),
          $sformatf("race trial %0d: dropped_write is %0b with the word %0s", trial, status[ST_DROPPED_WRITE],
                    value === old_value ? "unchanged" : "written"));
    u_model.settle_race(value === new_value);
    $display("RACE trial %0d at %0.1f ns: coefficient write %0s", trial, $realtime,
             value === new_value ? "landed after the swap" : "dropped");
    if (value === new_value)
      race_written++;
    else
      race_dropped++;
    if (status[ST_DROPPED_WRITE])
      reg_write_word(ADDR_STATUS, 32'd1 << ST_DROPPED_WRITE);
  endtask

  // 5. Core reset alone in mid-traffic
  task automatic test_core_reset();
    bring_up(SET_RANDOM_A, 4);
    start_traffic(4);
    core_cycles(900 + random_below(800));

    // Reset at minimum length, then read in the next reg_clk cycle
    pulse_reset(1'b1, 1'b0);
    expect_read(ADDR_STATUS, 32'h0000_000c, 32'h0000_ffff, "status in the clear after a core reset");
    core_cycles(300);
    expect_read(ADDR_STATUS, 32'h0000_0008, 32'h0000_ffef, "waiting for coefficients after a core reset");
    expect_read(ADDR_SHIFT, 32'd0, '1, "shift reset");

    // Refuse bank 1, no longer loaded
    reg_write_word(ADDR_SWAP, 32'd1);
    expect_read(ADDR_STATUS, 32'h0000_0108, 32'h0000_ff0f, "swap refused after a core reset");
    core_cycles(500);

    // Reload under traffic, then swap with the input quiet
    load_set(SET_RANDOM_B);
    reg_write_word(ADDR_SHIFT, 32'd5);
    stop_traffic();
    reg_write_word(ADDR_SWAP, 32'd1);
    expect_read(ADDR_SWAP, 32'd1, '1, "swap after the reload");
    start_traffic(4);
    core_cycles(1500 + random_below(400));

    // Pulse both resets with test_mode high, which holds them inactive
    test_mode = 1'b1;
    core_cycles(4);
    pulse_reset(1'b1, 1'b1);
    #(core_reset_length);
    test_mode = 1'b0;
    expect_read(ADDR_SWAP, 32'd1, '1, "resets ignored with test_mode high");
    core_cycles(600);

    // Reset again and write in the next reg_clk cycle
    pulse_reset(1'b1, 1'b0);
    reg_write_word(ADDR_SHIFT, 32'd7);
    expect_read(ADDR_SHIFT, 32'd7, '1, "shift written right after a core reset");
    core_cycles(400);
    stop_traffic();
    expect_read(ADDR_STATUS, 32'h0000_7008, 32'h0000_ffef, "status after the second core reset");
  endtask

  // 6. Register reset alone in mid-traffic, and a repeated swap request
  task automatic test_reg_reset();
    logic [31:0] data;
    bring_up(SET_RANDOM_A, 4);
    start_traffic(8);
    core_cycles(700 + random_below(500));

    // Reset the port during a read, then read again
    fork
      reg_read_word(ADDR_STATUS, data);
      begin
        #(60.0 + random_below(150));
        pulse_reset(1'b0, 1'b1);
      end
    join
    reg_read_word(ADDR_ID, data);
    check(data === ID_VALUE, "identity word right after a register reset");
    expect_read(ADDR_SWAP, 32'd1, '1, "register reset keeps the active bank");

    // Cut a read after the core has taken it, then write: reg_rdata keeps
    // the word of the last completed read
    reg_read_word(ADDR_ID, data);
    u_reg.repeat_after_reset = 1'b0;
    fork
      reg_read_word(ADDR_STATUS, data);
      begin
        wait (reg_req === 1'b1);
        @(posedge reg_clk);
        #(1.0);
        pulse_reset(1'b0, 1'b1);
      end
    join
    u_reg.repeat_after_reset = 1'b1;
    reg_write_word(ADDR_STATUS, 32'd0);
    check(reg_rdata === ID_VALUE,
          $sformatf("reg_rdata 0x%08h after a write that follows a read cut by a register reset, expected 0x%08h",
                    reg_rdata, ID_VALUE));

    // Load bank 0, then repeat a swap request cut by a register reset
    load_set(SET_RANDOM_B);
    wait_input0_start();
    fork
      reg_write_word(ADDR_SWAP, 32'd0);
      begin
        #(170.0 + random_below(60));
        pulse_reset(1'b0, 1'b1);
      end
    join
    expect_read(ADDR_SWAP, 32'd3, '1, "swap pending after the repeated request");
    wait_input0_start();
    expect_read(ADDR_SWAP, 32'd0, '1, "swap to bank 0 taken");

    // Repeat the request once the swap is taken
    wait_input0_start();
    fork
      reg_write_word(ADDR_SWAP, 32'd0);
      begin
        #(100.0 + random_below(200));
        pulse_reset(1'b0, 1'b1);
      end
    join
    reg_write_word(ADDR_SWAP, 32'd0);
    expect_read(ADDR_SWAP, 32'd0, '1, "active bank unchanged by the repeated request");
    core_cycles(1200);
    stop_traffic();
    expect_read(ADDR_SWAP, 32'd0, '1, "active bank unchanged at the end");
  endtask

  // 7. Each reset in each half cycle of a transfer, and both together
  task automatic test_reset_sweep();
    logic [31:0] first_word;
    logic [31:0] second_word;
    logic [31:0] third_word;
    longint raised;
    power_up();
    core_cycles(40);
    reg_write_word(ADDR_COEF + 8'h05, 32'ha5a5_5a5a);
    reg_write_word(ADDR_SHIFT, 32'd10);
    // Sweep core, register, both and long core resets
    for (int kind = 0; kind < 4; kind++)
      for (int half_cycle = 0; half_cycle < 20; half_cycle++) begin
        raised = u_reg.requests_raised;
        fork
          begin
            reg_read_word(ADDR_ID, first_word);
            reg_read_word(ADDR_COEF + 8'h05, second_word);
            reg_read_word(ADDR_SHIFT, third_word);
          end
          begin
            while (u_reg.requests_raised == raised)
              #0.5;
            #(u_reg.request_time + half_cycle * reg_period / 2.0 + 2.0 - $realtime);
            pulse_reset(kind != 1, kind == 1 || kind == 2, kind == 3 ? 8.0 * reg_period : 0.0);
          end
        join
        check(first_word === ID_VALUE, $sformatf("identity word across reset kind %0d at half cycle %0d", kind, half_cycle));
        check(second_word === window_word(7'h05, 32'ha5a5_5a5a),
              $sformatf("coefficient word across reset kind %0d at half cycle %0d", kind, half_cycle));
        check(third_word === 32'd10 || (kind != 1 && third_word === 32'd0),
              $sformatf("shift register across reset kind %0d at half cycle %0d", kind, half_cycle));
        if (kind != 1) begin
          reg_write_word(ADDR_SHIFT, 32'd10);
          expect_read(ADDR_SHIFT, 32'd10, '1, "shift rewritten after a core reset");
        end
      end
  endtask

  // 8. Traffic from power-up with no coefficients loaded
  task automatic test_power_up();
    start_traffic(4);
    power_up();
    core_cycles(400);
    expect_read(ADDR_STATUS, 32'h0000_0008, 32'h0000_ffef, "waiting for coefficients after power-up");
    reg_write_word(ADDR_SWAP, 32'd1);
    expect_status_bit(ST_SWAP_REFUSED, 1'b1, "swap to an unloaded bank refused");
    reg_write_word(ADDR_SWAP, 32'd0);
    expect_read(ADDR_STATUS, 32'h0000_0008, 32'h0000_0e0b, "request for the unloaded active bank ignored");
    reg_write_word(ADDR_STATUS, 32'd1 << ST_SWAP_REFUSED);
    load_set(SET_RANDOM_A, 127);
    reg_write_word(ADDR_SWAP, 32'd1);
    expect_read(ADDR_STATUS, 32'h0000_0108, 32'h0000_058b, "swap refused with 127 words");
    load_set(SET_RANDOM_A, 128, 1'b0);
    expect_status_bit(ST_BANK1_LOADED, 1'b1, "bank 1 loaded");
    reg_write_word(ADDR_SHIFT, 32'd4);
    stop_traffic();
    reg_write_word(ADDR_SWAP, 32'd1);
    expect_read(ADDR_STATUS, 32'h0000_0401, 32'h0000_040b, "swap taken once bank 1 is loaded");
    start_traffic(4);
    core_cycles(2000);
    stop_traffic();
    check(u_model.frames_expected >= 8, "frames after the swap");
  endtask

  // Saturation counter. At shift 0 with every coefficient at -32768, an
  // impulse at branch 0 clips all 64 channels and a constant clips channel 0
  // alone, in the components that carry it. Each kind has inputs of its own,
  // so that no history mixes two kinds.
  localparam int BURST_FRAMES = 3;
  int clips_expected;
  int impulse_frames;

  function automatic void push_clips(int kind, int components);
    int input_number;
    int count;
    if (kind == IMPULSE && components == 3) begin
      input_number = 8 + impulse_frames % 24;
      impulse_frames++;
      count = 128;
    end else if (kind == IMPULSE) begin
      input_number = 1 + components;
      count = 64;
    end else begin
      input_number = 4 + components;
      count = components == 3 ? 2 : 1;
    end
    push_frame(input_number, kind, 0, -1, 1'b0, components);
    clips_expected = clips_expected + count < 65535 ? clips_expected + count : 65535;
  endfunction

  task automatic wait_channels_out();
    wait_stream_idle();
    while (u_model.expected_in_flight() > 0)
      @(negedge core_clk);
    core_cycles(4);
  endtask

  task automatic expect_saturations(int value, string what);
    expect_read(ADDR_SATURATIONS, 32'(value), '1, what);
  endtask

  // Cycle ended by the first core_clk edge after a time, and the distance
  // to the nearest edge, counted from an edge that the model saw
  function automatic longint cycle_ended_after(longint at_ps, longint known_cycle, longint known_ps);
    return known_cycle + (at_ps - known_ps) / (2 * core_half_ps) + 1;
  endfunction

  function automatic longint edge_distance(longint at_ps, longint known_ps);
    longint phase;
    phase = (at_ps - known_ps) % (2 * core_half_ps);
    return phase < 2 * core_half_ps - phase ? phase : 2 * core_half_ps - phase;
  endfunction

  // A clearing write timed into the last cycle of a burst of clips. The
  // synchronized request rises on the second core_clk edge after the port
  // takes a request, so an access executes in the third cycle after the one
  // ended by the first edge, and a read takes its data two cycles later. A
  // read inside the burst, where the count moves in every cycle, checks that
  // timing to the cycle before the write relies on it.
  task automatic clear_meets_clips(int components);
    int per_cycle;
    int base;
    int expected;
    longint known_cycle;
    longint known_ps;
    longint write_ps;
    longint read_ps;
    longint write_cycle;
    longint read_cycle;
    longint burst_start;
    longint idle_cycles;
    logic [31:0] data;
    per_cycle = components == 3 ? 2 : 1;
    base = clips_expected;

    // Take the cycle now running, before its falling edge
    @(posedge reg_clk);
    write_ps = now_ps();
    @(posedge core_clk);
    #(core_period / 4.0);
    known_cycle = u_model.cycle - 1;
    known_ps = longint'(u_model.edge_time(known_cycle) * 1000.0);

    // Pick the write's reg_clk edge with room for the burst ahead of it and
    // the read's 14 edges earlier, both 0.2 ns or more from a core_clk edge
    do begin
      write_ps += 2 * reg_half_ps;
      read_ps = write_ps - 28 * reg_half_ps;
      write_cycle = cycle_ended_after(write_ps, known_cycle, known_ps) + 3;
      read_cycle = cycle_ended_after(read_ps, known_cycle, known_ps) + 3;
      burst_start = write_cycle - 64 * BURST_FRAMES + 1;
      idle_cycles = burst_start - LATENCY - 63 - u_model.cycle;
    end while (idle_cycles < 1 || read_ps - 3 * reg_half_ps / 2 < now_ps() + 1000
               || read_cycle + 1 <= burst_start || edge_distance(write_ps, known_ps) < 200
               || edge_distance(read_ps, known_ps) < 200);

    // Lay the burst so that its last channel leaves in the write's cycle
    u_ddc.push_idle(int'(idle_cycles));
    repeat (BURST_FRAMES)
      push_clips(IMPULSE, components);

    // Read in the burst, up to the clips of the cycle before its data is taken
    #((read_ps - 3 * reg_half_ps / 2 - now_ps()) / 1000.0);
    reg_read_word(ADDR_SATURATIONS, data);
    check(longint'(u_reg.last_capture_time * 1000.0) == read_ps && u_reg.last_quiet,
          $sformatf("read of the count taken at %0.1f ns, planned at %0.3f ns", u_reg.last_capture_time, read_ps / 1000.0));
    expected = base + per_cycle * int'(read_cycle + 2 - burst_start);
    check(data === 32'(expected),
          $sformatf("read in the burst returned %0d, expected %0d from core cycle %0d", data, expected, read_cycle + 2));

    // Clear in the last cycle of the burst
    check(now_ps() < write_ps - 3 * reg_half_ps / 2, "read of the count ended before the write's edge");
    if (now_ps() < write_ps - 3 * reg_half_ps / 2)
      #((write_ps - 3 * reg_half_ps / 2 - now_ps()) / 1000.0);
    reg_write_word(ADDR_SATURATIONS, random_word());
    check(longint'(u_reg.last_capture_time * 1000.0) == write_ps && u_reg.last_quiet,
          $sformatf("clearing write taken at %0.1f ns, planned at %0.3f ns", u_reg.last_capture_time, write_ps / 1000.0));
    check(u_model.edge_time(write_cycle - 4) < u_reg.last_capture_time && u_model.edge_time(write_cycle - 3) > u_reg.last_capture_time,
          "clearing write executed in the planned core cycle");
    check(u_model.clips_from(write_cycle) == per_cycle && u_model.clips_from(write_cycle + 1) == 0,
          $sformatf("core cycle %0d holds the last %0d clips of the burst", write_cycle, per_cycle));
    u_model.settle_saturations(write_cycle);
    clips_expected = per_cycle;
    wait_channels_out();
    expect_saturations(per_cycle, "clips of the clearing write's own cycle counted");
    $display("CLEAR count written in core cycle %0d, the last of %0d cycles with %0d clipped components each, and a read in cycle %0d returned %0d",
             write_cycle, 64 * BURST_FRAMES, per_cycle, read_cycle + 2, data);
  endtask

  // A clearing write cut off by a register reset while the clips flow. The
  // driver does not repeat it, so the read afterwards shows whether the core
  // executed it. Either outcome is allowed, and the clips before the write
  // keep the two counts apart.
  task automatic clear_cut_by_register_reset();
    int kept;
    int cleared_low;
    int cleared_high;
    int cut_before;
    longint open_cycle;
    longint close_cycle;
    logic [31:0] data;

    // Queue 1,024 clips and let the first few hundred leave
    repeat (8)
      push_clips(IMPULSE, 3);
    kept = clips_expected;
    core_cycles(2 * 64 + LATENCY + int'(random_below(64)));

    // Write, and pull reg_rst_n before reg_ack can rise
    open_cycle = u_model.cycle;
    cut_before = u_reg.cut_transfers;
    u_reg.repeat_after_reset = 1'b0;
    fork
      reg_write_word(ADDR_SATURATIONS, random_word());
      begin
        wait (reg_req === 1'b1);
        #(5.0 + random_below(100));
        pulse_reset(1'b0, 1'b1);
      end
    join
    u_reg.repeat_after_reset = 1'b1;
    close_cycle = u_model.cycle + 8;
    check(u_reg.cut_transfers == cut_before + 1, "clearing write cut off by the register reset");

    // Read once the burst has left, against both outcomes
    wait_channels_out();
    cleared_low = u_model.clips_from(close_cycle);
    cleared_high = u_model.clips_from(open_cycle);
    check(cleared_low > 0 && cleared_high < kept,
          $sformatf("clips after the cut write (%0d) and a kept count (%0d) above a cleared one (%0d)",
                    cleared_low, kept, cleared_high));
    u_model.allow_saturations(cleared_low, kept);
    reg_read_word(ADDR_SATURATIONS, data);
    if (data == 32'(kept))
      $display("CUT clearing write opened in core cycle %0d was not executed: count %0d kept", open_cycle, data);
    else if (data >= 32'(cleared_low) && data <= 32'(cleared_high))
      $display("CUT clearing write opened in core cycle %0d was executed: count %0d, from %0d to %0d if cleared",
               open_cycle, data, cleared_low, cleared_high);
    else
      check(1'b0, $sformatf("count %0d after a cut clearing write, expected %0d kept or %0d to %0d cleared",
                            data, kept, cleared_low, cleared_high));
    u_model.allow_saturations(int'(data), int'(data));
    clips_expected = int'(data);
  endtask

  // Count from zero, clear, and fill to the limit
  task automatic check_saturation_count();
    int remaining;
    int reads;
    logic [31:0] data;
    logic [31:0] previous;
    clips_expected = 0;
    impulse_frames = 0;
    expect_saturations(0, "saturation count after the core reset");

    // Count I and Q apart, both in one channel, and both in one cycle
    push_clips(IMPULSE, 1);
    wait_channels_out();
    expect_saturations(64, "I clipped in 64 channels");
    push_clips(IMPULSE, 2);
    wait_channels_out();
    expect_saturations(128, "Q clipped in 64 channels");
    push_clips(IMPULSE, 3);
    wait_channels_out();
    expect_saturations(256, "I and Q clipped in each of 64 channels");
    push_clips(CONSTANT, 3);
    wait_channels_out();
    expect_saturations(258, "I and Q of channel 0 clipped in one cycle");
    push_clips(CONSTANT, 1);
    wait_channels_out();
    expect_saturations(259, "I of channel 0 clipped");
    pulse_reset(1'b0, 1'b1);
    expect_saturations(259, "count kept by a register reset");
    reg_write_word(ADDR_SATURATIONS, 32'hffff_ffff);
    clips_expected = 0;
    expect_saturations(0, "count cleared by a write");
    expect_status_bit(ST_SATURATION, 1'b1, "saturation bit kept by the count's clear");

    // Clear in the cycle of two clips, then of one
    clear_meets_clips(3);
    clear_meets_clips(1);
    clear_cut_by_register_reset();

    // Fill to 65,533, reading on the way, with a register reset in mid-count
    remaining = 65533 - clips_expected;
    repeat (remaining / 128)
      push_clips(IMPULSE, 3);
    remaining = remaining % 128;
    if (remaining >= 64) begin
      push_clips(IMPULSE, 1);
      remaining -= 64;
    end
    repeat (remaining / 2)
      push_clips(CONSTANT, 3);
    if (remaining % 2 == 1)
      push_clips(CONSTANT, 1);
    $display("FILL %0d frames queued towards a count of %0d at %0.1f ns", u_ddc.entries.size(), clips_expected, $realtime);
    previous = 0;
    reads = 0;
    while (!u_ddc.idle()) begin
      core_cycles(2000);
      if (reads == 6)
        fork
          reg_read_word(ADDR_SATURATIONS, data);
          begin
            #(60.0 + random_below(150));
            pulse_reset(1'b0, 1'b1);
          end
        join
      else
        reg_read_word(ADDR_SATURATIONS, data);
      check(data >= previous && data <= 32'(clips_expected),
            $sformatf("count %0d during the fill, after %0d and at most %0d", data, previous, clips_expected));
      previous = data;
      reads++;
    end
    wait_channels_out();
    expect_saturations(65533, "count after the fill");

    // Step to the limit by one and by two, then hold there
    push_clips(CONSTANT, 1);
    wait_channels_out();
    expect_saturations(65534, "count one below the limit");
    push_clips(CONSTANT, 3);
    wait_channels_out();
    expect_saturations(65535, "two clips at 65,534 stop at the limit");
    push_clips(IMPULSE, 3);
    push_clips(CONSTANT, 1);
    wait_channels_out();
    expect_saturations(65535, "count held at the limit");
    reg_write_word(ADDR_SATURATIONS, 32'h0001_0000);
    clips_expected = 0;
    expect_saturations(0, "count cleared from the limit");
  endtask

  // Channels exactly at 2047 and -2048, which must not count. With h0 = 4126,
  // h1 = 30 and h2 = 8194 at branch 0, a pulse of 127 at branch 0 of an input
  // with empty history gives 2047 in every channel at shift 0, -128 after it
  // gives -2048, and 127 after 127 gives 2062, which clips. At shift 1, -128
  // two frames back gives -4097, which rounds up to -2048 from a shifted
  // -2049. The other branches carry zeros, so their coefficients do not
  // matter.
  localparam logic [31:0] PULSE_TAPS_LOW = {16'd30, 16'd4126};
  localparam logic [31:0] PULSE_TAPS_HIGH = {16'd0, 16'd8194};
  int limit_channels;
  logic [11:0] limit_value = '0;

  always @(negedge core_clk)
    if (chan_valid === 1'b1 && chan_i === limit_value && chan_q === limit_value)
      limit_channels++;

  task automatic pulse_frame(int input_number, logic [7:0] sample, logic [11:0] channel, string what);
    limit_channels = 0;
    limit_value = channel;
    push_frame(input_number, PULSE, 0, -1, 1'b0, int'(sample));
    wait_channels_out();
    check(limit_channels == 64,
          $sformatf("%s: %0d of 64 channels at %0d in I and Q", what, limit_channels, $signed(channel)));
  endtask

  task automatic check_channel_limits();
    expect_saturations(0, "count before the pulses");
    expect_status_bit(ST_SATURATION, 1'b0, "saturation bit before the pulses");
    pulse_frame(2, 8'h7f, 12'h7ff, "pulse of 127");
    pulse_frame(2, 8'h80, 12'h800, "pulse of -128 after 127");
    pulse_frame(3, 8'h7f, 12'h7ff, "pulse of 127 on a second input");
    expect_saturations(0, "channels at exactly 2047 and -2048 not counted");
    expect_status_bit(ST_SATURATION, 1'b0, "no saturation at exactly 2047 and -2048");
    pulse_frame(3, 8'h7f, 12'h7ff, "pulse of 127 after 127, clipped");
    expect_saturations(128, "I and Q clipped to 2047 in 64 channels");
    expect_status_bit(ST_SATURATION, 1'b1, "saturation at 2062");

    // Round up to -2048 at shift 1, taken with an empty frame of input 0
    reg_write_word(ADDR_SHIFT, 32'd1);
    core_cycles(16);
    pulse_frame(0, 8'h00, 12'h000, "empty frame that takes shift 1");
    push_frame(4, PULSE, 0, -1, 1'b0, 8'h80);
    push_frame(4, PULSE, 0, -1, 1'b0, 8'h00);
    pulse_frame(4, 8'h00, 12'h800, "-4097 at shift 1");
    expect_saturations(128, "-4097 rounded to -2048 at shift 1 not counted");
    $display("LIMITS 256 channels at exactly 2047 or -2048 left the count alone, and 64 clipped from 2062 counted 128");

    // Clear both for the sweeps that follow, at shift 0 again
    reg_write_word(ADDR_SHIFT, 32'd0);
    reg_write_word(ADDR_SATURATIONS, '0);
    reg_write_word(ADDR_STATUS, 32'd1 << ST_SATURATION);
  endtask

  // Core reset while a clearing write of the count is in flight. Either the
  // write completes before the reset acts or the core executes it again once
  // it is back. The count is zero after both, and reg_ack tells them apart.
  task automatic clear_meets_core_reset();
    bit ack_in_reset;
    realtime ack_time;
    string outcome;
    ack_in_reset = 1'b0;
    ack_time = 0;
    fork
      reg_write_word(ADDR_SATURATIONS, random_word());
      begin
        wait (reg_req === 1'b1);
        #(10.0 + random_below(40));
        pulse_reset(1'b1, 1'b0);
      end
      begin
        @(posedge reg_ack);
        ack_in_reset = u_reg.core_down;
        ack_time = $realtime;
      end
    join
    check(u_model.transfer_core_fell, "clearing write in flight when the core reset acted");
    if (ack_in_reset)
      outcome = "before the core was back, so it completed before the reset";
    else
      outcome = "after the core was back, so the core executed it again";
    $display("CORE RESET met a clearing write of the count, whose reg_ack rose at %0.1f ns %s", ack_time, outcome);
    expect_saturations(0, "count after a clearing write that met a core reset");
  endtask

  // 9. Full-scale inputs with extreme coefficients at several shifts
  task automatic test_full_scale();
    int kinds [4];
    int shifts [5];
    logic [31:0] moving;
    logic [31:0] data;
    kinds = '{FULL_NEGATIVE, TONE, ALTERNATING, FULL_RANDOM};
    shifts = '{6, 11, 12, 13, 15};
    bring_up(SET_MOST_NEGATIVE, 0);
    check_saturation_count();
    for (int sweep = 0; sweep < 5; sweep++)
      push_sweep(2, FULL_NEGATIVE);
    wait_stream_idle();
    expect_status_bit(ST_SATURATION, 1'b1, "saturation at shift 0");
    foreach (shifts[n]) begin
      push_sweep(2, FULL_NEGATIVE);
      wait_input0_start();
      reg_write_word(ADDR_SHIFT, 32'(shifts[n]));
      wait_stream_idle();
      foreach (kinds[k])
        push_sweep(2, kinds[k], 0, 1 + n);
      push_sweep(2, TONE, 0, 31);
      wait_stream_idle();
      if (shifts[n] == 12) begin
        core_cycles(120);
        reg_write_word(ADDR_STATUS, 32'd1 << ST_SATURATION);
      end
    end
    core_cycles(120);
    expect_status_bit(ST_SATURATION, 1'b0, "no saturation at shifts 13 and 15");

    // Core reset during a clearing write, with every channel clipped
    push_sweep(2, FULL_NEGATIVE);
    wait_input0_start();
    reg_write_word(ADDR_SHIFT, 32'd0);
    start_traffic(2, FULL_NEGATIVE);
    core_cycles(400);
    reg_read_word(ADDR_SATURATIONS, moving);
    check(moving != 0, "count moving before the core reset during a clear");
    clear_meets_core_reset();
    stop_traffic();

    // Swap in mixed extremes at shift 0, with the pulse taps at branch 0
    load_set(SET_MIXED_EXTREME);
    reg_write_word(ADDR_COEF, PULSE_TAPS_LOW);
    reg_write_word(ADDR_COEF + 8'd1, PULSE_TAPS_HIGH);
    reg_write_word(ADDR_SWAP, 32'd1);
    expect_read(ADDR_SWAP, 32'd1, '1, "swap to bank 1 after the core reset");
    check_channel_limits();
    for (int sweep = 0; sweep < 4; sweep++)
      push_sweep(2, FULL_RANDOM);
    push_sweep(2, TONE, 0, 7);
    wait_stream_idle();
    expect_status_bit(ST_SATURATION, 1'b1, "saturation with mixed extremes");
    push_sweep(2, FULL_RANDOM);
    wait_input0_start();
    reg_write_word(ADDR_SHIFT, 32'd14);
    wait_stream_idle();
    push_sweep(2, FULL_NEGATIVE);
    push_sweep(2, TONE, 0, 3);
    push_sweep(2, ALTERNATING);
    wait_stream_idle();

    // Read the count of the sweeps above
    core_cycles(120);
    reg_read_word(ADDR_SATURATIONS, data);
    check(data != 0, "count of the full-scale sweeps");

    // Core reset in mid-count, with a read of the count in flight
    push_sweep(2, FULL_RANDOM);
    wait_input0_start();
    reg_write_word(ADDR_SHIFT, 32'd0);
    start_traffic(2, FULL_RANDOM);
    core_cycles(700);
    reg_read_word(ADDR_SATURATIONS, moving);
    core_cycles(100);
    fork
      reg_read_word(ADDR_SATURATIONS, data);
      begin
        #(40.0 + random_below(200));
        pulse_reset(1'b1, 1'b0);
      end
    join
    expect_saturations(0, "count cleared by a core reset in mid-count");
    check(moving != 0, "count moving before the core reset");
    core_cycles(400);
    expect_saturations(0, "no count while the block waits for coefficients");
    stop_traffic();
  endtask

  // 10. Register map
  task automatic test_registers();
    logic [7:0] unmapped [9];
    logic [31:0] data;
    unmapped = '{8'h07, 8'h08, 8'h0f, 8'h10, 8'h20, 8'h3f, 8'h40, 8'h7e, 8'h7f};
    power_up();
    expect_read(ADDR_STATUS, 32'h0000_000c, '1, "status during the clear");
    core_cycles(300);
    expect_read(ADDR_STATUS, 32'h0000_0008, '1, "status after the clear");
    expect_read(ADDR_ID, ID_VALUE, '1, "identity word");
    expect_read(ADDR_SWAP, 32'd0, '1, "swap register reset value");
    expect_read(ADDR_SHIFT, 32'd0, '1, "shift register reset value");
    expect_read(ADDR_FRAME_ERRORS, 32'd0, '1, "frame error reset value");
    expect_read(ADDR_SATURATIONS, 32'd0, '1, "saturation count reset value");

    // Read and write unmapped addresses
    foreach (unmapped[n]) begin
      expect_read(unmapped[n], 32'd0, '1, "unmapped address");
      reg_write_word(unmapped[n], 32'hffff_ffff);
      expect_read(unmapped[n], 32'd0, '1, "unmapped address after a write");
    end
    reg_write_word(ADDR_ID, 32'h0000_0000);
    expect_read(ADDR_ID, ID_VALUE, '1, "identity word after a write");
    expect_read(ADDR_STATUS, 32'h0000_0008, '1, "status after unmapped writes");

    // Check the shift and swap fields
    reg_write_word(ADDR_SHIFT, 32'hffff_fff7);
    expect_read(ADDR_SHIFT, 32'd7, '1, "shift keeps bits 3:0");
    expect_read(ADDR_STATUS, 32'h0000_7008, '1, "shift applied with the block waiting");
    reg_write_word(ADDR_SWAP, 32'hffff_fffe);
    expect_read(ADDR_STATUS, 32'h0000_7008, '1, "swap to the active bank ignored");
    reg_write_word(ADDR_SWAP, 32'h0000_0001);
    expect_read(ADDR_STATUS, 32'h0000_7108, '1, "swap to an unloaded bank refused");

    // Write bits that are not write-one-to-clear
    reg_write_word(ADDR_STATUS, 32'h0000_0000);
    reg_write_word(ADDR_STATUS, 32'hffff_fe1f);
    expect_read(ADDR_STATUS, 32'h0000_7108, '1, "status ignores other bits");

    // Set sticky bits with traffic, then clear each alone
    load_set(SET_RANDOM_A);
    reg_write_word(ADDR_SHIFT, 32'd0);
    reg_write_word(ADDR_SWAP, 32'd1);
    core_cycles(16);
    push_sweep(2);
    push_sweep(2);
    wait_stream_idle();
    u_ddc.push_sample(1'b0, 5'd0, 8'd1, 8'd1);
    push_frame(0);
    wait_stream_idle();
    reg_write_word(ADDR_SWAP, 32'd0);
    core_cycles(120);
    expect_read(ADDR_STATUS, 32'h0000_0571, '1, "sticky bits set");
    expect_read(ADDR_FRAME_ERRORS, 32'd1, '1, "one framing error");
    reg_write_word(ADDR_STATUS, 32'd1 << ST_SATURATION);
    expect_read(ADDR_STATUS, 32'h0000_0531, '1, "saturation cleared alone");
    reg_write_word(ADDR_STATUS, 32'd1 << ST_SWAP_REFUSED);
    expect_read(ADDR_STATUS, 32'h0000_0431, '1, "refused bit cleared alone");
    reg_write_word(ADDR_STATUS, 32'd1 << ST_FRAMING_ERROR);
    expect_read(ADDR_STATUS, 32'h0000_0411, '1, "framing bit cleared alone");
    reg_write_word(ADDR_FRAME_ERRORS, 32'h8000_0000);
    expect_read(ADDR_FRAME_ERRORS, 32'd0, '1, "frame errors cleared by any write");
    reg_read_word(ADDR_SATURATIONS, data);
    check(data != 0 && data[31:16] == 16'd0, $sformatf("saturation count 0x%08h kept by the clear of the saturation bit", data));
    reg_write_word(ADDR_SATURATIONS, 32'h0000_0000);
    expect_read(ADDR_SATURATIONS, 32'd0, '1, "saturation count cleared by a write of zero");
    reg_read_word(ADDR_COEF, data);
  endtask

  // 11. Random mix of traffic and register accesses
  task automatic test_random();
    logic [31:0] data;
    bring_up(SET_RANDOM_A, 4);
    start_traffic(8, RANDOM, 0);
    load_set(SET_RANDOM_B);
    for (int operation = 0; operation < 60; operation++) begin
      traffic_inputs = 6 + random_below(4);
      traffic_gap = random_below(3) == 0 ? random_below(15) : 0;
      case (random_below(8))
        0, 1: reg_read_word(8'(random_below(256)), data);
        2: reg_read_word(8'(random_below(6)), data);
        3: if (!u_model.swap_pending && u_model.cycle - u_model.last_swap_cycle > 8)
             reg_write_word(ADDR_COEF + 8'(random_below(128)), random_word());
        4: begin
          wait_input0_start();
          reg_write_word(ADDR_SHIFT, 32'(random_below(8)));
          if (random_below(2) == 0)
            reg_write_word(ADDR_SWAP, 32'(!u_model.active_bank));
        end
        5: reg_write_word(ADDR_STATUS, random_word());
        6: if (random_below(3) == 0)
             fork
               reg_read_word(8'(random_below(6)), data);
               begin
                 #(random_below(400));
                 pulse_reset(1'b0, 1'b1);
               end
             join
           else
             core_cycles(random_below(300));
        default: reg_write_word(random_below(2) == 0 ? ADDR_FRAME_ERRORS : ADDR_SATURATIONS, random_word());
      endcase
    end
    stop_traffic();
  endtask

  // 12. Vector files of the reference model, replayed at the ports
  logic [63:0] vectors [65536];
  string       vector_folder;
  bit          replay_active = 1'b0;
  longint      replay_base;
  int          replay_frames;
  int          replay_frame_offset;
  int          replay_next;
  int          replay_channels;
  int          replay_mismatches;

  function automatic longint frame_cycle(int frame);
    return longint'(vectors[replay_frame_offset + 65 * frame][63:32]);
  endfunction

  // Channel ports against the file's frames, zero between them
  function automatic void replay_compare();
    longint at;
    logic [63:0] word;
    logic [35:0] expected;
    at = u_model.cycle - replay_base;
    while (replay_next < replay_frames && at >= frame_cycle(replay_next) + 64)
      replay_next++;
    expected = '0;
    if (replay_next < replay_frames && at >= frame_cycle(replay_next)) begin
      word = vectors[replay_frame_offset + 65 * replay_next + 1 + int'(at - frame_cycle(replay_next))];
      expected = {1'b1, word[34:0]};
      replay_channels++;
    end
    if ({chan_valid, chan_input, chan_index, chan_i, chan_q} !== expected) begin
      replay_mismatches++;
      if (replay_mismatches <= 12)
        $display("MISMATCH vector cycle %0d (%0.1f ns): channel ports valid %b input %0d index %0d i %0d q %0d, file has valid %b input %0d index %0d i %0d q %0d",
                 at, $realtime, chan_valid, chan_input, chan_index, $signed(chan_i), $signed(chan_q),
                 expected[35], expected[34:30], expected[29:24], $signed(expected[23:12]), $signed(expected[11:0]));
    end
  endfunction

  always @(negedge core_clk)
    if (replay_active)
      replay_compare();

  task automatic wait_cycle(longint target);
    while (u_model.cycle < target)
      @(negedge core_clk);
  endtask

  task automatic load_vector_set(int set_offset);
    for (int word = 0; word < 128; word++)
      reg_write_word(ADDR_COEF + 8'(word), vectors[set_offset + word][31:0]);
  endtask

  task automatic replay_file(string name, bit first_file);
    string path;
    int sets;
    int sweeps;
    int words;
    longint cycles;
    int set_offset;
    int sweep_offset;
    int stimulus_offset;
    longint total;
    longint last_cycle;
    logic [63:0] word;
    logic [63:0] previous;
    logic [31:0] data;
    int polls;
    int mismatches_before;

    path = {vector_folder, "/", name, VECTOR_SUFFIX, ".hex"};
    mismatches_before = replay_mismatches;
    for (int n = 0; n < 13; n++)
      vectors[n] = '0;
    $readmemh(path, vectors);
    if (vectors[0] !== VECTOR_TAG) begin
      check(1'b0, $sformatf("%s has no vector header for %0d taps", path, TAPS));
      return;
    end
    sets = int'(vectors[1]);
    sweeps = int'(vectors[2]);
    words = int'(vectors[3]);
    cycles = longint'(vectors[4]);
    replay_frames = int'(vectors[5]);
    set_offset = int'(vectors[8]);
    sweep_offset = int'(vectors[9]);
    stimulus_offset = int'(vectors[10]);
    replay_frame_offset = int'(vectors[11]);
    $display("VECTORS %s: %0d sets, %0d sweeps, %0d stimulus cycles, %0d frames, at %0.1f ns",
             path, sets, sweeps, cycles, replay_frames, $realtime);

    // Core reset, set 0 into bank 1 with the first shift, set 1 into bank 0
    if (first_file)
      power_up();
    else begin
      wait_stream_idle();
      pulse_reset(1'b1, 1'b0);
    end
    load_vector_set(set_offset);
    reg_write_word(ADDR_SWAP, 32'd1);
    reg_write_word(ADDR_SHIFT, 32'(vectors[sweep_offset][3:0]));
    polls = 0;
    do begin
      reg_read_word(ADDR_SWAP, data);
      polls++;
    end while (data[1] && polls < 20);
    check(data === 32'd1, "swap to bank 1 taken before the vectors");
    if (sets > 1)
      load_vector_set(set_offset + 128);
    polls = 0;
    do begin
      reg_read_word(ADDR_STATUS, data);
      polls++;
    end while ((data & 32'h0000_080e) != 0 && polls < 20);
    check((data & 32'h0000_080e) == 0, "clear, swap and shift done before the vectors");

    // Cycle 0 is the cycle after the next rising edge
    @(posedge core_clk);
    #(core_period / 4.0);
    replay_base = u_model.cycle;
    total = 0;
    for (int n = 0; n < words; n++) begin
      word = vectors[stimulus_offset + n];
      u_ddc.push_word(word[22], word[21], word[20:16], word[15:8], word[7:0], word[63:32]);
      total += longint'(word[63:32]);
    end
    check(total == cycles, $sformatf("%s: stimulus words cover %0d cycles, header says %0d", path, total, cycles));
    replay_next = 0;
    replay_channels = 0;
    replay_active = 1'b1;

    // Swap and shift of each sweep that changes them, clear of both boundaries
    for (int sweep = 1; sweep < sweeps; sweep++) begin
      previous = vectors[sweep_offset + sweep - 1];
      word = vectors[sweep_offset + sweep];
      if (word[15:8] == previous[15:8] && word[3:0] == previous[3:0])
        continue;
      wait_cycle(replay_base + longint'(previous[63:32]) + 16);
      reg_write_word(ADDR_SWAP, word[15:8] == 8'd0 ? 32'd1 : 32'd0);
      reg_write_word(ADDR_SHIFT, 32'(word[3:0]));
      check(u_model.cycle <= replay_base + longint'(word[63:32]) - 16,
            $sformatf("%s: set and shift of sweep %0d written in time", path, sweep));
    end

    // Last channel, then the counters
    last_cycle = cycles;
    if (replay_frames > 0 && frame_cycle(replay_frames - 1) + 64 > last_cycle)
      last_cycle = frame_cycle(replay_frames - 1) + 64;
    wait_cycle(replay_base + last_cycle + 8);
    replay_active = 1'b0;
    check(replay_channels == 64 * replay_frames,
          $sformatf("%s: %0d channels compared, file has %0d", path, replay_channels, 64 * replay_frames));
    expect_read(ADDR_FRAME_ERRORS, 32'(vectors[6][15:0]), '1, $sformatf("%s: framing errors", path));
    expect_read(ADDR_STATUS, (32'(vectors[7][0]) << ST_SATURATION) | (32'(vectors[6] != 0) << ST_FRAMING_ERROR),
                (32'd1 << ST_SATURATION) | (32'd1 << ST_FRAMING_ERROR), $sformatf("%s: saturation and framing bits", path));
    expect_read(ADDR_SATURATIONS, 32'(vectors[12][15:0]), '1, $sformatf("%s: saturation count", path));
    $display("VECTORS %s: %0d channels compared, %0d mismatches", path, replay_channels,
             replay_mismatches - mismatches_before);
  endtask

  task automatic test_vectors();
    replay_mismatches = 0;
    replay_file("vectors_basic", 1'b1);
    replay_file("vectors_framing", 1'b0);
    replay_file("vectors_full_scale", 1'b0);
    check(replay_mismatches == 0, $sformatf("%0d channel mismatches against the vector files", replay_mismatches));
  endtask

  // 13. CONTROL and counters cleared by reads
  localparam int DENSE_SAMPLES = 768;
  localparam int DENSE_ERRORS = 756;
  realtime core_reset_fell = -1.0;

  always @(negedge core_rst_n)
    core_reset_fell = $realtime;

  // A frame of zeros on input 1 with ddc_first on its first errors + 1
  // samples. From index 0 it counts that many framing errors and clips
  // nothing, and the block hunts after it.
  function automatic void push_misframed(int errors);
    for (int n = 0; n < 64; n++)
      u_ddc.push_sample(n <= errors, 5'd1, 8'd0, 8'd0);
  endfunction

  task automatic read_twice(logic [7:0] addr, int count, bit clears, string what);
    expect_read(addr, 32'(count), '1, what);
    expect_read(addr, clears ? 32'd0 : 32'(count), '1, {what, clears ? ", then cleared by the read" : ", then kept by the read"});
  endtask

  // Read FRAME_ERRORS while ddc_first is high on 768 samples in a row,
  // which raises an error in 63 cycles of 64. Every error must be counted
  // once, by the last read alone or by the sum of clearing reads.
  task automatic read_among_errors(bit clears);
    int total;
    int reads;
    int hits;
    logic [31:0] data;
    logic [31:0] previous;
    reg_write_word(ADDR_CONTROL, 32'(clears));
    for (int n = 0; n < DENSE_SAMPLES; n++)
      u_ddc.push_sample(1'b1, 5'd1, 8'd0, 8'd0);
    core_cycles(24);
    total = 0;
    reads = 0;
    hits = 0;
    previous = 0;
    while (!u_ddc.idle()) begin
      reg_read_word(ADDR_FRAME_ERRORS, data);
      reads++;
      if (clears) begin
        total += int'(data);
        if (u_model.read_clear_first == u_model.read_clear_last
            && u_model.events_at(ADDR_FRAME_ERRORS, u_model.read_clear_last) == 1)
          hits++;
      end else begin
        check(data >= previous, $sformatf("count %0d after %0d with read_clears at 0", data, previous));
        previous = data;
      end
    end
    wait_channels_out();
    reg_read_word(ADDR_FRAME_ERRORS, data);
    total = clears ? total + int'(data) : int'(data);
    check(total == DENSE_ERRORS, $sformatf("%0d framing errors counted with read_clears at %0b, expected %0d",
                                           total, clears, DENSE_ERRORS));
    if (clears) begin
      check(hits > 0, "a clearing read took its data in a cycle with a framing error");
      $display("DENSE %0d clearing reads among %0d framing errors returned %0d in all, %0d of them taken in a cycle with an error",
               reads + 1, DENSE_ERRORS, total, hits);
    end else begin
      $display("DENSE %0d reads with read_clears at 0 among %0d framing errors, the last returned %0d", reads + 1, DENSE_ERRORS, total);
      reg_write_word(ADDR_FRAME_ERRORS, 32'd0);
    end
  endtask

  // Clearing reads of SATURATIONS while eight frames clip every channel
  task automatic read_among_clips(int components);
    int per_cycle;
    int total;
    int reads;
    int hits;
    logic [31:0] data;
    per_cycle = components == 3 ? 2 : 1;
    clips_expected = 0;
    repeat (8)
      push_clips(IMPULSE, components);
    core_cycles(64 + LATENCY + 8);
    total = 0;
    reads = 0;
    hits = 0;
    while (u_model.expected_in_flight() > 0) begin
      reg_read_word(ADDR_SATURATIONS, data);
      total += int'(data);
      reads++;
      if (u_model.read_clear_first == u_model.read_clear_last
          && u_model.events_at(ADDR_SATURATIONS, u_model.read_clear_last) == per_cycle)
        hits++;
    end
    wait_channels_out();
    reg_read_word(ADDR_SATURATIONS, data);
    total += int'(data);
    check(total == clips_expected, $sformatf("clearing reads returned %0d clips, expected %0d", total, clips_expected));
    check(hits > 0, $sformatf("a clearing read took its data in a cycle with %0d clips", per_cycle));
    $display("CLIPS %0d clearing reads among %0d clips, %0d a cycle, returned %0d in all, %0d of them taken in a cycle with clips",
             reads + 1, clips_expected, per_cycle, total, hits);
    clips_expected = 0;
  endtask

  // A clearing read timed so that it takes its data in the last cycle of a
  // burst of clips, planned as for the clearing write above. It returns the
  // clips up to the cycle before, or 65,535, and the count restarts from the
  // clips of that cycle.
  task automatic read_clear_meets_clips(int components);
    int per_cycle;
    int expected;
    longint known_cycle;
    longint known_ps;
    longint read_ps;
    longint clear_cycle;
    longint burst_start;
    longint idle_cycles;
    logic [31:0] data;
    per_cycle = components == 3 ? 2 : 1;

    // Take the cycle now running, before its falling edge
    @(posedge reg_clk);
    read_ps = now_ps();
    @(posedge core_clk);
    #(core_period / 4.0);
    known_cycle = u_model.cycle - 1;
    known_ps = longint'(u_model.edge_time(known_cycle) * 1000.0);

    // Pick the read's reg_clk edge 0.2 ns or more from a core_clk edge
    do begin
      read_ps += 2 * reg_half_ps;
      clear_cycle = cycle_ended_after(read_ps, known_cycle, known_ps) + 3 + 2;
      burst_start = clear_cycle - 64 * BURST_FRAMES + 1;
      idle_cycles = burst_start - LATENCY - 63 - u_model.cycle;
    end while (idle_cycles < 1 || read_ps - 3 * reg_half_ps / 2 < now_ps() + 1000
               || edge_distance(read_ps, known_ps) < 200);

    // Lay the burst so that its last channel leaves in the read's cycle
    expected = clips_expected + per_cycle * (64 * BURST_FRAMES - 1);
    expected = expected < 65535 ? expected : 65535;
    u_ddc.push_idle(int'(idle_cycles));
    repeat (BURST_FRAMES)
      push_clips(IMPULSE, components);
    #((read_ps - 3 * reg_half_ps / 2 - now_ps()) / 1000.0);
    reg_read_word(ADDR_SATURATIONS, data);
    check(longint'(u_reg.last_capture_time * 1000.0) == read_ps && u_reg.last_quiet,
          $sformatf("clearing read taken at %0.1f ns, planned at %0.3f ns", u_reg.last_capture_time, read_ps / 1000.0));
    check(data === 32'(expected),
          $sformatf("clearing read in the last cycle of the burst returned %0d, expected %0d", data, expected));
    check(u_model.clips_from(clear_cycle) == per_cycle && u_model.clips_from(clear_cycle + 1) == 0,
          $sformatf("core cycle %0d holds the last %0d clips of the burst", clear_cycle, per_cycle));

    // The model places the read by its value. At the limit the count stands
    // still, so hand it the planned cycle there.
    if (expected < 65535)
      check(u_model.read_clear_first == clear_cycle && u_model.read_clear_last == clear_cycle,
            $sformatf("model placed the clearing read in cycles %0d to %0d, planned in %0d",
                      u_model.read_clear_first, u_model.read_clear_last, clear_cycle));
    else
      check(u_model.read_clear_first <= clear_cycle && u_model.read_clear_last >= clear_cycle,
            $sformatf("model placed the clearing read at the limit in cycles %0d to %0d, planned in %0d",
                      u_model.read_clear_first, u_model.read_clear_last, clear_cycle));
    u_model.restart_counter(ADDR_SATURATIONS, clear_cycle, clear_cycle);
    wait_channels_out();
    expect_saturations(per_cycle, "clips of the clearing read's own cycle counted");
    clips_expected = 0;
    $display("CLEAR by a read in core cycle %0d, the last of %0d cycles with %0d clipped components each, which returned %0d",
             clear_cycle, 64 * BURST_FRAMES, per_cycle, data);
  endtask

  // A clearing read cut off by a register reset while the clips flow. The
  // driver does not repeat it, and the read afterwards finds either the
  // count kept with every clip of the burst, or the clips from some cycle
  // between the request and the end of the reset.
  task automatic read_clear_cut_by_register_reset();
    int kept;
    int cleared_low;
    int cleared_high;
    int cut_before;
    longint open_cycle;
    longint close_cycle;
    logic [31:0] data;
    clips_expected = 0;
    repeat (8)
      push_clips(IMPULSE, 3);
    kept = clips_expected;
    core_cycles(2 * 64 + LATENCY + int'(random_below(64)));

    // Read, and pull reg_rst_n before reg_ack can rise
    open_cycle = u_model.cycle;
    cut_before = u_reg.cut_transfers;
    u_reg.repeat_after_reset = 1'b0;
    fork
      reg_read_word(ADDR_SATURATIONS, data);
      begin
        wait (reg_req === 1'b1);
        #(5.0 + random_below(100));
        pulse_reset(1'b0, 1'b1);
      end
    join
    u_reg.repeat_after_reset = 1'b1;
    close_cycle = u_model.cycle + 8;
    check(u_reg.cut_transfers == cut_before + 1, "clearing read cut off by the register reset");

    // Read once the burst has left, against both outcomes
    wait_channels_out();
    cleared_low = u_model.clips_from(close_cycle);
    cleared_high = u_model.clips_from(open_cycle);
    check(cleared_low > 0 && cleared_high < kept,
          $sformatf("clips after the cut read (%0d) and a kept count (%0d) above a cleared one (%0d)",
                    cleared_low, kept, cleared_high));
    reg_read_word(ADDR_SATURATIONS, data);
    if (data == 32'(kept))
      $display("CUT clearing read opened in core cycle %0d was not executed: count %0d kept", open_cycle, data);
    else if (data >= 32'(cleared_low) && data <= 32'(cleared_high))
      $display("CUT clearing read opened in core cycle %0d was executed: %0d clips lost, %0d counted after it",
               open_cycle, kept - int'(data), data);
    else
      check(1'b0, $sformatf("count %0d after a cut clearing read, expected %0d kept or %0d to %0d cleared",
                            data, kept, cleared_low, cleared_high));
    clips_expected = 0;
  endtask

  // A CONTROL write of 1 that meets a core reset. The reset leaves
  // read_clears at 0 when reg_ack rose before the core was back, and a
  // write executed again after the reset sets it.
  task automatic control_meets_core_reset(real delay);
    realtime ack_time;
    realtime fell_before;
    bit ack_in_reset;
    bit completed_first;
    ack_time = -1.0;
    ack_in_reset = 1'b0;
    fell_before = core_reset_fell;
    fork
      reg_write_word(ADDR_CONTROL, 32'd1);
      begin
        wait (reg_req === 1'b1);
        #(delay);
        pulse_reset(1'b1, 1'b0);
      end
      begin
        @(posedge reg_ack);
        ack_time = $realtime;
        ack_in_reset = u_reg.core_down;
      end
    join
    check(core_reset_fell != fell_before, "core reset pulsed during the CONTROL write");
    completed_first = ack_in_reset || ack_time < core_reset_fell;
    u_model.read_clears = !completed_first;
    expect_read(ADDR_CONTROL, 32'(!completed_first), '1,
                $sformatf("CONTROL after a write that met a core reset %0.1f ns after reg_req", delay));
    $display("CORE RESET %0.1f ns after reg_req of a CONTROL write: %s", delay,
             completed_first ? "write completed before the reset, read_clears 0" : "write executed again after the reset, read_clears 1");
    reg_write_word(ADDR_CONTROL, 32'd0);
  endtask

  task automatic test_read_clear();
    power_up();
    core_cycles(300);

    // Identity word and CONTROL from power-up
    expect_read(ADDR_ID, ID_VALUE, '1, "identity word");
    expect_read(ADDR_CONTROL, 32'd0, '1, "CONTROL reset value");
    reg_write_word(ADDR_CONTROL, 32'hffff_ffff);
    expect_read(ADDR_CONTROL, 32'd1, '1, "CONTROL keeps bit 0 alone");
    reg_write_word(ADDR_CONTROL, 32'hffff_fffe);
    expect_read(ADDR_CONTROL, 32'd0, '1, "read_clears written back to 0");
    reg_write_word(ADDR_CONTROL, 32'h0000_0001);

    // Keep read_clears through a register reset and lose it in a core
    // reset, each seen by the first access after the reset
    pulse_reset(1'b0, 1'b1);
    expect_read(ADDR_CONTROL, 32'd1, '1, "read_clears kept by a register reset");
    pulse_reset(1'b1, 1'b0);
    expect_read(ADDR_CONTROL, 32'd0, '1, "read_clears cleared by a core reset");
    pulse_reset(1'b1, 1'b0);
    reg_write_word(ADDR_CONTROL, 32'd1);
    expect_read(ADDR_CONTROL, 32'd1, '1, "read_clears written right after a core reset");
    reg_write_word(ADDR_CONTROL, 32'd0);
    for (int step = 0; step < 8; step++)
      control_meets_core_reset(10.0 + 40.0 * step);

    // Coefficients that clip, at shift 0
    core_cycles(300);
    load_set(SET_MOST_NEGATIVE);
    reg_write_word(ADDR_SHIFT, 32'd0);
    reg_write_word(ADDR_SWAP, 32'd1);
    expect_read(ADDR_SWAP, 32'd1, '1, "swap to bank 1 taken with the input idle");
    clips_expected = 0;
    impulse_frames = 0;

    // Read both counts twice with read_clears at 0, as in release 1.2
    push_misframed(37);
    push_clips(IMPULSE, 1);
    wait_channels_out();
    read_twice(ADDR_FRAME_ERRORS, 37, 1'b0, "37 framing errors with read_clears at 0");
    read_twice(ADDR_SATURATIONS, 64, 1'b0, "64 clips with read_clears at 0");

    // Read both counts twice with read_clears at 1
    reg_write_word(ADDR_CONTROL, 32'd1);
    read_twice(ADDR_FRAME_ERRORS, 37, 1'b1, "37 framing errors with read_clears at 1");
    read_twice(ADDR_SATURATIONS, 64, 1'b1, "64 clips with read_clears at 1");

    // Clear both by writes with read_clears at 1
    push_misframed(5);
    push_clips(IMPULSE, 2);
    wait_channels_out();
    reg_write_word(ADDR_FRAME_ERRORS, 32'd0);
    reg_write_word(ADDR_SATURATIONS, 32'hffff_ffff);
    expect_read(ADDR_FRAME_ERRORS, 32'd0, '1, "framing errors cleared by a write with read_clears at 1");
    expect_read(ADDR_SATURATIONS, 32'd0, '1, "clips cleared by a write with read_clears at 1");
    expect_read(ADDR_CONTROL, 32'd1, '1, "read_clears kept by the clearing writes");

    // Read among events in nearly every cycle
    read_among_errors(1'b0);
    read_among_errors(1'b1);
    read_among_clips(3);
    read_among_clips(1);

    // Read in the last cycle of a burst of two clips, then of one clip
    clips_expected = 0;
    read_clear_meets_clips(3);
    read_clear_meets_clips(1);
    read_clear_cut_by_register_reset();

    // Fill to 65,280 with read_clears at 0, then read in the last cycle of a
    // burst that takes the count to the limit
    reg_write_word(ADDR_CONTROL, 32'd0);
    clips_expected = 0;
    repeat (510)
      push_clips(IMPULSE, 3);
    $display("FILL %0d frames queued towards a count of %0d at %0.1f ns", u_ddc.entries.size(), clips_expected, $realtime);
    wait_channels_out();
    expect_saturations(65280, "count after the fill");
    reg_write_word(ADDR_CONTROL, 32'd1);
    read_clear_meets_clips(3);
    expect_saturations(0, "count cleared by the read of the restarted count");
  endtask

  // 14. Each reset in each core cycle of a clearing read of FRAME_ERRORS
  int cuts_executed;
  int cuts_kept;
  int reads_completed;
  int reads_repeated;
  int reads_before_core_reset;
  int reads_after_core_reset;

  // Register reset from one core cycle after reg_req rises. The port may
  // complete the read, or drop it before or after the core executed it,
  // and the driver repeats it or not. The count left tells which.
  task automatic read_clear_meets_register_reset(int offset, bit repeated);
    int count;
    int kept;
    int left;
    int cut_before;
    int retries_before;
    longint raised;
    logic [31:0] data;
    logic [31:0] remaining;
    string outcome;
    count = 1 + (13 * offset + 29 * int'(repeated)) % 63;
    push_misframed(count);
    wait_channels_out();
    kept = u_model.errors_high;
    check(kept == count && u_model.errors_low == count, $sformatf("model holds %0d to %0d framing errors, %0d sent",
                                                                  u_model.errors_low, u_model.errors_high, count));

    raised = u_reg.requests_raised;
    cut_before = u_reg.cut_transfers;
    retries_before = u_reg.retries;
    u_reg.repeat_after_reset = repeated;
    data = 'x;
    fork
      reg_read_word(ADDR_FRAME_ERRORS, data);
      begin
        while (u_reg.requests_raised == raised)
          #0.5;
        #(u_reg.request_time + offset * core_period + 1.0 - $realtime);
        pulse_reset(1'b0, 1'b1);
      end
    join
    u_reg.repeat_after_reset = 1'b1;

    // First access after the reset, then read_clears
    reg_read_word(ADDR_FRAME_ERRORS, remaining);
    left = int'(remaining);
    expect_read(ADDR_CONTROL, 32'd1, '1, $sformatf("read_clears kept by a register reset %0d core cycles into a clearing read", offset));
    if (u_reg.cut_transfers != cut_before) begin
      check(left == kept || left == 0, $sformatf("count %0d after a cut clearing read of %0d, expected one of both", left, kept));
      outcome = left == kept ? "cut before the core executed it, count kept" : "cut after the core executed it, count lost";
      if (left == kept)
        cuts_kept++;
      else
        cuts_executed++;
    end else if (u_reg.retries != retries_before) begin
      check(data === 32'(kept) || data === 32'd0, $sformatf("repeated clearing read returned %0d, expected %0d or 0", data, kept));
      check(left == 0, $sformatf("count %0d after a repeated clearing read", left));
      outcome = data === 32'(kept) ? "repeated, the first request never executed" : "repeated after the core executed it, count lost";
      if (data === 32'(kept))
        cuts_kept++;
      else
        cuts_executed++;
      reads_repeated++;
    end else begin
      check(data === 32'(kept) && left == 0, $sformatf("clearing read completed with %0d and left %0d, expected %0d and 0",
                                                       data, left, kept));
      outcome = "completed before the port was reset";
      reads_completed++;
    end
    $display("SWEEP register reset %0d core cycles after reg_req, clearing read of %0d framing errors: %s",
             offset, kept, outcome);
  endtask

  // Core reset from one core cycle after reg_req rises. The read completes
  // with the count from before the reset, or is executed again once the core
  // is back and then finds the count reset and read_clears at 0.
  task automatic read_clear_meets_core_reset(int offset);
    int count;
    longint raised;
    realtime ack_time;
    realtime fell_before;
    bit ack_in_reset;
    bit completed_first;
    logic [31:0] data;

    // Load coefficients again after the core reset, and read with
    // read_clears at 0 as in release 1.2
    load_set(SET_RANDOM_A, 128, 1'b0);
    reg_write_word(ADDR_SWAP, 32'd1);
    expect_read(ADDR_SWAP, 32'd1, '1, "swap to bank 1 taken after the core reset");
    count = 1 + (17 * offset) % 63;
    push_misframed(count);
    wait_channels_out();
    read_twice(ADDR_FRAME_ERRORS, count, 1'b0, "framing errors after a core reset");
    reg_write_word(ADDR_CONTROL, 32'd1);

    raised = u_reg.requests_raised;
    fell_before = core_reset_fell;
    ack_time = -1.0;
    ack_in_reset = 1'b0;
    data = 'x;
    fork
      reg_read_word(ADDR_FRAME_ERRORS, data);
      begin
        while (u_reg.requests_raised == raised)
          #0.5;
        #(u_reg.request_time + offset * core_period + 1.0 - $realtime);
        pulse_reset(1'b1, 1'b0);
      end
      begin
        @(posedge reg_ack);
        ack_time = $realtime;
        ack_in_reset = u_reg.core_down;
      end
    join
    check(core_reset_fell != fell_before, "core reset pulsed in the trial");
    completed_first = ack_in_reset || ack_time < core_reset_fell;
    check(data === (completed_first ? 32'(count) : 32'd0),
          $sformatf("clearing read returned %0d with reg_ack at %0.1f ns, core_rst_n low at %0.1f ns, expected %0d",
                    data, ack_time, core_reset_fell, completed_first ? count : 0));
    expect_read(ADDR_CONTROL, 32'd0, '1, $sformatf("read_clears cleared by a core reset %0d core cycles into a clearing read", offset));
    expect_read(ADDR_FRAME_ERRORS, 32'd0, '1, "framing errors cleared by the core reset");
    if (completed_first)
      reads_before_core_reset++;
    else
      reads_after_core_reset++;
    $display("SWEEP core reset %0d core cycles after reg_req, clearing read of %0d framing errors: %s",
             offset, count, completed_first ? "completed with the count from before the reset" : "executed again after the reset, count 0");
  endtask

  task automatic test_read_clear_resets();
    int sweep_cycles;
    power_up();
    core_cycles(300);
    load_set(SET_RANDOM_A);
    reg_write_word(ADDR_SWAP, 32'd1);
    expect_read(ADDR_SWAP, 32'd1, '1, "swap to bank 1 taken with the input idle");
    reg_write_word(ADDR_CONTROL, 32'd1);
    cuts_executed = 0;
    cuts_kept = 0;
    reads_completed = 0;
    reads_repeated = 0;
    reads_before_core_reset = 0;
    reads_after_core_reset = 0;

    // One core cycle steps over a transfer of about eight reg_clk cycles
    sweep_cycles = int'($ceil(8.0 * reg_period / core_period));
    for (int repeated = 0; repeated < 2; repeated++)
      for (int offset = 0; offset < sweep_cycles; offset++)
        read_clear_meets_register_reset(offset, repeated);
    pulse_reset(1'b1, 1'b0);
    expect_read(ADDR_CONTROL, 32'd0, '1, "read_clears cleared by a core reset");
    for (int offset = 0; offset < sweep_cycles; offset++)
      read_clear_meets_core_reset(offset);
    $display("SWEEP %0d register resets: %0d reads completed, %0d repeated, %0d counts lost and %0d kept by a cut read",
             2 * sweep_cycles, reads_completed, reads_repeated, cuts_executed, cuts_kept);
    $display("SWEEP %0d core resets: %0d reads completed before the reset, %0d executed again after it",
             sweep_cycles, reads_before_core_reset, reads_after_core_reset);
    check(reads_before_core_reset > 0 && reads_after_core_reset > 0, "core resets on both sides of the read");
    check(reads_completed > 0 && cuts_executed > 0, "register resets on both sides of reg_ack");
  endtask

  // 15. Every coefficient window word with h1[15:8] set, each pair loaded
  // even word first into one bank and odd word first into the other
  logic [63:0] window_sets [2][64];

  function automatic void make_window_sets();
    for (int set_number = 0; set_number < 2; set_number++)
      for (int branch = 0; branch < 64; branch++) begin
        window_sets[set_number][branch] = {random_word(), random_word()};
        window_sets[set_number][branch][31:24] = 8'(1 + random_below(255));
        window_sets[set_number][branch][63:56] = 8'(1 + random_below(255));
      end

    // Start with a pair that a bank word split at bit 24 would corrupt, and
    // with h1 = 0x7f00
    window_sets[0][0] = 64'h0000_9abc_1234_5678;
    window_sets[1][0] = 64'h5678_9abc_7f00_1234;
  endfunction

  // Odd words keep bits 31:16 with four taps only
  function automatic logic [31:0] window_expected(int set_number, int word);
    logic [31:0] data;
    data = word % 2 == 1 ? window_sets[set_number][word / 2][63:32] : window_sets[set_number][word / 2][31:0];
    if (TAPS == 3 && word % 2 == 1)
      data[31:16] = 16'h0000;
    return data;
  endfunction

  task automatic load_window_set(int set_number, bit odd_first);
    int word;
    $display("LOAD window set %0d, %s word of each pair first, at %0.1f ns", set_number,
             odd_first ? "odd" : "even", $realtime);
    for (int branch = 0; branch < 64; branch++)
      for (int half = 0; half < 2; half++) begin
        word = 2 * branch + (half ^ int'(odd_first));
        reg_write_word(ADDR_COEF + 8'(word), word % 2 == 1 ? window_sets[set_number][branch][63:32]
                                                          : window_sets[set_number][branch][31:0]);
      end
  endtask

  task automatic read_window_set(int set_number, string what);
    int failures;
    failures = check_failures;
    for (int word = 0; word < 128; word++)
      expect_read(ADDR_COEF + 8'(word), window_expected(set_number, word), '1,
                  $sformatf("%s, word %0d", what, word));
    $display("WINDOW %s: 128 words read back, %0d wrong", what, check_failures - failures);
  endtask

  task automatic test_coefficient_window();
    logic [31:0] data;
    int polls;
    make_window_sets();
    power_up();
    load_window_set(0, 1'b0);
    read_window_set(0, "bank 1 loaded even word first");
    reg_write_word(ADDR_SHIFT, 32'd9);
    reg_write_word(ADDR_SWAP, 32'd1);
    expect_read(ADDR_SWAP, 32'd1, '1, "swap to bank 1 taken with the input idle");

    // Read the odd words of bank 0, never written since power-up
    for (int word = 1; word < 128; word += 2) begin
      reg_read_word(ADDR_COEF + 8'(word), data);
      check(TAPS == 4 || data[31:16] === 16'h0000,
            $sformatf("odd word %0d never written reads 0x%08h, bits 31:16 not zero", word, data));
    end
    load_window_set(1, 1'b1);
    read_window_set(1, "bank 0 loaded odd word first");

    // Run frames through both sets, so that h1[15:8] reaches the MAC
    start_traffic(4);
    core_cycles(1600);
    wait_input0_start();
    reg_write_word(ADDR_SWAP, 32'd0);
    polls = 0;
    do begin
      reg_read_word(ADDR_SWAP, data);
      polls++;
    end while (data[1] && polls < 20);
    check(data === 32'd0, "swap to bank 0 taken under traffic");
    core_cycles(1600);
    read_window_set(0, "bank 1 after the swap, under traffic");
    stop_traffic();
    check(u_model.frames_expected >= 40, $sformatf("%0d frames through the window sets", u_model.frames_expected));
  endtask

  // 16. Identity word, and the bits of an odd window word that hold h3
  task automatic test_identity();
    logic [31:0] odd;
    odd = TAPS == 3 ? 32'h0000_9abc : 32'ha5c3_9abc;
    power_up();
    expect_read(ADDR_ID, ID_VALUE, '1, $sformatf("identity word of %0d taps", TAPS));
    load_set(SET_RANDOM_A);

    // Write h3 bits into odd words and check that no even word moves
    reg_write_word(ADDR_COEF, 32'h7f00_1234);
    reg_write_word(ADDR_COEF + 8'd1, 32'ha5c3_9abc);
    expect_read(ADDR_COEF + 8'd1, odd, '1, "odd word with bits 31:16 written");
    expect_read(ADDR_COEF, 32'h7f00_1234, '1, "even word beside it");
    reg_write_word(ADDR_COEF + 8'd1, 32'hffff_0000);
    expect_read(ADDR_COEF + 8'd1, TAPS == 3 ? 32'h0000_0000 : 32'hffff_0000, '1, "odd word with bits 31:16 alone");
    expect_read(ADDR_COEF, 32'h7f00_1234, '1, "even word after a write of bits 31:16 beside it");
    reg_write_word(ADDR_COEF + 8'h7f, 32'h8001_7fff);
    expect_read(ADDR_COEF + 8'h7f, TAPS == 3 ? 32'h0000_7fff : 32'h8001_7fff, '1, "last odd word");
    expect_read(ADDR_COEF + 8'h7e, coef_sets[SET_RANDOM_A][63][31:0], '1, "last even word");
    expect_read(ADDR_STATUS, 32'h0000_0408, '1, "bank 1 loaded, no sticky bit");

    // Swap in the set with its h3 words and run six frames an input, so
    // that a fourth tap would show in the channels
    reg_write_word(ADDR_SHIFT, 32'd8);
    reg_write_word(ADDR_SWAP, 32'd1);
    expect_read(ADDR_SWAP, 32'd1, '1, "swap to bank 1 taken with the input idle");
    for (int sweep = 0; sweep < 6; sweep++)
      push_sweep(4);
    wait_stream_idle();
    expect_read(ADDR_ID, ID_VALUE, '1, "identity word after the traffic");
  endtask

  // Drain the stream and the pipeline, then report
  task automatic finish_run();
    int errors;
    int waited;
    real rate;
    traffic_on = 1'b0;
    wait_stream_idle();
    waited = 0;
    while (u_model.expected_in_flight() > 0 && waited < 400) begin
      @(negedge core_clk);
      waited++;
    end
    core_cycles(40);

    if (test_name == "workload") begin
      rate = u_model.window_last >= u_model.window_first && u_model.window_first >= 0
           ? real'(u_model.window_channels) / real'(u_model.window_last - u_model.window_first + 1) : 0.0;
      check(u_model.frames_timed > 0 && u_model.max_latency == LATENCY,
            $sformatf("latency of %0d cycles over %0d frames, the specification's is %0d",
                      u_model.max_latency, u_model.frames_timed, LATENCY));
      $display("FIGURE latency_cycles %0d", u_model.max_latency);
      $display("FIGURE passthrough_cycles %0d", u_pass.measured_delay());
      $display("FIGURE channels_per_cycle %0.4f", rate);
      $display("FIGURE sustained_start_ns %0d", u_model.window_first_ns);
      $display("FIGURE sustained_end_ns %0d", u_model.window_last_ns);
      $display("FIGURE cycles %0d", u_model.cycle);
    end
    $display("SUMMARY frames %0d, channels checked %0d, reads checked %0d, transfers %0d (%0d repeated after a register reset), pass-through words %0d, largest latency %0d over %0d frames",
             u_model.frames_expected, u_model.channels_checked, u_model.reads_checked, u_reg.transfers,
             u_reg.retries, u_pass.words_checked, u_model.max_latency, u_model.frames_timed);
    $display("SUMMARY channel mismatches %0d, register mismatches %0d, handshake errors %0d, pass-through mismatches %0d, check failures %0d, bench errors %0d",
             u_model.channel_mismatches, u_model.register_mismatches, u_reg.protocol_errors,
             u_pass.mismatches, check_failures, u_model.bench_errors);
    if (u_model.first_mismatch_cycle >= 0)
      $display("SUMMARY first model mismatch in core cycle %0d", u_model.first_mismatch_cycle);
    if (u_pass.first_mismatch_cycle >= 0)
      $display("SUMMARY first pass-through mismatch in core cycle %0d", u_pass.first_mismatch_cycle);
    if (u_reg.first_error_edge >= 0)
      $display("SUMMARY first handshake error at reg_clk edge %0d", u_reg.first_error_edge);
    errors = u_model.errors() + u_reg.protocol_errors + u_pass.mismatches + check_failures;
    if (test_name != "reset_sweep" && u_model.channels_checked == 0) begin
      $display("MISMATCH no channel was compared");
      errors++;
    end
    if (u_model.expected_in_flight() > 0) begin
      $display("MISMATCH %0d expected channels never compared", u_model.expected_in_flight());
      errors++;
    end
    $display("END test %s seed %0d at %0.1f ns, %0d core cycles", test_name, seed, $realtime, u_model.cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  endtask

  // Tests of a comma-separated list run one after another, each from both
  // resets as at power-up
  task automatic restart(string name);
    stop_traffic();
    wait_channels_out();
    step_clear_of_edges(0.0);
    $display("RESTART core_rst_n and reg_rst_n low at %0.1f ns for test %s", $realtime, name);
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
  endtask

  task automatic run_test(string name);
    case (name)
      "workload": test_workload();
      "gaps": test_gaps();
      "framing": test_framing();
      "coefficients": test_coefficients();
      "core_reset": test_core_reset();
      "reg_reset": test_reg_reset();
      "reset_sweep": test_reset_sweep();
      "power_up": test_power_up();
      "full_scale": test_full_scale();
      "registers": test_registers();
      "random": test_random();
      "vectors": test_vectors();
      "read_clear": test_read_clear();
      "read_clear_resets": test_read_clear_resets();
      "coefficient_window": test_coefficient_window();
      "identity": test_identity();
      default: begin
        $display("MISMATCH unknown test %s", name);
        check_failures++;
      end
    endcase
  endtask

  // Clocks, settings and the test
  initial begin
    real watchdog_us;
    string tests [$];
    int start;
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    core_clk = 1'b0;
    reg_clk = 1'b0;
    check_failures = 0;
    traffic_on = 1'b0;
    traffic_running = 1'b0;
    traffic_inputs = 4;
    traffic_kind = RANDOM;
    traffic_gap = 0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 7.142;
    if (!$value$plusargs("reg_period_ns=%f", reg_period))
      reg_period = 50.0;
    if (!$value$plusargs("vectors=%s", vector_folder))
      vector_folder = "tests/cases";
    core_half_ps = longint'(core_period * 500.0);
    reg_half_ps = longint'(reg_period * 500.0);

    // Minimum reset lengths, the register port's covering a dropped request's round trip
    core_reset_length = 3.0 * (core_period > reg_period ? core_period : reg_period);
    reg_reset_length = reg_period + 5.0 * core_period + 7.142;
    if (reg_reset_length < core_reset_length)
      reg_reset_length = core_reset_length;

    stimulus = seed_state(seed, 3);
    reg_offset_ps = 2 * core_half_ps + 2 * longint'(random_below(int'(reg_half_ps)));
    make_sets();
    $display("START test %s seed %0d, %0d taps, core_clk %0.3f ns, reg_clk %0.3f ns", test_name, seed, TAPS,
             core_period, reg_period);

    fork
      forever #(core_half_ps / 1000.0) core_clk = ~core_clk;
      begin
        #(reg_offset_ps / 1000.0);
        forever #(reg_half_ps / 1000.0) reg_clk = ~reg_clk;
      end
    join_none

    // Start the watchdog on simulated time, from the tests of the list
    watchdog_us = 0.0;
    start = 0;
    for (int n = 0; n <= test_name.len(); n++)
      if (n == test_name.len() || test_name[n] == ",") begin
        tests.push_back(test_name.substr(start, n - 1));
        start = n + 1;
      end
    foreach (tests[n])
      watchdog_us += tests[n] == "vectors" ? 1200.0 : tests[n] == "read_clear_resets" ? 5000.0 : 600.0;
    fork
      begin
        #(watchdog_us * 1000.0);
        $display("MISMATCH watchdog: test %s still running at %0.1f ns", test_name, $realtime);
        $display("BENCH FAIL watchdog");
        $finish;
      end
    join_none

    foreach (tests[n]) begin
      if (n > 0)
        restart(tests[n]);
      run_test(tests[n]);
    end
    finish_run();
  end

endmodule

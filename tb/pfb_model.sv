// Channelizer reference model and scoreboard

`timescale 1ns/1ps

module pfb_model
  import pfb_ref_pkg::*;
(
  input logic        core_clk,
  input logic        core_rst_n,
  input logic        test_mode,

  input logic        ddc_valid,
  input logic        ddc_first,
  input logic [4:0]  ddc_input,
  input logic [7:0]  ddc_i,
  input logic [7:0]  ddc_q,

  input logic        chan_valid,
  input logic [4:0]  chan_input,
  input logic [5:0]  chan_index,
  input logic [11:0] chan_i,
  input logic [11:0] chan_q,
  input logic        scan_en,
  input logic [7:0]  scan_out
);

  localparam longint NEVER = 64'sh3fff_ffff_ffff_ffff;
  localparam int RING = 256;
  localparam int HISTORY = 1024;
  localparam int PRINT_LIMIT = 12;

  typedef struct packed {
    logic        active_bank;
    logic        swap_pending;
    logic        read_clears;
    logic [3:0]  shift_request;
    logic [15:0] status;
    logic [15:0] status_mask;
    logic [15:0] errors_low;
    logic [15:0] errors_high;
    logic [15:0] saturations_low;
    logic [15:0] saturations_high;
  } snapshot_t;

  typedef struct packed {
    logic [31:0] low;
    logic [31:0] high;
    logic [31:0] mask;
  } read_choice_t;

  // Cycle count: inputs of cycle c are taken at the rising edge that ends it,
  // outputs of cycle c are judged at its falling edge
  longint cycle;

  // Reset synchronizer and core state
  logic   sync_first;
  logic   sync_second;
  bit     in_reset;
  bit     started;
  int     clear_left;
  bit     waiting;
  bit     aligned;
  int     index;
  logic [4:0] tag;
  bit     error_tail;
  logic [3:0] frame_shift;

  bit     active_bank;
  bit     swap_pending;
  bit     swap_target;
  logic [3:0] shift_request;
  bit     read_clears;
  logic [3:0] pending_shift;
  logic [3:0] active_shift;
  bit     shift_pending;

  logic [15:0] sticky;
  logic [15:0] sticky_mask;
  longint sticky_last_event [16];
  longint sticky_guard_until [16];
  int     errors_low;
  int     errors_high;
  longint error_guard_until;
  longint recent_errors [4];
  longint error_cycles [$];
  int     saturations_low;
  int     saturations_high;
  longint saturation_guard_until;
  longint clip_cycles [$];
  int     clip_counts [$];

  bit     loaded [2];
  bit     written [2][128];
  int     written_count [2];
  logic [63:0] coef [2][64];
  bit     coef_known [2][128];
  // Three old samples an entry, of which the MAC reads TAPS - 1
  logic [47:0] history [32][64];
  longint frame_re [64];
  longint frame_im [64];

  // Expected channels by cycle
  bit     expect_valid [RING];
  longint expect_cycle [RING];
  logic [4:0]  expect_input [RING];
  logic [5:0]  expect_index [RING];
  logic [11:0] expect_i [RING];
  logic [11:0] expect_q [RING];
  int     expect_clips [RING];
  longint frame_ends [$];

  // Register transfer in flight
  bit     transfer_active;
  bit     transfer_write;
  logic [7:0]  transfer_addr;
  logic [31:0] transfer_data;
  longint transfer_open_cycle;
  bit     transfer_deferred;
  bit     transfer_core_fell;
  bit     transfer_core_back;
  bit     transfer_inactive_bank;
  realtime transfer_open_time;
  bit     transfer_coef_race;
  bit     transfer_read_clear;
  read_choice_t read_choices [$];

  // Cycles from which the last clearing read may have restarted its counter,
  // and when the model learnt of each counter's last restart
  longint read_clear_first;
  longint read_clear_last;
  int     read_clears_settled;
  realtime errors_restart_time;
  realtime saturations_restart_time;

  // Register state after each rising edge, for reads and clears whose core
  // cycle is known only within a window
  snapshot_t history_state [HISTORY];
  realtime history_time [HISTORY];
  real     core_period;

  // Coefficient write left open by a swap taken while it was in flight
  bit          coef_race;
  bit          race_open;
  bit          race_bank;
  logic [6:0]  race_word;
  logic [31:0] race_data;

  // Ordering guards for writes whose core cycle is not visible
  longint swap_guard_until;
  longint shift_guard_until;
  longint last_boundary_event;
  longint last_waiting_first;
  longint coef_guard_until;
  longint last_swap_cycle;

  // Results
  int     channel_mismatches;
  int     register_mismatches;
  int     bench_errors;
  int     frames_expected;
  int     channels_checked;
  int     reads_checked;
  int     max_latency;
  int     frames_timed;
  longint first_mismatch_cycle;
  bit     window_open;
  longint window_first;
  longint window_last;
  longint window_channels;
  longint window_first_ns;
  longint window_last_ns;

  // Clear everything at time zero, because netlist runs fill it at random
  initial begin
    cycle = 0;
    sync_first = 1'b1;
    sync_second = 1'b1;
    in_reset = 1'b0;
    started = 1'b0;
    transfer_active = 1'b0;
    transfer_write = 1'b0;
    transfer_addr = '0;
    transfer_data = '0;
    transfer_open_cycle = 0;
    transfer_deferred = 1'b0;
    transfer_core_fell = 1'b0;
    transfer_core_back = 1'b0;
    transfer_inactive_bank = 1'b0;
    transfer_open_time = 0;
    transfer_coef_race = 1'b0;
    transfer_read_clear = 1'b0;
    read_clear_first = -1;
    read_clear_last = -1;
    read_clears_settled = 0;
    errors_restart_time = -1.0e9;
    saturations_restart_time = -1.0e9;
    coef_race = 1'b0;
    race_open = 1'b0;
    race_bank = 1'b0;
    race_word = '0;
    race_data = '0;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 7.142;
    swap_guard_until = -1;
    shift_guard_until = -1;
    last_boundary_event = -100;
    last_waiting_first = -100;
    coef_guard_until = -1;
    last_swap_cycle = -100;
    channel_mismatches = 0;
    register_mismatches = 0;
    bench_errors = 0;
    frames_expected = 0;
    channels_checked = 0;
    reads_checked = 0;
    max_latency = 0;
    frames_timed = 0;
    first_mismatch_cycle = -1;
    window_open = 1'b0;
    window_first = -1;
    window_last = -1;
    window_channels = 0;
    window_first_ns = 0;
    window_last_ns = 0;
    for (int bank = 0; bank < 2; bank++)
      for (int word = 0; word < 128; word++) begin
        coef_known[bank][word] = 1'b0;
        coef[bank][word / 2] = '0;
      end
    for (int slot = 0; slot < RING; slot++) begin
      expect_valid[slot] = 1'b0;
      expect_cycle[slot] = -1;
      expect_input[slot] = '0;
      expect_index[slot] = '0;
      expect_i[slot] = '0;
      expect_q[slot] = '0;
      expect_clips[slot] = 0;
    end
    reset_state();
    for (int slot = 0; slot < HISTORY; slot++) begin
      history_state[slot] = snapshot();
      history_time[slot] = -1.0;
    end
  end

  // Core reset: the state of the specification's section What each reset does
  function automatic void reset_state();
    clear_left = CLEAR_CYCLES;
    waiting = 1'b1;
    aligned = 1'b0;
    index = 0;
    tag = '0;
    error_tail = 1'b0;
    frame_shift = '0;
    active_bank = 1'b0;
    swap_pending = 1'b0;
    swap_target = 1'b0;
    shift_request = '0;
    read_clears = 1'b0;
    pending_shift = '0;
    active_shift = '0;
    shift_pending = 1'b0;
    sticky = '0;
    sticky_mask = '0;
    for (int bit_number = 0; bit_number < 16; bit_number++) begin
      sticky_last_event[bit_number] = -100;
      sticky_guard_until[bit_number] = -1;
    end
    errors_low = 0;
    errors_high = 0;
    error_guard_until = -1;
    for (int slot = 0; slot < 4; slot++)
      recent_errors[slot] = -100;
    error_cycles.delete();
    saturations_low = 0;
    saturations_high = 0;
    saturation_guard_until = -1;
    clip_cycles.delete();
    clip_counts.delete();
    for (int bank = 0; bank < 2; bank++) begin
      loaded[bank] = 1'b0;
      written_count[bank] = 0;
      for (int word = 0; word < 128; word++)
        written[bank][word] = 1'b0;
    end
    for (int input_number = 0; input_number < 32; input_number++)
      for (int branch = 0; branch < 64; branch++)
        history[input_number][branch] = '0;
  endfunction

  // Reporting
  function automatic void bench_error(string text);
    bench_errors++;
    $display("BENCH ERROR cycle %0d (%0.1f ns): %s", cycle, $realtime, text);
  endfunction

  function automatic void note_mismatch();
    if (first_mismatch_cycle < 0)
      first_mismatch_cycle = cycle;
  endfunction

  // Status word and register snapshot
  function automatic logic [15:0] status_word();
    logic [15:0] word;
    word = sticky;
    word[ST_ACTIVE_BANK] = active_bank;
    word[ST_SWAP_PENDING] = swap_pending;
    word[ST_CLEAR_BUSY] = clear_left > 0;
    word[ST_WAITING] = waiting;
    word[ST_ALIGNED] = aligned;
    word[ST_BANK0_LOADED] = loaded[0];
    word[ST_BANK1_LOADED] = loaded[1];
    word[ST_SHIFT_PENDING] = shift_pending;
    word[15:12] = active_shift;
    return word;
  endfunction

  function automatic snapshot_t snapshot();
    snapshot_t state;
    state.active_bank = active_bank;
    state.swap_pending = swap_pending;
    state.read_clears = read_clears;
    state.shift_request = shift_request;
    state.status = status_word();
    state.status_mask = sticky_mask;
    state.errors_low = 16'(errors_low);
    state.errors_high = 16'(errors_high);
    state.saturations_low = 16'(saturations_low);
    state.saturations_high = 16'(saturations_high);
    return state;
  endfunction

  function automatic read_choice_t read_choice(logic [7:0] addr, snapshot_t state);
    read_choice_t choice;
    logic [6:0] word;
    bit bank;
    choice.low = '0;
    choice.mask = '0;
    if (addr == ADDR_ID)
      choice.low = ID_VALUE;
    else if (addr == ADDR_SWAP)
      choice.low = {30'b0, state.swap_pending, state.active_bank};
    else if (addr == ADDR_SHIFT)
      choice.low = {28'b0, state.shift_request};
    else if (addr == ADDR_STATUS) begin
      choice.low = {16'b0, state.status};
      choice.mask = {16'b0, state.status_mask};
    end else if (addr == ADDR_FRAME_ERRORS)
      choice.low = {16'b0, state.errors_low};
    else if (addr == ADDR_SATURATIONS)
      choice.low = {16'b0, state.saturations_low};
    else if (addr == ADDR_CONTROL)
      choice.low = {31'b0, state.read_clears};
    else if (addr[7]) begin
      word = addr[6:0];
      bank = !state.active_bank;
      if (coef_known[bank][word])
        choice.low = word[0] ? coef[bank][word[6:1]][63:32] : coef[bank][word[6:1]][31:0];
      else
        choice.mask = window_word(word, '1);
    end
    choice.high = choice.low;
    if (addr == ADDR_FRAME_ERRORS)
      choice.high = {16'b0, state.errors_high};
    if (addr == ADDR_SATURATIONS)
      choice.high = {16'b0, state.saturations_high};
    return choice;
  endfunction

  function automatic void add_choice(snapshot_t state);
    read_choice_t choice;
    choice = read_choice(transfer_addr, state);
    foreach (read_choices[n])
      if (read_choices[n] == choice)
        return;
    if (read_choices.size() < 64)
      read_choices.push_back(choice);
  endfunction

  // Sticky bits and the error counter, uncertain while a clear is in flight
  function automatic void sticky_event(int bit_number);
    sticky[bit_number] = 1'b1;
    sticky_last_event[bit_number] = cycle;
    sticky_mask[bit_number] = cycle <= sticky_guard_until[bit_number];
  endfunction

  function automatic void framing_error();
    sticky_event(ST_FRAMING_ERROR);
    for (int slot = 3; slot > 0; slot--)
      recent_errors[slot] = recent_errors[slot - 1];
    recent_errors[0] = cycle;
    error_cycles.push_back(cycle);
    if (error_cycles.size() > 512)
      void'(error_cycles.pop_front());
    if (errors_high < 65535)
      errors_high++;
    if (cycle > error_guard_until && errors_low < 65535)
      errors_low++;
  endfunction

  // Clipped components of one output cycle, and those from a cycle on
  function automatic void saturation_event(int count);
    clip_cycles.push_back(cycle);
    clip_counts.push_back(count);
    if (clip_cycles.size() > 1024) begin
      void'(clip_cycles.pop_front());
      void'(clip_counts.pop_front());
    end
    saturations_high = saturations_high + count < 65535 ? saturations_high + count : 65535;
    if (cycle > saturation_guard_until)
      saturations_low = saturations_low + count < 65535 ? saturations_low + count : 65535;
  endfunction

  function automatic int clips_from(longint first_cycle);
    int total;
    total = 0;
    foreach (clip_cycles[n])
      if (clip_cycles[n] >= first_cycle)
        total += clip_counts[n];
    return total < 65535 ? total : 65535;
  endfunction

  function automatic int errors_from(longint first_cycle);
    int total;
    total = 0;
    foreach (error_cycles[n])
      if (error_cycles[n] >= first_cycle)
        total++;
    return total < 65535 ? total : 65535;
  endfunction

  function automatic int events_at(logic [7:0] addr, longint at_cycle);
    if (addr == ADDR_FRAME_ERRORS)
      return errors_from(at_cycle) - errors_from(at_cycle + 1);
    return clips_from(at_cycle) - clips_from(at_cycle + 1);
  endfunction

  // A clearing write whose core cycle the test has found
  function automatic void settle_saturations(longint write_cycle);
    saturations_low = clips_from(write_cycle);
    saturations_high = saturations_low;
    saturation_guard_until = -1;
  endfunction

  // A clearing write cut off by a register reset, which the test settles
  // from a read once the clips have stopped
  function automatic void allow_saturations(int low, int high);
    saturations_low = low;
    saturations_high = high;
    saturation_guard_until = -1;
  endfunction

  // Swap and shift
  function automatic void take_swap();
    if (cycle <= coef_guard_until && !coef_race)
      bench_error("a swap was taken while a coefficient write was in flight");
    active_bank = swap_target;
    swap_pending = 1'b0;
    waiting = 1'b0;
    last_swap_cycle = cycle;
  endfunction

  function automatic void apply_shift();
    active_shift = pending_shift;
    shift_pending = 1'b0;
  endfunction

  // Register write, executed once somewhere in the transfer
  function automatic void apply_write(logic [7:0] addr, logic [31:0] data);
    bit bank;
    logic [6:0] word;
    if (addr == ADDR_SWAP) begin
      if (data[0] == active_bank)
        return;
      if (!loaded[data[0]]) begin
        sticky_event(ST_SWAP_REFUSED);
        return;
      end
      if (last_boundary_event >= transfer_open_cycle - 4 || last_waiting_first >= transfer_open_cycle - 4)
        bench_error("a swap request met a frame boundary");
      swap_guard_until = NEVER;
      swap_pending = 1'b1;
      swap_target = data[0];
    end else if (addr == ADDR_SHIFT) begin
      if (last_boundary_event >= transfer_open_cycle - 4)
        bench_error("a shift write met a frame boundary");
      shift_guard_until = NEVER;
      shift_request = data[3:0];
      pending_shift = data[3:0];
      shift_pending = 1'b1;
    end else if (addr == ADDR_STATUS) begin
      for (int bit_number = ST_FRAMING_ERROR; bit_number <= ST_SWAP_REFUSED; bit_number++)
        if (data[bit_number]) begin
          sticky[bit_number] = 1'b0;
          sticky_mask[bit_number] = sticky_last_event[bit_number] >= transfer_open_cycle - 4;
          sticky_guard_until[bit_number] = NEVER;
        end
    end else if (addr == ADDR_FRAME_ERRORS) begin
      errors_low = 0;
      errors_high = 0;
      foreach (recent_errors[slot])
        if (recent_errors[slot] >= transfer_open_cycle - 4)
          errors_high++;
      error_guard_until = NEVER;
    end else if (addr == ADDR_SATURATIONS) begin
      saturations_low = 0;
      saturations_high = clips_from(transfer_open_cycle - 4);
      saturation_guard_until = NEVER;
    end else if (addr == ADDR_CONTROL) begin
      read_clears = data[0];
    end else if (addr[7]) begin
      if (last_swap_cycle >= transfer_open_cycle - 4 && !coef_race)
        bench_error("a coefficient write met a swap");
      coef_guard_until = NEVER;
      if (swap_pending) begin
        sticky_event(ST_DROPPED_WRITE);
        return;
      end
      bank = !active_bank;
      word = addr[6:0];
      if (word[0])
        coef[bank][word[6:1]][63:32] = window_word(word, data);
      else
        coef[bank][word[6:1]][31:0] = data;
      coef_known[bank][word] = 1'b1;
      if (!written[bank][word]) begin
        written[bank][word] = 1'b1;
        written_count[bank]++;
        if (written_count[bank] == 128)
          loaded[bank] = 1'b1;
      end
    end
  endfunction

  // Model cycle of the last rising edge at or before a time
  function automatic longint cycle_at(realtime at);
    longint back;
    for (back = cycle - 1; back >= 0 && back >= cycle - HISTORY; back--)
      if (history_time[int'(back % HISTORY)] <= at)
        return back;
    return back;
  endfunction

  // A quiet clear executes a few core cycles after the port takes it. Events
  // after that window survive it, events before it are cleared, and events
  // inside it may go either way.
  function automatic void settle_clear(realtime capture_time);
    longint low_cycle;
    longint high_cycle;
    int low;
    int high;
    low_cycle = cycle_at(capture_time) - 3;
    high_cycle = cycle_at(capture_time + 9.0 * core_period);
    if (transfer_addr == ADDR_FRAME_ERRORS) begin
      low = 0;
      high = 0;
      foreach (error_cycles[n]) begin
        if (error_cycles[n] > high_cycle)
          low++;
        if (error_cycles[n] >= low_cycle)
          high++;
      end
      errors_low = low < 65535 ? low : 65535;
      errors_high = high < 65535 ? high : 65535;
      error_guard_until = -1;
    end else if (transfer_addr == ADDR_SATURATIONS) begin
      saturations_low = clips_from(high_cycle + 1);
      saturations_high = clips_from(low_cycle);
      saturation_guard_until = -1;
    end else if (transfer_addr == ADDR_STATUS) begin
      for (int bit_number = ST_FRAMING_ERROR; bit_number <= ST_SWAP_REFUSED; bit_number++)
        if (transfer_data[bit_number]) begin
          sticky[bit_number] = sticky_last_event[bit_number] >= low_cycle;
          sticky_mask[bit_number] = sticky_last_event[bit_number] >= low_cycle
                                    && sticky_last_event[bit_number] <= high_cycle;
          sticky_guard_until[bit_number] = -1;
        end
    end
  endfunction

  // The model learns of a clearing read only when it returns, so the
  // counter's snapshots from before then are stale
  function automatic bit stale_count(logic [7:0] addr, realtime at);
    if (addr == ADDR_FRAME_ERRORS)
      return at <= errors_restart_time;
    if (addr == ADDR_SATURATIONS)
      return at <= saturations_restart_time;
    return 1'b0;
  endfunction

  // Counter restarted by a clear in some cycle from first_cycle to
  // last_cycle, with the events of that cycle
  function automatic void restart_counter(logic [7:0] addr, longint first_cycle, longint last_cycle);
    if (addr == ADDR_FRAME_ERRORS) begin
      errors_low = errors_from(last_cycle);
      errors_high = errors_from(first_cycle);
      error_guard_until = -1;
      errors_restart_time = $realtime;
    end else begin
      saturations_low = clips_from(last_cycle);
      saturations_high = clips_from(first_cycle);
      saturation_guard_until = -1;
      saturations_restart_time = $realtime;
    end
    read_clear_first = first_cycle;
    read_clear_last = last_cycle;
    read_clears_settled++;
  endfunction

  // A clearing read restarts its counter in the cycle after the one whose
  // count it returned. Where the count stays the same over several cycles no
  // event lies between them, so every matching cycle gives the same restart.
  function automatic void settle_read_clear(logic [31:0] rdata, realtime first_time, realtime last_time);
    longint first_cycle;
    longint last_cycle;
    int slot;
    read_choice_t choice;
    first_cycle = -1;
    last_cycle = -1;
    for (longint back = cycle - 1; back >= 0 && back >= cycle - HISTORY; back--) begin
      slot = int'(back % HISTORY);
      if (history_time[slot] < first_time)
        break;
      if (history_time[slot] > last_time || stale_count(transfer_addr, history_time[slot]))
        continue;
      choice = read_choice(transfer_addr, history_state[slot]);
      if (rdata >= choice.low && rdata <= choice.high) begin
        if (last_cycle < 0)
          last_cycle = back + 1;
        first_cycle = back + 1;
      end
    end

    // Leave the count open over the window after a read that matched nothing
    if (last_cycle < 0) begin
      first_cycle = cycle_at(first_time) + 1;
      last_cycle = cycle;
    end
    restart_counter(transfer_addr, first_cycle, last_cycle);
  endfunction

  // Coefficient write that may meet a swap: decided where the swap lies
  // clear of the write's window, else left open for the test to settle
  function automatic void decide_race(bit tight, realtime capture_time);
    longint low_cycle;
    longint high_cycle;
    low_cycle = cycle_at(capture_time) - 3;
    high_cycle = cycle_at(capture_time + 9.0 * core_period);
    if (last_swap_cycle < transfer_open_cycle || (tight && last_swap_cycle < low_cycle)) begin
      apply_write(transfer_addr, transfer_data);
      return;
    end
    if (tight && last_swap_cycle > high_cycle) begin
      sticky_event(ST_DROPPED_WRITE);
      return;
    end
    race_open = 1'b1;
    race_bank = !active_bank;
    race_word = transfer_addr[6:0];
    race_data = transfer_data;
    coef_known[race_bank][race_word] = 1'b0;
    sticky[ST_DROPPED_WRITE] = 1'b1;
    sticky_mask[ST_DROPPED_WRITE] = 1'b1;
    sticky_last_event[ST_DROPPED_WRITE] = cycle;
  endfunction

  function automatic void settle_race(bit written);
    if (!race_open)
      return;
    if (written) begin
      if (race_word[0])
        coef[race_bank][race_word[6:1]][63:32] = window_word(race_word, race_data);
      else
        coef[race_bank][race_word[6:1]][31:0] = race_data;
    end
    coef_known[race_bank][race_word] = 1'b1;
    sticky[ST_DROPPED_WRITE] = !written;
    sticky_mask[ST_DROPPED_WRITE] = 1'b0;
    race_open = 1'b0;
  endfunction

  // Transfer interface for the test sequence
  function automatic void transfer_open(bit write, logic [7:0] addr, logic [31:0] data);
    transfer_active = 1'b1;
    transfer_write = write;
    transfer_addr = addr;
    transfer_data = data;
    transfer_open_cycle = cycle;
    transfer_open_time = $realtime;
    transfer_core_fell = 1'b0;
    transfer_core_back = 1'b0;
    transfer_inactive_bank = !active_bank;
    transfer_deferred = in_reset || !started;
    transfer_coef_race = coef_race && write && addr[7];
    transfer_read_clear = !write && !transfer_deferred && read_clears
                          && (addr == ADDR_FRAME_ERRORS || addr == ADDR_SATURATIONS);
    if (write && !transfer_deferred && !transfer_coef_race)
      apply_write(addr, data);
  endfunction

  // A quiet transfer was taken by the port at capture_time with both
  // domains settled, so its core cycle lies in a short window. A repeated
  // transfer was cut by a register reset at least once before.
  function automatic void transfer_close(bit completed, logic [31:0] rdata, realtime capture_time, bit quiet,
                                         bit repeated);
    bit matched;
    bit tight;
    bit clearing_read;
    realtime first_time;
    realtime last_time;
    int slot;
    read_choice_t choice;
    transfer_active = 1'b0;
    clearing_read = transfer_read_clear && !transfer_core_fell;

    // A clearing read cut by a register reset may have cleared its counter
    if (!completed) begin
      if (clearing_read) begin
        if (transfer_addr == ADDR_FRAME_ERRORS) begin
          errors_low = 0;
          error_guard_until = -1;
          errors_restart_time = $realtime;
        end else begin
          saturations_low = 0;
          saturation_guard_until = -1;
          saturations_restart_time = $realtime;
        end
      end
      return;
    end
    tight = quiet && !transfer_deferred && !transfer_core_fell && !transfer_core_back;
    if (tight) begin
      first_time = capture_time - 4.0 * core_period;
      last_time = capture_time + 8.0 * core_period;
    end else begin
      first_time = transfer_open_time - 8.0 * core_period;
      last_time = $realtime;
    end
    if (transfer_write) begin
      if (transfer_coef_race && !transfer_deferred && !transfer_core_back)
        decide_race(tight, capture_time);
      // Executed again after a core reset that it crossed
      else if (transfer_deferred || transfer_core_back) begin
        if (transfer_core_fell && transfer_addr[7] && transfer_inactive_bank != !active_bank)
          coef_known[transfer_inactive_bank][transfer_addr[6:0]] = 1'b0;
        apply_write(transfer_addr, transfer_data);
      end
      if (tight)
        settle_clear(capture_time);
    end else begin
      read_choices.delete();
      for (longint back = cycle - 1; back >= 0 && back >= cycle - HISTORY; back--) begin
        slot = int'(back % HISTORY);
        if (history_time[slot] < first_time)
          break;
        if (history_time[slot] <= last_time && !stale_count(transfer_addr, history_time[slot]))
          add_choice(history_state[slot]);
      end
      if (!tight || read_choices.size() == 0)
        add_choice(snapshot());

      // An earlier attempt of a repeated clearing read may have cleared the counter
      if (clearing_read && repeated) begin
        choice = read_choice(transfer_addr, snapshot());
        choice.low = '0;
        read_choices.push_back(choice);
      end
      matched = 1'b0;
      foreach (read_choices[n])
        if (((rdata & ~read_choices[n].mask) >= (read_choices[n].low & ~read_choices[n].mask))
            && ((rdata & ~read_choices[n].mask) <= (read_choices[n].high & ~read_choices[n].mask))
            && !$isunknown(rdata & ~read_choices[n].mask))
          matched = 1'b1;
      reads_checked++;
      if (!matched) begin
        register_mismatches++;
        note_mismatch();
        if (register_mismatches <= PRINT_LIMIT) begin
          $display("MISMATCH cycle %0d (%0.1f ns): read of 0x%02h returned 0x%08h, expected one of:",
                   cycle, $realtime, transfer_addr, rdata);
          foreach (read_choices[n])
            if (n < 6)
              $display("    0x%08h to 0x%08h, don't care 0x%08h",
                       read_choices[n].low, read_choices[n].high, read_choices[n].mask);
        end
      end
      if (clearing_read && repeated)
        restart_counter(transfer_addr, cycle_at(first_time) + 1, cycle);
      else if (clearing_read)
        settle_read_clear(rdata, first_time, last_time);
    end
    if (swap_guard_until == NEVER)
      swap_guard_until = cycle + 8;
    if (shift_guard_until == NEVER)
      shift_guard_until = cycle + 8;
    if (coef_guard_until == NEVER)
      coef_guard_until = tight ? cycle_at(capture_time + 9.0 * core_period) : cycle + 8;
    if (error_guard_until == NEVER)
      error_guard_until = cycle + 4;
    if (saturation_guard_until == NEVER)
      saturation_guard_until = cycle + 4;
    for (int bit_number = 0; bit_number < 16; bit_number++)
      if (sticky_guard_until[bit_number] == NEVER)
        sticky_guard_until[bit_number] = cycle + 4;
  endfunction

  // FFT of the specification, section FFT
  function automatic void transform();
    int span;
    int block;
    int position;
    int quarter;
    int offset;
    int exponent;
    longint a_re;
    longint a_im;
    longint swap_re;
    longint cosine;
    longint sine;
    int reversed [4];
    reversed = '{0, 2, 1, 3};
    for (int stage = 1; stage <= 6; stage++) begin
      span = 1 << (6 - stage);
      for (int m = 0; m < 64; m++)
        if ((m & span) == 0) begin
          a_re = frame_re[m];
          a_im = frame_im[m];
          frame_re[m] = a_re + frame_re[m + span];
          frame_im[m] = a_im + frame_im[m + span];
          frame_re[m + span] = a_re - frame_re[m + span];
          frame_im[m + span] = a_im - frame_im[m + span];
        end
      if (stage == 1 || stage == 3 || stage == 5) begin
        for (int m = 0; m < 64; m++)
          if ((m & span) != 0 && (m & (span / 2)) != 0) begin
            swap_re = frame_re[m];
            frame_re[m] = frame_im[m];
            frame_im[m] = -swap_re;
          end
      end
      if (stage == 2 || stage == 4) begin
        block = 4 * span;
        for (int m = 0; m < 64; m++) begin
          position = m % block;
          quarter = position / span;
          offset = position % span;
          exponent = reversed[quarter] * offset * (64 / block);
          cosine = twiddle_cos(exponent);
          sine = twiddle_sin(exponent);
          a_re = frame_re[m];
          a_im = frame_im[m];
          frame_re[m] = (a_re * cosine + a_im * sine + 8192) >>> 14;
          frame_im[m] = (a_im * cosine - a_re * sine + 8192) >>> 14;
        end
      end
    end
  endfunction

  // Frame complete: schedule its 64 channels
  function automatic void finish_frame();
    longint when;
    int slot;
    bit clip_i;
    bit clip_q;
    transform();
    frames_expected++;
    frame_ends.push_back(cycle);
    for (int n = 0; n < 64; n++) begin
      when = cycle + LATENCY + n;
      slot = int'(when % RING);
      if (expect_valid[slot] && expect_cycle[slot] == when)
        bench_error("two frames scheduled in one output cycle");
      expect_valid[slot] = 1'b1;
      expect_cycle[slot] = when;
      expect_input[slot] = tag;
      expect_index[slot] = bit_reverse(6'(n));
      expect_i[slot] = 12'(scale_output(frame_re[n], int'(frame_shift), clip_i));
      expect_q[slot] = 12'(scale_output(frame_im[n], int'(frame_shift), clip_q));
      expect_clips[slot] = int'(clip_i) + int'(clip_q);
    end
  endfunction

  // Accepted sample: MAC with the active bank and the history of its input
  function automatic void accept_sample();
    logic [63:0] word;
    logic [47:0] past;
    if (!coef_known[active_bank][2 * index] || !coef_known[active_bank][2 * index + 1])
      bench_error($sformatf("sample uses coefficient word %0d of bank %0d, never written", index, active_bank));
    word = coef[active_bank][index];
    past = history[tag][index];
    frame_re[index] = mac(word, ddc_i, past[15:8], past[31:24], past[47:40]);
    frame_im[index] = mac(word, ddc_q, past[7:0], past[23:16], past[39:32]);
    history[tag][index] = {past[31:0], ddc_i, ddc_q};
  endfunction

  // Framing of the specification, section Input and framing
  function automatic void take_sample();
    bit clearing;
    clearing = clear_left > 0;
    if (!clearing && waiting && ddc_first) begin
      last_waiting_first = cycle;
      if (cycle <= swap_guard_until)
        bench_error("a frame start met a swap request in flight");
    end
    if (!clearing && !waiting && ((!aligned && ddc_first) || (aligned && index == 0 && (!ddc_first || ddc_input == 0)))) begin
      last_boundary_event = cycle;
      if (cycle <= swap_guard_until || cycle <= shift_guard_until)
        bench_error("a frame boundary met a swap or shift write in flight");
    end
    if (clearing || waiting)
      return;
    if (!aligned) begin
      if (!ddc_first)
        return;
      aligned = 1'b1;
      index = 0;
      error_tail = 1'b0;
      tag = ddc_input;
    end else if (index == 0) begin
      if (!ddc_first) begin
        framing_error();
        aligned = 1'b0;
        return;
      end
      tag = ddc_input;
    end else if (ddc_first) begin
      framing_error();
      error_tail = 1'b1;
    end
    if (index == 0) begin
      if (tag == 0) begin
        if (swap_pending)
          take_swap();
        if (shift_pending)
          apply_shift();
      end
      frame_shift = active_shift;
    end
    accept_sample();
    if (index == 63) begin
      finish_frame();
      index = 0;
      if (error_tail) begin
        aligned = 1'b0;
        error_tail = 1'b0;
      end
    end else
      index++;
  endfunction

  // Core reset acts: cancel every channel from this edge on
  function automatic void enter_reset();
    longint first_cancelled;
    first_cancelled = cycle + 1;
    for (int slot = 0; slot < RING; slot++)
      if (expect_valid[slot] && expect_cycle[slot] >= first_cancelled)
        expect_valid[slot] = 1'b0;
    while (frame_ends.size() > 0 && frame_ends[frame_ends.size() - 1] + LATENCY >= first_cancelled)
      void'(frame_ends.pop_back());
    reset_state();
    if (transfer_active)
      transfer_core_fell = 1'b1;
  endfunction

  // Rising edge: reset synchronizer, then the sample of the cycle that ends.
  // A high test_mode bypasses the synchronizer and holds the reset inactive.
  always @(posedge core_clk) begin
    sync_second = sync_first;
    sync_first = core_rst_n;
    if (sync_second !== 1'b1 && test_mode !== 1'b1) begin
      enter_reset();
      in_reset = 1'b1;
      started = 1'b1;
    end else if (in_reset) begin
      in_reset = 1'b0;
      clear_left = CLEAR_CYCLES;
      if (transfer_active)
        transfer_core_back = 1'b1;
    end else if (started) begin
      if (clear_left > 0)
        clear_left--;
      if (!aligned) begin
        if (swap_pending)
          take_swap();
        if (shift_pending)
          apply_shift();
      end
      if (ddc_valid)
        take_sample();
    end
    history_state[int'(cycle % HISTORY)] = snapshot();
    history_time[int'(cycle % HISTORY)] = $realtime;
    cycle++;
  end

  // Falling edge: compare the channel ports with the expected channel
  function automatic void compare_cycle();
    int slot;
    bit valid;
    logic [4:0] input_number;
    logic [5:0] channel;
    logic [11:0] value_i;
    logic [11:0] value_q;
    slot = int'(cycle % RING);
    valid = expect_valid[slot] && expect_cycle[slot] == cycle;
    input_number = valid ? expect_input[slot] : '0;
    channel = valid ? expect_index[slot] : '0;
    value_i = valid ? expect_i[slot] : '0;
    value_q = valid ? expect_q[slot] : '0;
    if (started) begin
      if (valid)
        channels_checked++;
      if ({chan_valid, chan_input, chan_index, chan_i, chan_q}
          !== {valid, input_number, channel, value_i, value_q}) begin
        channel_mismatches++;
        note_mismatch();
        if (channel_mismatches <= PRINT_LIMIT)
          $display("MISMATCH cycle %0d (%0.1f ns): channel ports valid %b input %0d index %0d i %0d q %0d, expected valid %b input %0d index %0d i %0d q %0d",
                   cycle, $realtime, chan_valid, chan_input, chan_index, $signed(chan_i), $signed(chan_q),
                   valid, input_number, channel, $signed(value_i), $signed(value_q));
      end
      if (scan_out !== 8'h00 && scan_en === 1'b0) begin
        channel_mismatches++;
        note_mismatch();
        if (channel_mismatches <= PRINT_LIMIT)
          $display("MISMATCH cycle %0d (%0.1f ns): scan_out is %b with scan_en low", cycle, $realtime, scan_out);
      end
      if (valid && expect_clips[slot] > 0 && !in_reset) begin
        sticky_event(ST_SATURATION);
        saturation_event(expect_clips[slot]);
      end

      // Latency of each frame, from its first channel
      if (chan_valid === 1'b1 && chan_index === 6'd0 && frame_ends.size() > 0) begin
        if (int'(cycle - frame_ends[0]) > max_latency)
          max_latency = int'(cycle - frame_ends[0]);
        frames_timed++;
        void'(frame_ends.pop_front());
      end

      // Sustained window of the workload
      if (window_open && chan_valid === 1'b1) begin
        if (window_first < 0) begin
          window_first = cycle;
          window_first_ns = longint'($realtime);
        end
        window_last = cycle;
        window_last_ns = longint'($realtime);
        window_channels++;
      end
    end
    if (valid)
      expect_valid[slot] = 1'b0;
  endfunction

  // A clock that starts from x gives a falling edge at time zero, which is not a cycle
  always @(negedge core_clk)
    if ($realtime > 0.0)
      compare_cycle();

  // Queries for the test sequence
  function automatic realtime edge_time(longint cycle_number);
    return history_time[int'(cycle_number % HISTORY)];
  endfunction

  function automatic int expected_in_flight();
    int count;
    count = 0;
    for (int slot = 0; slot < RING; slot++)
      if (expect_valid[slot] && expect_cycle[slot] >= cycle)
        count++;
    return count;
  endfunction

  function automatic int errors();
    return channel_mismatches + register_mismatches + bench_errors;
  endfunction

endmodule

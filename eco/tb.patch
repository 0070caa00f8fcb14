--- a/tb/README.rst
+++ b/tb/README.rst
@@ -56,7 +56,8 @@
 acknowledge.
 
 A write is applied to the model when the request is raised, and applied again
-if the transfer crossed a core reset. For a quiet ``STATUS`` or
+if the transfer crossed a core reset. ``CONTROL`` is modelled as a register
+that only a core reset clears. For a quiet ``STATUS`` or
 ``FRAME_ERRORS`` clear the model then places the clear in the same window.
 Events after the window count, events before it are cleared, and an event
 inside it leaves the bit or count open to either outcome until the next event.
@@ -78,6 +79,20 @@
 In a timing simulation a request level that changes within the setup window
 of the synchronizer's first flop arrives one ``core_clk`` edge later.
 
+A read of ``FRAME_ERRORS`` or ``SATURATIONS`` while ``read_clears`` is 1 is
+placed by its own value. It takes its data in the cycle after the last one
+whose count it returned, and the model restarts the counter there with the
+events of that cycle. Where the count stood still over several matching cycles,
+no event lies between them, and every one of them gives the same restart. At
+65,535 and after a clear whose outcome was open the model keeps the restart
+open over the matching cycles. Snapshots of that counter taken before the read
+returned are not used again, because they still hold the count before the
+clear. A clearing read repeated after a register reset may return any count
+from 0 up, because its first attempt may have cleared the counter, and the
+model then restarts the counter somewhere in the transfer. A clearing read cut
+off by a register reset leaves the count open between the count kept and the
+events after the cut.
+
 Two more clears of ``SATURATIONS`` in ``full_scale`` meet a reset while clips
 flow. In the first, a register reset cuts off the clearing write before
 ``reg_ack`` rises, and the driver does not repeat it. A read after the burst
@@ -180,7 +195,8 @@
      - Meaning
    * - ``+test=NAME``
      - ``workload``
-     - test sequence
+     - test sequence, or a comma-separated list of them run one after
+       another, each from both resets as at power-up
    * - ``+seed=N``
      - 1
      - stimulus, ``reg_clk`` phase and coefficient sets
@@ -196,8 +212,9 @@
 
 A run passes when its last line is ``BENCH PASS``. Each mismatch is printed
 with its core cycle and time (``MISMATCH``), and the summary gives the first
-failing cycle. A watchdog ends a run at 600 us of simulated time, or at
-1,200 us for ``+test=vectors``.
+failing cycle. A watchdog ends a run at 600 us of simulated time for each test
+of its list, 1,200 us for ``vectors`` and 5,000 us for
+``read_clear_resets``.
 
 The same files, with ``+define+FUNCTIONAL`` and ``--timescale 1ns/1ps``, also
 run in the four-state simulator that tools/ names.
@@ -256,11 +273,20 @@
        read, an access right after it, and a swap request hit by a register
        reset and repeated, before and after the swap is taken
      - 18,000
-   * - ``+test=reset_sweep``
+   * - ``+test=reset_sweep,read_clear_resets``
      - core reset, register reset, both, and a longer core reset, each asserted
        in each of 20 half cycles of ``reg_clk`` from a request, during three
-       back-to-back reads of different registers
-     - 22,400
+       back-to-back reads of different registers. Then, with ``read_clears``
+       at 1, a register reset in each of 57 core cycles from the request of a
+       read of 1 to 63 framing errors, once with the driver repeating the cut
+       read and once without. The count left, read as the first access after
+       the reset, must be the count kept or the errors after the clear, and
+       ``read_clears`` must still be 1. Then a core reset in each of those
+       57 cycles, each after coefficients are loaded again and the count is
+       read twice with ``read_clears`` at 0. The read returns the count when
+       ``reg_ack`` rose before the core was back, and 0 otherwise, and
+       ``read_clears`` and the count are 0 after it
+     - 495,500
    * - ``+test=power_up``
      - traffic from power-up with no coefficients: no channel, swaps to the
        unloaded banks refused or ignored, channels once bank 1 is loaded and
@@ -282,11 +308,21 @@
        core reset in mid-count during a read of the count, and a read right
        after
      - 63,400
-   * - ``+test=registers``
+   * - ``+test=registers,read_clear``
      - reset values during and after the clear, unmapped addresses, field
        widths, writes to read-only bits, each sticky bit cleared alone, and the
-       clears of both counters
-     - 11,200
+       clears of both counters. Then the identity word, ``CONTROL`` (bit 0
+       alone, kept by a register reset, cleared by a core reset, each read as
+       the first access after the reset, and a write of it met by a core
+       reset at eight points of the transfer), both counts read twice with
+       ``read_clears`` at 0 and at 1, clearing writes with ``read_clears`` at
+       1, reads among framing errors in 63 cycles of 64 and among one and two
+       clips a cycle, where the reads must return every event once, clearing
+       reads in the last cycle of a burst of two clips and of one clip a cycle,
+       a clearing read cut off by a register reset while clips flow, and a
+       clearing read in the last cycle of a burst that takes the count from
+       65,280 to the limit
+     - 60,200
    * - ``+test=random +seed=7``
      - random sweeps with gaps, register reads and writes, swaps and shifts at
        input-0 boundaries, status and counter clears and register resets
@@ -360,6 +396,8 @@
 * The framing error counter's saturation at 65,535 is not reached, because
   it takes more than four million cycles. The saturation counter reaches its
   limit in ``full_scale`` after about 35,000 cycles of clipping channels.
+* A clearing read of ``FRAME_ERRORS`` at 65,535 is not run. Only the
+  saturation counter is read at the limit.
 * Coefficient words never written since power-up have unknown contents, so a
   read of one is not compared.
 * A ``STATUS`` or ``FRAME_ERRORS`` clear that meets its event in one core
@@ -374,11 +412,11 @@
   ``dropped_write`` set or lands in the bank that the swap left, and never in
   the bank that becomes active. Which of the two happens at the exact cycle is
   not checked, for the same reason.
-* A clearing write cut off by a register reset is always executed at the
-  functional clocks, so the outcome without the clear is accepted but not
-  reached. The port's reset is asserted on the second ``reg_clk`` edge after
-  ``reg_rst_n`` falls, so a request that the port took stays up for a whole
-  ``reg_clk`` cycle, which the core always sees.
+* A clearing write or clearing read cut off by a register reset is always
+  executed at the functional clocks, so the outcome without the clear is
+  accepted but not reached. The port's reset is asserted on the second
+  ``reg_clk`` edge after ``reg_rst_n`` falls, so a request that the port took
+  stays up for a whole ``reg_clk`` cycle, which the core always sees.
 * ``vectors_rounding.hex`` is not replayed, which keeps the run near 70,000
   core cycles. It takes one more line in ``test_vectors`` and 25,000 cycles.
 * ``scan_en`` stays low, and ``test_mode`` is raised only in ``core_reset``.
--- a/tb/pfb_ref_pkg.sv
+++ b/tb/pfb_ref_pkg.sv
@@ -11,8 +11,9 @@
   localparam logic [7:0] ADDR_STATUS = 8'h03;
   localparam logic [7:0] ADDR_FRAME_ERRORS = 8'h04;
   localparam logic [7:0] ADDR_SATURATIONS = 8'h05;
+  localparam logic [7:0] ADDR_CONTROL = 8'h06;
   localparam logic [7:0] ADDR_COEF = 8'h80;
-  localparam logic [31:0] ID_VALUE = 32'h5046_4201;
+  localparam logic [31:0] ID_VALUE = 32'h5046_4213;
 
   // Status bits
   localparam int ST_ACTIVE_BANK = 0;
--- a/tb/pfb_model.sv
+++ b/tb/pfb_model.sv
@@ -32,6 +32,7 @@
   typedef struct packed {
     logic        active_bank;
     logic        swap_pending;
+    logic        read_clears;
     logic [3:0]  shift_request;
     logic [15:0] status;
     logic [15:0] status_mask;
@@ -68,6 +69,7 @@
   bit     swap_pending;
   bit     swap_target;
   logic [3:0] shift_request;
+  bit     read_clears;
   logic [3:0] pending_shift;
   logic [3:0] active_shift;
   bit     shift_pending;
@@ -118,8 +120,17 @@
   bit     transfer_inactive_bank;
   realtime transfer_open_time;
   bit     transfer_coef_race;
+  bit     transfer_read_clear;
   read_choice_t read_choices [$];
 
+  // Cycles from which the last clearing read may have restarted its counter,
+  // and when the model learnt of each counter's last restart
+  longint read_clear_first;
+  longint read_clear_last;
+  int     read_clears_settled;
+  realtime errors_restart_time;
+  realtime saturations_restart_time;
+
   // Register state after each rising edge, for reads and clears whose core
   // cycle is known only within a window
   snapshot_t history_state [HISTORY];
@@ -176,6 +187,12 @@
     transfer_inactive_bank = 1'b0;
     transfer_open_time = 0;
     transfer_coef_race = 1'b0;
+    transfer_read_clear = 1'b0;
+    read_clear_first = -1;
+    read_clear_last = -1;
+    read_clears_settled = 0;
+    errors_restart_time = -1.0e9;
+    saturations_restart_time = -1.0e9;
     coef_race = 1'b0;
     race_open = 1'b0;
     race_bank = 1'b0;
@@ -238,6 +255,7 @@
     swap_pending = 1'b0;
     swap_target = 1'b0;
     shift_request = '0;
+    read_clears = 1'b0;
     pending_shift = '0;
     active_shift = '0;
     shift_pending = 1'b0;
@@ -300,6 +318,7 @@
     snapshot_t state;
     state.active_bank = active_bank;
     state.swap_pending = swap_pending;
+    state.read_clears = read_clears;
     state.shift_request = shift_request;
     state.status = status_word();
     state.status_mask = sticky_mask;
@@ -329,6 +348,8 @@
       choice.low = {16'b0, state.errors_low};
     else if (addr == ADDR_SATURATIONS)
       choice.low = {16'b0, state.saturations_low};
+    else if (addr == ADDR_CONTROL)
+      choice.low = {31'b0, state.read_clears};
     else if (addr[7]) begin
       word = addr[6:0];
       bank = !state.active_bank;
@@ -398,6 +419,21 @@
     return total < 65535 ? total : 65535;
   endfunction
 
+  function automatic int errors_from(longint first_cycle);
+    int total;
+    total = 0;
+    foreach (error_cycles[n])
+      if (error_cycles[n] >= first_cycle)
+        total++;
+    return total < 65535 ? total : 65535;
+  endfunction
+
+  function automatic int events_at(logic [7:0] addr, longint at_cycle);
+    if (addr == ADDR_FRAME_ERRORS)
+      return errors_from(at_cycle) - errors_from(at_cycle + 1);
+    return clips_from(at_cycle) - clips_from(at_cycle + 1);
+  endfunction
+
   // A clearing write whose core cycle the test has found
   function automatic void settle_saturations(longint write_cycle);
     saturations_low = clips_from(write_cycle);
@@ -469,6 +505,8 @@
       saturations_low = 0;
       saturations_high = clips_from(transfer_open_cycle - 4);
       saturation_guard_until = NEVER;
+    end else if (addr == ADDR_CONTROL) begin
+      read_clears = data[0];
     end else if (addr[7]) begin
       if (last_swap_cycle >= transfer_open_cycle - 4 && !coef_race)
         bench_error("a coefficient write met a swap");
@@ -539,6 +577,67 @@
     end
   endfunction
 
+  // The model learns of a clearing read only when it returns, so the
+  // counter's snapshots from before then are stale
+  function automatic bit stale_count(logic [7:0] addr, realtime at);
+    if (addr == ADDR_FRAME_ERRORS)
+      return at <= errors_restart_time;
+    if (addr == ADDR_SATURATIONS)
+      return at <= saturations_restart_time;
+    return 1'b0;
+  endfunction
+
+  // Counter restarted by a clear in some cycle from first_cycle to
+  // last_cycle, with the events of that cycle
+  function automatic void restart_counter(logic [7:0] addr, longint first_cycle, longint last_cycle);
+    if (addr == ADDR_FRAME_ERRORS) begin
+      errors_low = errors_from(last_cycle);
+      errors_high = errors_from(first_cycle);
+      error_guard_until = -1;
+      errors_restart_time = $realtime;
+    end else begin
+      saturations_low = clips_from(last_cycle);
+      saturations_high = clips_from(first_cycle);
+      saturation_guard_until = -1;
+      saturations_restart_time = $realtime;
+    end
+    read_clear_first = first_cycle;
+    read_clear_last = last_cycle;
+    read_clears_settled++;
+  endfunction
+
+  // A clearing read restarts its counter in the cycle after the one whose
+  // count it returned. Where the count stays the same over several cycles no
+  // event lies between them, so every matching cycle gives the same restart.
+  function automatic void settle_read_clear(logic [31:0] rdata, realtime first_time, realtime last_time);
+    longint first_cycle;
+    longint last_cycle;
+    int slot;
+    read_choice_t choice;
+    first_cycle = -1;
+    last_cycle = -1;
+    for (longint back = cycle - 1; back >= 0 && back >= cycle - HISTORY; back--) begin
+      slot = int'(back % HISTORY);
+      if (history_time[slot] < first_time)
+        break;
+      if (history_time[slot] > last_time || stale_count(transfer_addr, history_time[slot]))
+        continue;
+      choice = read_choice(transfer_addr, history_state[slot]);
+      if (rdata >= choice.low && rdata <= choice.high) begin
+        if (last_cycle < 0)
+          last_cycle = back + 1;
+        first_cycle = back + 1;
+      end
+    end
+
+    // Leave the count open over the window after a read that matched nothing
+    if (last_cycle < 0) begin
+      first_cycle = cycle_at(first_time) + 1;
+      last_cycle = cycle;
+    end
+    restart_counter(transfer_addr, first_cycle, last_cycle);
+  endfunction
+
   // Coefficient write that may meet a swap: decided where the swap lies
   // clear of the write's window, else left open for the test to settle
   function automatic void decide_race(bit tight, realtime capture_time);
@@ -592,21 +691,42 @@
     transfer_inactive_bank = !active_bank;
     transfer_deferred = in_reset || !started;
     transfer_coef_race = coef_race && write && addr[7];
+    transfer_read_clear = !write && !transfer_deferred && read_clears
+                          && (addr == ADDR_FRAME_ERRORS || addr == ADDR_SATURATIONS);
     if (write && !transfer_deferred && !transfer_coef_race)
       apply_write(addr, data);
   endfunction
 
   // A quiet transfer was taken by the port at capture_time with both
-  // domains settled, so its core cycle lies in a short window
-  function automatic void transfer_close(bit completed, logic [31:0] rdata, realtime capture_time, bit quiet);
+  // domains settled, so its core cycle lies in a short window. A repeated
+  // transfer was cut by a register reset at least once before.
+  function automatic void transfer_close(bit completed, logic [31:0] rdata, realtime capture_time, bit quiet,
+                                         bit repeated);
     bit matched;
     bit tight;
+    bit clearing_read;
     realtime first_time;
     realtime last_time;
     int slot;
+    read_choice_t choice;
     transfer_active = 1'b0;
-    if (!completed)
+    clearing_read = transfer_read_clear && !transfer_core_fell;
+
+    // A clearing read cut by a register reset may have cleared its counter
+    if (!completed) begin
+      if (clearing_read) begin
+        if (transfer_addr == ADDR_FRAME_ERRORS) begin
+          errors_low = 0;
+          error_guard_until = -1;
+          errors_restart_time = $realtime;
+        end else begin
+          saturations_low = 0;
+          saturation_guard_until = -1;
+          saturations_restart_time = $realtime;
+        end
+      end
       return;
+    end
     tight = quiet && !transfer_deferred && !transfer_core_fell && !transfer_core_back;
     if (tight) begin
       first_time = capture_time - 4.0 * core_period;
@@ -632,11 +752,18 @@
         slot = int'(back % HISTORY);
         if (history_time[slot] < first_time)
           break;
-        if (history_time[slot] <= last_time)
+        if (history_time[slot] <= last_time && !stale_count(transfer_addr, history_time[slot]))
           add_choice(history_state[slot]);
       end
       if (!tight || read_choices.size() == 0)
         add_choice(snapshot());
+
+      // An earlier attempt of a repeated clearing read may have cleared the counter
+      if (clearing_read && repeated) begin
+        choice = read_choice(transfer_addr, snapshot());
+        choice.low = '0;
+        read_choices.push_back(choice);
+      end
       matched = 1'b0;
       foreach (read_choices[n])
         if (((rdata & ~read_choices[n].mask) >= (read_choices[n].low & ~read_choices[n].mask))
@@ -656,6 +783,10 @@
                        read_choices[n].low, read_choices[n].high, read_choices[n].mask);
         end
       end
+      if (clearing_read && repeated)
+        restart_counter(transfer_addr, cycle_at(first_time) + 1, cycle);
+      else if (clearing_read)
+        settle_read_clear(rdata, first_time, last_time);
     end
     if (swap_guard_until == NEVER)
       swap_guard_until = cycle + 8;
--- a/tb/pfb_tb.sv
+++ b/tb/pfb_tb.sv
@@ -240,11 +240,13 @@
   initial begin : register_server
     logic [31:0] rdata;
     bit completed;
+    int retries;
     forever begin
       wait (command_serial != done_serial);
       u_model.transfer_open(command_write, command_addr, command_data);
+      retries = u_reg.retries;
       u_reg.transfer(command_write, command_addr, command_data, rdata, completed);
-      u_model.transfer_close(completed, rdata, u_reg.last_capture_time, u_reg.last_quiet);
+      u_model.transfer_close(completed, rdata, u_reg.last_capture_time, u_reg.last_quiet, u_reg.retries != retries);
       command_rdata = rdata;
       done_serial = command_serial;
     end
@@ -1252,9 +1254,9 @@
 
   // 10. Register map
   task automatic test_registers();
-    logic [7:0] unmapped [10];
+    logic [7:0] unmapped [9];
     logic [31:0] data;
-    unmapped = '{8'h06, 8'h07, 8'h08, 8'h0f, 8'h10, 8'h20, 8'h3f, 8'h40, 8'h7e, 8'h7f};
+    unmapped = '{8'h07, 8'h08, 8'h0f, 8'h10, 8'h20, 8'h3f, 8'h40, 8'h7e, 8'h7f};
     power_up();
     expect_read(ADDR_STATUS, 32'h0000_000c, '1, "status during the clear");
     core_cycles(300);
@@ -1523,6 +1525,504 @@
     check(replay_mismatches == 0, $sformatf("%0d channel mismatches against the vector files", replay_mismatches));
   endtask
 
+  // 13. CONTROL and counters cleared by reads
+  localparam int DENSE_SAMPLES = 768;
+  localparam int DENSE_ERRORS = 756;
+  realtime core_reset_fell = -1.0;
+
+  always @(negedge core_rst_n)
+    core_reset_fell = $realtime;
+
+  // A frame of zeros on input 1 with ddc_first on its first errors + 1
+  // samples. From index 0 it counts that many framing errors and clips
+  // nothing, and the block hunts after it.
+  function automatic void push_misframed(int errors);
+    for (int n = 0; n < 64; n++)
+      u_ddc.push_sample(n <= errors, 5'd1, 8'd0, 8'd0);
+  endfunction
+
+  task automatic read_twice(logic [7:0] addr, int count, bit clears, string what);
+    expect_read(addr, 32'(count), '1, what);
+    expect_read(addr, clears ? 32'd0 : 32'(count), '1, {what, clears ? ", then cleared by the read" : ", then kept by the read"});
+  endtask
+
+  // Read FRAME_ERRORS while ddc_first is high on 768 samples in a row,
+  // which raises an error in 63 cycles of 64. Every error must be counted
+  // once, by the last read alone or by the sum of clearing reads.
+  task automatic read_among_errors(bit clears);
+    int total;
+    int reads;
+    int hits;
+    logic [31:0] data;
+    logic [31:0] previous;
+    reg_write_word(ADDR_CONTROL, 32'(clears));
+    for (int n = 0; n < DENSE_SAMPLES; n++)
+      u_ddc.push_sample(1'b1, 5'd1, 8'd0, 8'd0);
+    core_cycles(24);
+    total = 0;
+    reads = 0;
+    hits = 0;
+    previous = 0;
+    while (!u_ddc.idle()) begin
+      reg_read_word(ADDR_FRAME_ERRORS, data);
+      reads++;
+      if (clears) begin
+        total += int'(data);
+        if (u_model.read_clear_first == u_model.read_clear_last
+            && u_model.events_at(ADDR_FRAME_ERRORS, u_model.read_clear_last) == 1)
+          hits++;
+      end else begin
+        check(data >= previous, $sformatf("count %0d after %0d with read_clears at 0", data, previous));
+        previous = data;
+      end
+    end
+    wait_channels_out();
+    reg_read_word(ADDR_FRAME_ERRORS, data);
+    total = clears ? total + int'(data) : int'(data);
+    check(total == DENSE_ERRORS, $sformatf("%0d framing errors counted with read_clears at %0b, expected %0d",
+                                           total, clears, DENSE_ERRORS));
+    if (clears) begin
+      check(hits > 0, "a clearing read took its data in a cycle with a framing error");
+      $display("DENSE %0d clearing reads among %0d framing errors returned %0d in all, %0d of them taken in a cycle with an error",
+               reads + 1, DENSE_ERRORS, total, hits);
+    end else begin
+      $display("DENSE %0d reads with read_clears at 0 among %0d framing errors, the last returned %0d", reads + 1, DENSE_ERRORS, total);
+      reg_write_word(ADDR_FRAME_ERRORS, 32'd0);
+    end
+  endtask
+
+  // Clearing reads of SATURATIONS while eight frames clip every channel
+  task automatic read_among_clips(int components);
+    int per_cycle;
+    int total;
+    int reads;
+    int hits;
+    logic [31:0] data;
+    per_cycle = components == 3 ? 2 : 1;
+    clips_expected = 0;
+    repeat (8)
+      push_clips(IMPULSE, components);
+    core_cycles(64 + LATENCY + 8);
+    total = 0;
+    reads = 0;
+    hits = 0;
+    while (u_model.expected_in_flight() > 0) begin
+      reg_read_word(ADDR_SATURATIONS, data);
+      total += int'(data);
+      reads++;
+      if (u_model.read_clear_first == u_model.read_clear_last
+          && u_model.events_at(ADDR_SATURATIONS, u_model.read_clear_last) == per_cycle)
+        hits++;
+    end
+    wait_channels_out();
+    reg_read_word(ADDR_SATURATIONS, data);
+    total += int'(data);
+    check(total == clips_expected, $sformatf("clearing reads returned %0d clips, expected %0d", total, clips_expected));
+    check(hits > 0, $sformatf("a clearing read took its data in a cycle with %0d clips", per_cycle));
+    $display("CLIPS %0d clearing reads among %0d clips, %0d a cycle, returned %0d in all, %0d of them taken in a cycle with clips",
+             reads + 1, clips_expected, per_cycle, total, hits);
+    clips_expected = 0;
+  endtask
+
+  // A clearing read timed so that it takes its data in the last cycle of a
+  // burst of clips, planned as for the clearing write above. It returns the
+  // clips up to the cycle before, or 65,535, and the count restarts from the
+  // clips of that cycle.
+  task automatic read_clear_meets_clips(int components);
+    int per_cycle;
+    int expected;
+    longint known_cycle;
+    longint known_ps;
+    longint read_ps;
+    longint clear_cycle;
+    longint burst_start;
+    longint idle_cycles;
+    logic [31:0] data;
+    per_cycle = components == 3 ? 2 : 1;
+
+    // Take the cycle now running, before its falling edge
+    @(posedge reg_clk);
+    read_ps = now_ps();
+    @(posedge core_clk);
+    #(core_period / 4.0);
+    known_cycle = u_model.cycle - 1;
+    known_ps = longint'(u_model.edge_time(known_cycle) * 1000.0);
+
+    // Pick the read's reg_clk edge 0.2 ns or more from a core_clk edge
+    do begin
+      read_ps += 2 * reg_half_ps;
+      clear_cycle = cycle_ended_after(read_ps, known_cycle, known_ps) + 3 + 2;
+      burst_start = clear_cycle - 64 * BURST_FRAMES + 1;
+      idle_cycles = burst_start - LATENCY - 63 - u_model.cycle;
+    end while (idle_cycles < 1 || read_ps - 3 * reg_half_ps / 2 < now_ps() + 1000
+               || edge_distance(read_ps, known_ps) < 200);
+
+    // Lay the burst so that its last channel leaves in the read's cycle
+    expected = clips_expected + per_cycle * (64 * BURST_FRAMES - 1);
+    expected = expected < 65535 ? expected : 65535;
+    u_ddc.push_idle(int'(idle_cycles));
+    repeat (BURST_FRAMES)
+      push_clips(IMPULSE, components);
+    #((read_ps - 3 * reg_half_ps / 2 - now_ps()) / 1000.0);
+    reg_read_word(ADDR_SATURATIONS, data);
+    check(longint'(u_reg.last_capture_time * 1000.0) == read_ps && u_reg.last_quiet,
+          $sformatf("clearing read taken at %0.1f ns, planned at %0.3f ns", u_reg.last_capture_time, read_ps / 1000.0));
+    check(data === 32'(expected),
+          $sformatf("clearing read in the last cycle of the burst returned %0d, expected %0d", data, expected));
+    check(u_model.clips_from(clear_cycle) == per_cycle && u_model.clips_from(clear_cycle + 1) == 0,
+          $sformatf("core cycle %0d holds the last %0d clips of the burst", clear_cycle, per_cycle));
+
+    // The model places the read by its value. At the limit the count stands
+    // still, so hand it the planned cycle there.
+    if (expected < 65535)
+      check(u_model.read_clear_first == clear_cycle && u_model.read_clear_last == clear_cycle,
+            $sformatf("model placed the clearing read in cycles %0d to %0d, planned in %0d",
+                      u_model.read_clear_first, u_model.read_clear_last, clear_cycle));
+    else
+      check(u_model.read_clear_first <= clear_cycle && u_model.read_clear_last >= clear_cycle,
+            $sformatf("model placed the clearing read at the limit in cycles %0d to %0d, planned in %0d",
+                      u_model.read_clear_first, u_model.read_clear_last, clear_cycle));
+    u_model.restart_counter(ADDR_SATURATIONS, clear_cycle, clear_cycle);
+    wait_channels_out();
+    expect_saturations(per_cycle, "clips of the clearing read's own cycle counted");
+    clips_expected = 0;
+    $display("CLEAR by a read in core cycle %0d, the last of %0d cycles with %0d clipped components each, which returned %0d",
+             clear_cycle, 64 * BURST_FRAMES, per_cycle, data);
+  endtask
+
+  // A clearing read cut off by a register reset while the clips flow. The
+  // driver does not repeat it, and the read afterwards finds either the
+  // count kept with every clip of the burst, or the clips from some cycle
+  // between the request and the end of the reset.
+  task automatic read_clear_cut_by_register_reset();
+    int kept;
+    int cleared_low;
+    int cleared_high;
+    int cut_before;
+    longint open_cycle;
+    longint close_cycle;
+    logic [31:0] data;
+    clips_expected = 0;
+    repeat (8)
+      push_clips(IMPULSE, 3);
+    kept = clips_expected;
+    core_cycles(2 * 64 + LATENCY + int'(random_below(64)));
+
+    // Read, and pull reg_rst_n before reg_ack can rise
+    open_cycle = u_model.cycle;
+    cut_before = u_reg.cut_transfers;
+    u_reg.repeat_after_reset = 1'b0;
+    fork
+      reg_read_word(ADDR_SATURATIONS, data);
+      begin
+        wait (reg_req === 1'b1);
+        #(5.0 + random_below(100));
+        pulse_reset(1'b0, 1'b1);
+      end
+    join
+    u_reg.repeat_after_reset = 1'b1;
+    close_cycle = u_model.cycle + 8;
+    check(u_reg.cut_transfers == cut_before + 1, "clearing read cut off by the register reset");
+
+    // Read once the burst has left, against both outcomes
+    wait_channels_out();
+    cleared_low = u_model.clips_from(close_cycle);
+    cleared_high = u_model.clips_from(open_cycle);
+    check(cleared_low > 0 && cleared_high < kept,
+          $sformatf("clips after the cut read (%0d) and a kept count (%0d) above a cleared one (%0d)",
+                    cleared_low, kept, cleared_high));
+    reg_read_word(ADDR_SATURATIONS, data);
+    if (data == 32'(kept))
+      $display("CUT clearing read opened in core cycle %0d was not executed: count %0d kept", open_cycle, data);
+    else if (data >= 32'(cleared_low) && data <= 32'(cleared_high))
+      $display("CUT clearing read opened in core cycle %0d was executed: %0d clips lost, %0d counted after it",
+               open_cycle, kept - int'(data), data);
+    else
+      check(1'b0, $sformatf("count %0d after a cut clearing read, expected %0d kept or %0d to %0d cleared",
+                            data, kept, cleared_low, cleared_high));
+    clips_expected = 0;
+  endtask
+
+  // A CONTROL write of 1 that meets a core reset. The reset leaves
+  // read_clears at 0 when reg_ack rose before the core was back, and a
+  // write executed again after the reset sets it.
+  task automatic control_meets_core_reset(real delay);
+    realtime ack_time;
+    realtime fell_before;
+    bit ack_in_reset;
+    bit completed_first;
+    ack_time = -1.0;
+    ack_in_reset = 1'b0;
+    fell_before = core_reset_fell;
+    fork
+      reg_write_word(ADDR_CONTROL, 32'd1);
+      begin
+        wait (reg_req === 1'b1);
+        #(delay);
+        pulse_reset(1'b1, 1'b0);
+      end
+      begin
+        @(posedge reg_ack);
+        ack_time = $realtime;
+        ack_in_reset = u_reg.core_down;
+      end
+    join
+    check(core_reset_fell != fell_before, "core reset pulsed during the CONTROL write");
+    completed_first = ack_in_reset || ack_time < core_reset_fell;
+    u_model.read_clears = !completed_first;
+    expect_read(ADDR_CONTROL, 32'(!completed_first), '1,
+                $sformatf("CONTROL after a write that met a core reset %0.1f ns after reg_req", delay));
+    $display("CORE RESET %0.1f ns after reg_req of a CONTROL write: %s", delay,
+             completed_first ? "write completed before the reset, read_clears 0" : "write executed again after the reset, read_clears 1");
+    reg_write_word(ADDR_CONTROL, 32'd0);
+  endtask
+
+  task automatic test_read_clear();
+    power_up();
+    core_cycles(300);
+
+    // Identity word and CONTROL from power-up
+    expect_read(ADDR_ID, ID_VALUE, '1, "identity word of release 1.3");
+    expect_read(ADDR_CONTROL, 32'd0, '1, "CONTROL reset value");
+    reg_write_word(ADDR_CONTROL, 32'hffff_ffff);
+    expect_read(ADDR_CONTROL, 32'd1, '1, "CONTROL keeps bit 0 alone");
+    reg_write_word(ADDR_CONTROL, 32'hffff_fffe);
+    expect_read(ADDR_CONTROL, 32'd0, '1, "read_clears written back to 0");
+    reg_write_word(ADDR_CONTROL, 32'h0000_0001);
+
+    // Keep read_clears through a register reset and lose it in a core
+    // reset, each seen by the first access after the reset
+    pulse_reset(1'b0, 1'b1);
+    expect_read(ADDR_CONTROL, 32'd1, '1, "read_clears kept by a register reset");
+    pulse_reset(1'b1, 1'b0);
+    expect_read(ADDR_CONTROL, 32'd0, '1, "read_clears cleared by a core reset");
+    pulse_reset(1'b1, 1'b0);
+    reg_write_word(ADDR_CONTROL, 32'd1);
+    expect_read(ADDR_CONTROL, 32'd1, '1, "read_clears written right after a core reset");
+    reg_write_word(ADDR_CONTROL, 32'd0);
+    for (int step = 0; step < 8; step++)
+      control_meets_core_reset(10.0 + 40.0 * step);
+
+    // Coefficients that clip, at shift 0
+    core_cycles(300);
+    load_set(SET_MOST_NEGATIVE);
+    reg_write_word(ADDR_SHIFT, 32'd0);
+    reg_write_word(ADDR_SWAP, 32'd1);
+    expect_read(ADDR_SWAP, 32'd1, '1, "swap to bank 1 taken with the input idle");
+    clips_expected = 0;
+    impulse_frames = 0;
+
+    // Read both counts twice with read_clears at 0, as in release 1.2
+    push_misframed(37);
+    push_clips(IMPULSE, 1);
+    wait_channels_out();
+    read_twice(ADDR_FRAME_ERRORS, 37, 1'b0, "37 framing errors with read_clears at 0");
+    read_twice(ADDR_SATURATIONS, 64, 1'b0, "64 clips with read_clears at 0");
+
+    // Read both counts twice with read_clears at 1
+    reg_write_word(ADDR_CONTROL, 32'd1);
+    read_twice(ADDR_FRAME_ERRORS, 37, 1'b1, "37 framing errors with read_clears at 1");
+    read_twice(ADDR_SATURATIONS, 64, 1'b1, "64 clips with read_clears at 1");
+
+    // Clear both by writes with read_clears at 1
+    push_misframed(5);
+    push_clips(IMPULSE, 2);
+    wait_channels_out();
+    reg_write_word(ADDR_FRAME_ERRORS, 32'd0);
+    reg_write_word(ADDR_SATURATIONS, 32'hffff_ffff);
+    expect_read(ADDR_FRAME_ERRORS, 32'd0, '1, "framing errors cleared by a write with read_clears at 1");
+    expect_read(ADDR_SATURATIONS, 32'd0, '1, "clips cleared by a write with read_clears at 1");
+    expect_read(ADDR_CONTROL, 32'd1, '1, "read_clears kept by the clearing writes");
+
+    // Read among events in nearly every cycle
+    read_among_errors(1'b0);
+    read_among_errors(1'b1);
+    read_among_clips(3);
+    read_among_clips(1);
+
+    // Read in the last cycle of a burst of two clips, then of one clip
+    clips_expected = 0;
+    read_clear_meets_clips(3);
+    read_clear_meets_clips(1);
+    read_clear_cut_by_register_reset();
+
+    // Fill to 65,280 with read_clears at 0, then read in the last cycle of a
+    // burst that takes the count to the limit
+    reg_write_word(ADDR_CONTROL, 32'd0);
+    clips_expected = 0;
+    repeat (510)
+      push_clips(IMPULSE, 3);
+    $display("FILL %0d frames queued towards a count of %0d at %0.1f ns", u_ddc.entries.size(), clips_expected, $realtime);
+    wait_channels_out();
+    expect_saturations(65280, "count after the fill");
+    reg_write_word(ADDR_CONTROL, 32'd1);
+    read_clear_meets_clips(3);
+    expect_saturations(0, "count cleared by the read of the restarted count");
+  endtask
+
+  // 14. Each reset in each core cycle of a clearing read of FRAME_ERRORS
+  int cuts_executed;
+  int cuts_kept;
+  int reads_completed;
+  int reads_repeated;
+  int reads_before_core_reset;
+  int reads_after_core_reset;
+
+  // Register reset from one core cycle after reg_req rises. The port may
+  // complete the read, or drop it before or after the core executed it,
+  // and the driver repeats it or not. The count left tells which.
+  task automatic read_clear_meets_register_reset(int offset, bit repeated);
+    int count;
+    int kept;
+    int left;
+    int cut_before;
+    int retries_before;
+    longint raised;
+    logic [31:0] data;
+    logic [31:0] remaining;
+    string outcome;
+    count = 1 + (13 * offset + 29 * int'(repeated)) % 63;
+    push_misframed(count);
+    wait_channels_out();
+    kept = u_model.errors_high;
+    check(kept == count && u_model.errors_low == count, $sformatf("model holds %0d to %0d framing errors, %0d sent",
+                                                                  u_model.errors_low, u_model.errors_high, count));
+
+    raised = u_reg.requests_raised;
+    cut_before = u_reg.cut_transfers;
+    retries_before = u_reg.retries;
+    u_reg.repeat_after_reset = repeated;
+    data = 'x;
+    fork
+      reg_read_word(ADDR_FRAME_ERRORS, data);
+      begin
+        while (u_reg.requests_raised == raised)
+          #0.5;
+        #(u_reg.request_time + offset * core_period + 1.0 - $realtime);
+        pulse_reset(1'b0, 1'b1);
+      end
+    join
+    u_reg.repeat_after_reset = 1'b1;
+
+    // First access after the reset, then read_clears
+    reg_read_word(ADDR_FRAME_ERRORS, remaining);
+    left = int'(remaining);
+    expect_read(ADDR_CONTROL, 32'd1, '1, $sformatf("read_clears kept by a register reset %0d core cycles into a clearing read", offset));
+    if (u_reg.cut_transfers != cut_before) begin
+      check(left == kept || left == 0, $sformatf("count %0d after a cut clearing read of %0d, expected one of both", left, kept));
+      outcome = left == kept ? "cut before the core executed it, count kept" : "cut after the core executed it, count lost";
+      if (left == kept)
+        cuts_kept++;
+      else
+        cuts_executed++;
+    end else if (u_reg.retries != retries_before) begin
+      check(data === 32'(kept) || data === 32'd0, $sformatf("repeated clearing read returned %0d, expected %0d or 0", data, kept));
+      check(left == 0, $sformatf("count %0d after a repeated clearing read", left));
+      outcome = data === 32'(kept) ? "repeated, the first request never executed" : "repeated after the core executed it, count lost";
+      if (data === 32'(kept))
+        cuts_kept++;
+      else
+        cuts_executed++;
+      reads_repeated++;
+    end else begin
+      check(data === 32'(kept) && left == 0, $sformatf("clearing read completed with %0d and left %0d, expected %0d and 0",
+                                                       data, left, kept));
+      outcome = "completed before the port was reset";
+      reads_completed++;
+    end
+    $display("SWEEP register reset %0d core cycles after reg_req, clearing read of %0d framing errors: %s",
+             offset, kept, outcome);
+  endtask
+
+  // Core reset from one core cycle after reg_req rises. The read completes
+  // with the count from before the reset, or is executed again once the core
+  // is back and then finds the count reset and read_clears at 0.
+  task automatic read_clear_meets_core_reset(int offset);
+    int count;
+    longint raised;
+    realtime ack_time;
+    realtime fell_before;
+    bit ack_in_reset;
+    bit completed_first;
+    logic [31:0] data;
+
+    // Load coefficients again after the core reset, and read with
+    // read_clears at 0 as in release 1.2
+    load_set(SET_RANDOM_A, 128, 1'b0);
+    reg_write_word(ADDR_SWAP, 32'd1);
+    expect_read(ADDR_SWAP, 32'd1, '1, "swap to bank 1 taken after the core reset");
+    count = 1 + (17 * offset) % 63;
+    push_misframed(count);
+    wait_channels_out();
+    read_twice(ADDR_FRAME_ERRORS, count, 1'b0, "framing errors after a core reset");
+    reg_write_word(ADDR_CONTROL, 32'd1);
+
+    raised = u_reg.requests_raised;
+    fell_before = core_reset_fell;
+    ack_time = -1.0;
+    ack_in_reset = 1'b0;
+    data = 'x;
+    fork
+      reg_read_word(ADDR_FRAME_ERRORS, data);
+      begin
+        while (u_reg.requests_raised == raised)
+          #0.5;
+        #(u_reg.request_time + offset * core_period + 1.0 - $realtime);
+        pulse_reset(1'b1, 1'b0);
+      end
+      begin
+        @(posedge reg_ack);
+        ack_time = $realtime;
+        ack_in_reset = u_reg.core_down;
+      end
+    join
+    check(core_reset_fell != fell_before, "core reset pulsed in the trial");
+    completed_first = ack_in_reset || ack_time < core_reset_fell;
+    check(data === (completed_first ? 32'(count) : 32'd0),
+          $sformatf("clearing read returned %0d with reg_ack at %0.1f ns, core_rst_n low at %0.1f ns, expected %0d",
+                    data, ack_time, core_reset_fell, completed_first ? count : 0));
+    expect_read(ADDR_CONTROL, 32'd0, '1, $sformatf("read_clears cleared by a core reset %0d core cycles into a clearing read", offset));
+    expect_read(ADDR_FRAME_ERRORS, 32'd0, '1, "framing errors cleared by the core reset");
+    if (completed_first)
+      reads_before_core_reset++;
+    else
+      reads_after_core_reset++;
+    $display("SWEEP core reset %0d core cycles after reg_req, clearing read of %0d framing errors: %s",
+             offset, count, completed_first ? "completed with the count from before the reset" : "executed again after the reset, count 0");
+  endtask
+
+  task automatic test_read_clear_resets();
+    int sweep_cycles;
+    power_up();
+    core_cycles(300);
+    load_set(SET_RANDOM_A);
+    reg_write_word(ADDR_SWAP, 32'd1);
+    expect_read(ADDR_SWAP, 32'd1, '1, "swap to bank 1 taken with the input idle");
+    reg_write_word(ADDR_CONTROL, 32'd1);
+    cuts_executed = 0;
+    cuts_kept = 0;
+    reads_completed = 0;
+    reads_repeated = 0;
+    reads_before_core_reset = 0;
+    reads_after_core_reset = 0;
+
+    // One core cycle steps over a transfer of about eight reg_clk cycles
+    sweep_cycles = int'($ceil(8.0 * reg_period / core_period));
+    for (int repeated = 0; repeated < 2; repeated++)
+      for (int offset = 0; offset < sweep_cycles; offset++)
+        read_clear_meets_register_reset(offset, repeated);
+    pulse_reset(1'b1, 1'b0);
+    expect_read(ADDR_CONTROL, 32'd0, '1, "read_clears cleared by a core reset");
+    for (int offset = 0; offset < sweep_cycles; offset++)
+      read_clear_meets_core_reset(offset);
+    $display("SWEEP %0d register resets: %0d reads completed, %0d repeated, %0d counts lost and %0d kept by a cut read",
+             2 * sweep_cycles, reads_completed, reads_repeated, cuts_executed, cuts_kept);
+    $display("SWEEP %0d core resets: %0d reads completed before the reset, %0d executed again after it",
+             sweep_cycles, reads_before_core_reset, reads_after_core_reset);
+    check(reads_before_core_reset > 0 && reads_after_core_reset > 0, "core resets on both sides of the read");
+    check(reads_completed > 0 && cuts_executed > 0, "register resets on both sides of reg_ack");
+  endtask
+
   // Drain the stream and the pipeline, then report
   task automatic finish_run();
     int errors;
@@ -1576,9 +2076,45 @@
     $finish;
   endtask
 
+  // Tests of a comma-separated list run one after another, each from both
+  // resets as at power-up
+  task automatic restart(string name);
+    stop_traffic();
+    wait_channels_out();
+    step_clear_of_edges(0.0);
+    $display("RESTART core_rst_n and reg_rst_n low at %0.1f ns for test %s", $realtime, name);
+    core_rst_n = 1'b0;
+    reg_rst_n = 1'b0;
+  endtask
+
+  task automatic run_test(string name);
+    case (name)
+      "workload": test_workload();
+      "gaps": test_gaps();
+      "framing": test_framing();
+      "coefficients": test_coefficients();
+      "core_reset": test_core_reset();
+      "reg_reset": test_reg_reset();
+      "reset_sweep": test_reset_sweep();
+      "power_up": test_power_up();
+      "full_scale": test_full_scale();
+      "registers": test_registers();
+      "random": test_random();
+      "vectors": test_vectors();
+      "read_clear": test_read_clear();
+      "read_clear_resets": test_read_clear_resets();
+      default: begin
+        $display("MISMATCH unknown test %s", name);
+        check_failures++;
+      end
+    endcase
+  endtask
+
   // Clocks, settings and the test
   initial begin
     real watchdog_us;
+    string tests [$];
+    int start;
     core_rst_n = 1'b0;
     reg_rst_n = 1'b0;
     test_mode = 1'b0;
@@ -1625,8 +2161,16 @@
       end
     join_none
 
-    // Start the watchdog on simulated time
-    watchdog_us = test_name == "vectors" ? 1200.0 : 600.0;
+    // Start the watchdog on simulated time, from the tests of the list
+    watchdog_us = 0.0;
+    start = 0;
+    for (int n = 0; n <= test_name.len(); n++)
+      if (n == test_name.len() || test_name[n] == ",") begin
+        tests.push_back(test_name.substr(start, n - 1));
+        start = n + 1;
+      end
+    foreach (tests[n])
+      watchdog_us += tests[n] == "vectors" ? 1200.0 : tests[n] == "read_clear_resets" ? 5000.0 : 600.0;
     fork
       begin
         #(watchdog_us * 1000.0);
@@ -1636,24 +2180,11 @@
       end
     join_none
 
-    case (test_name)
-      "workload": test_workload();
-      "gaps": test_gaps();
-      "framing": test_framing();
-      "coefficients": test_coefficients();
-      "core_reset": test_core_reset();
-      "reg_reset": test_reg_reset();
-      "reset_sweep": test_reset_sweep();
-      "power_up": test_power_up();
-      "full_scale": test_full_scale();
-      "registers": test_registers();
-      "random": test_random();
-      "vectors": test_vectors();
-      default: begin
-        $display("MISMATCH unknown test %s", test_name);
-        check_failures++;
-      end
-    endcase
+    foreach (tests[n]) begin
+      if (n > 0)
+        restart(tests[n]);
+      run_test(tests[n]);
+    end
     finish_run();
   end
 

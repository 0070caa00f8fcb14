// Pass-through stimulus and check

`timescale 1ns/1ps

module pfb_pass_check
  import pfb_ref_pkg::*;
(
  input  logic         core_clk,
  output logic         pass_in_valid,
  output logic [1:0]   pass_in_side,
  output logic [127:0] pass_in_data,
  input  logic         pass_out_valid,
  input  logic [1:0]   pass_out_side,
  input  logic [127:0] pass_out_data
);

  localparam int DEPTH = 8;
  localparam int PRINT_LIMIT = 8;

  logic [130:0] driven [DEPTH];
  int unsigned  seed;
  int unsigned  state;
  longint       cycle;
  longint       words_checked;
  int           mismatches;
  longint       delay_misses [5];
  longint       first_mismatch_cycle;

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    state = seed_state(seed, 23);
    cycle = 0;
    words_checked = 0;
    mismatches = 0;
    first_mismatch_cycle = -1;
    for (int delay = 0; delay < 5; delay++)
      delay_misses[delay] = 0;
    for (int slot = 0; slot < DEPTH; slot++)
      driven[slot] = '0;
    drive(0);
  end

  function automatic int unsigned random_word();
    state = next_state(state);
    return state;
  endfunction

  // Random word, with all-zero and all-one words now and then
  function automatic void drive(longint slot);
    logic [130:0] word;
    int unsigned kind;
    for (int part = 0; part < 4; part++)
      word[part * 32 +: 32] = random_word();
    word[130:128] = 3'(random_word());
    kind = random_word() % 16;
    if (kind == 0)
      word = '0;
    else if (kind == 1)
      word = '1;
    word[130] = kind < 12 ? 1'b1 : word[130];
    driven[slot % DEPTH] = word;
    {pass_in_valid, pass_in_side, pass_in_data} = word;
  endfunction

  // Outputs of cycle c must carry the word driven in cycle c - 2
  function automatic void check_cycle();
    logic [130:0] seen;
    cycle++;
    seen = {pass_out_valid, pass_out_side, pass_out_data};
    for (int delay = 1; delay <= 4; delay++)
      if (cycle >= 6 && seen !== driven[(cycle - delay) % DEPTH])
        delay_misses[delay] = delay_misses[delay] + 1;
    if (cycle >= 2) begin
      words_checked++;
      if (seen !== driven[(cycle - 2) % DEPTH]) begin
        mismatches++;
        if (first_mismatch_cycle < 0)
          first_mismatch_cycle = cycle;
        if (mismatches <= PRINT_LIMIT)
          $display("MISMATCH cycle %0d (%0.1f ns): pass-through out valid %b side %b data %h, driven two cycles earlier valid %b side %b data %h",
                   cycle, $realtime, pass_out_valid, pass_out_side, pass_out_data,
                   driven[(cycle - 2) % DEPTH][130], driven[(cycle - 2) % DEPTH][129:128],
                   driven[(cycle - 2) % DEPTH][127:0]);
      end
    end
    drive(cycle);
  endfunction

  // A clock that starts from x gives a falling edge at time zero, which is not a cycle
  always @(negedge core_clk)
    if ($realtime > 0.0)
      check_cycle();

  // Delay that every word followed, or the closest one
  function automatic int measured_delay();
    int best;
    best = 1;
    for (int delay = 2; delay <= 4; delay++)
      if (delay_misses[delay] < delay_misses[best])
        best = delay;
    return best;
  endfunction

endmodule

// Down-converter stream driver

`timescale 1ns/1ps

module pfb_ddc_driver
  import pfb_ref_pkg::*;
(
  input  logic       core_clk,
  output logic       ddc_valid,
  output logic       ddc_first,
  output logic [4:0] ddc_input,
  output logic [7:0] ddc_i,
  output logic [7:0] ddc_q
);

  // Queued work: one sample, idle cycles, a whole frame or a word held as given
  localparam int ENTRY_SAMPLE = 0;
  localparam int ENTRY_IDLE = 1;
  localparam int ENTRY_FRAME = 2;
  localparam int ENTRY_WORD = 3;

  typedef struct packed {
    logic [1:0]  entry;
    logic        first;
    logic [4:0]  input_number;
    logic [7:0]  i;
    logic [7:0]  q;
    logic        valid;
    logic [31:0] count;
    logic [3:0]  kind;
    logic [7:0]  gap_percent;
    logic [7:0]  misplaced_first;
    logic [7:0]  misplaced_second;
    logic        random_later_inputs;
    logic [7:0]  parameter_value;
  } entry_t;

  typedef struct packed {
    logic       valid;
    logic       given;
    logic       start;
    logic       first;
    logic [4:0] input_number;
    logic [7:0] i;
    logic [7:0] q;
  } item_t;

  entry_t      entries [$];
  item_t       items [$];
  int unsigned seed;
  int unsigned junk_state;
  int unsigned sample_state;
  longint      samples_driven;
  longint      frames_started;
  logic [4:0]  last_frame_input;

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    junk_state = seed_state(seed, 11);
    sample_state = seed_state(seed, 13);
    samples_driven = 0;
    frames_started = 0;
    last_frame_input = '0;
    ddc_valid = 1'b0;
    ddc_first = 1'b0;
    ddc_input = '0;
    ddc_i = '0;
    ddc_q = '0;
  end

  function automatic int unsigned sample_random();
    sample_state = next_state(sample_state);
    return sample_state;
  endfunction

  function automatic int unsigned junk_random();
    junk_state = next_state(junk_state);
    return junk_state;
  endfunction

  function automatic void push_sample(bit first, logic [4:0] input_number, logic [7:0] i, logic [7:0] q);
    entry_t entry;
    entry = '0;
    entry.entry = ENTRY_SAMPLE;
    entry.first = first;
    entry.input_number = input_number;
    entry.i = i;
    entry.q = q;
    entries.push_back(entry);
  endfunction

  function automatic void push_idle(int cycles);
    entry_t entry;
    entry = '0;
    entry.entry = ENTRY_IDLE;
    entry.count = 32'(cycles);
    entries.push_back(entry);
  endfunction

  // Every field as given, also while ddc_valid is low
  function automatic void push_word(bit valid, bit first, logic [4:0] input_number, logic [7:0] i,
                                    logic [7:0] q, int unsigned cycles);
    entry_t entry;
    entry = '0;
    entry.entry = ENTRY_WORD;
    entry.valid = valid;
    entry.first = first;
    entry.input_number = input_number;
    entry.i = i;
    entry.q = q;
    entry.count = cycles;
    entries.push_back(entry);
  endfunction

  // A frame; misplaced indices raise ddc_first away from index 0 (255: none)
  function automatic void push_frame(int input_number, int kind, int gap_percent, int misplaced_first,
                                     int misplaced_second, bit random_later_inputs, int parameter_value);
    entry_t entry;
    entry = '0;
    entry.entry = ENTRY_FRAME;
    entry.input_number = 5'(input_number);
    entry.kind = 4'(kind);
    entry.gap_percent = 8'(gap_percent);
    entry.misplaced_first = misplaced_first < 0 ? 8'd255 : 8'(misplaced_first);
    entry.misplaced_second = misplaced_second < 0 ? 8'd255 : 8'(misplaced_second);
    entry.random_later_inputs = random_later_inputs;
    entry.parameter_value = 8'(parameter_value);
    entries.push_back(entry);
  endfunction

  function automatic bit idle();
    return items.size() == 0 && entries.size() == 0;
  endfunction

  function automatic int queued();
    return items.size() + 64 * entries.size();
  endfunction

  // Sample of one branch
  function automatic logic [15:0] sample(int kind, int branch, int parameter_value);
    logic [7:0] i;
    logic [7:0] q;
    int unsigned r;
    real angle;
    r = sample_random();
    case (kind)
      FULL_NEGATIVE: begin
        i = 8'h80;
        q = 8'h80;
      end
      FULL_RANDOM: begin
        i = r[0] ? 8'h80 : 8'h7f;
        q = r[1] ? 8'h80 : 8'h7f;
      end
      ALTERNATING: begin
        i = branch[0] ? 8'h7f : 8'h80;
        q = branch[1] ? 8'h80 : 8'h7f;
      end
      TONE: begin
        angle = 2.0 * 3.14159265358979 * branch * parameter_value / 64.0;
        i = $cos(angle) >= 0.0 ? 8'h80 : 8'h7f;
        q = $sin(angle) >= 0.0 ? 8'h80 : 8'h7f;
      end
      // The parameter selects the components that carry -128, bit 0 for I
      // and bit 1 for Q, at branch 0 alone or on every branch
      IMPULSE, CONSTANT: begin
        i = (parameter_value[0] && (kind == CONSTANT || branch == 0)) ? 8'h80 : 8'h00;
        q = (parameter_value[1] && (kind == CONSTANT || branch == 0)) ? 8'h80 : 8'h00;
      end
      // The parameter is the sample of branch 0, in I and Q alike
      PULSE: begin
        i = branch == 0 ? 8'(parameter_value) : 8'h00;
        q = i;
      end
      default: begin
        i = r[7:0];
        q = r[15:8];
      end
    endcase
    return {i, q};
  endfunction

  // Expand the next entry into cycles
  function automatic void expand(entry_t entry);
    logic [15:0] value;
    logic [4:0] input_field;
    int unsigned r;
    if (entry.entry == ENTRY_SAMPLE)
      items.push_back({1'b1, 1'b0, entry.first, entry.first, entry.input_number, entry.i, entry.q});
    else if (entry.entry == ENTRY_IDLE)
      for (longint n = 0; n < longint'(entry.count); n++)
        items.push_back('0);
    else if (entry.entry == ENTRY_WORD)
      for (longint n = 0; n < longint'(entry.count); n++)
        items.push_back({entry.valid, 1'b1, 1'b0, entry.first, entry.input_number, entry.i, entry.q});
    else
      for (int branch = 0; branch < 64; branch++) begin
        r = sample_random();
        while (entry.gap_percent > 0 && r % 100 < entry.gap_percent) begin
          for (int n = 0; n <= int'(r[9:8]); n++)
            items.push_back('0);
          r = sample_random();
        end
        value = sample(int'(entry.kind), branch, int'(entry.parameter_value));
        input_field = entry.input_number;
        if (branch != 0 && entry.random_later_inputs)
          input_field = r[20:16];
        items.push_back({1'b1, 1'b0, branch == 0, branch == 0 || branch == int'(entry.misplaced_first)
                         || branch == int'(entry.misplaced_second),
                         input_field, value[15:8], value[7:0]});
      end
  endfunction

  // Drive one item a cycle on the falling edge; idle cycles carry junk unless given
  function automatic void drive_cycle();
    item_t item;
    int unsigned junk;
    while (items.size() == 0 && entries.size() > 0)
      expand(entries.pop_front());
    if (items.size() > 0)
      item = items.pop_front();
    else
      item = '0;
    if (item.given) begin
      ddc_valid = item.valid;
      ddc_first = item.first;
      ddc_input = item.input_number;
      ddc_i = item.i;
      ddc_q = item.q;
    end else if (item.valid) begin
      ddc_valid = 1'b1;
      ddc_first = item.first;
      ddc_input = item.input_number;
      ddc_i = item.i;
      ddc_q = item.q;
      samples_driven++;
      if (item.start) begin
        frames_started++;
        last_frame_input = item.input_number;
      end
    end else begin
      junk = junk_random();
      ddc_valid = 1'b0;
      ddc_first = junk[0];
      ddc_input = junk[5:1];
      ddc_i = junk[13:6];
      ddc_q = junk[21:14];
    end
  endfunction

  // A clock that starts from x gives a falling edge at time zero, which is not a cycle
  always @(negedge core_clk)
    if ($realtime > 0.0)
      drive_cycle();

endmodule

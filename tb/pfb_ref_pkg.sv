// Channelizer reference arithmetic

`timescale 1ns/1ps

package pfb_ref_pkg;

  // Taps per branch of the level under test
`ifdef PFB_TAPS
  localparam int TAPS = `PFB_TAPS;
`else
  localparam int TAPS = 4;
`endif

  // Register map
  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_SWAP = 8'h01;
  localparam logic [7:0] ADDR_SHIFT = 8'h02;
  localparam logic [7:0] ADDR_STATUS = 8'h03;
  localparam logic [7:0] ADDR_FRAME_ERRORS = 8'h04;
  localparam logic [7:0] ADDR_SATURATIONS = 8'h05;
  localparam logic [7:0] ADDR_CONTROL = 8'h06;
  localparam logic [7:0] ADDR_COEF = 8'h80;
  localparam logic [31:0] ID_VALUE = TAPS == 3 ? 32'h5046_3310 : 32'h5046_4213;

  // Status bits
  localparam int ST_ACTIVE_BANK = 0;
  localparam int ST_SWAP_PENDING = 1;
  localparam int ST_CLEAR_BUSY = 2;
  localparam int ST_WAITING = 3;
  localparam int ST_ALIGNED = 4;
  localparam int ST_FRAMING_ERROR = 5;
  localparam int ST_SATURATION = 6;
  localparam int ST_DROPPED_WRITE = 7;
  localparam int ST_SWAP_REFUSED = 8;
  localparam int ST_BANK0_LOADED = 9;
  localparam int ST_BANK1_LOADED = 10;
  localparam int ST_SHIFT_PENDING = 11;

  // Sample kinds of the stimulus
  localparam int RANDOM = 0;
  localparam int FULL_NEGATIVE = 1;
  localparam int FULL_RANDOM = 2;
  localparam int ALTERNATING = 3;
  localparam int TONE = 4;
  localparam int IMPULSE = 5;
  localparam int CONSTANT = 6;
  localparam int PULSE = 7;

  // Pipeline figures
  localparam int LATENCY = 21;
  localparam int CLEAR_CYCLES = 256;

  // Vector files of the reference model for this tap count
  localparam logic [63:0] VECTOR_TAG = TAPS == 3 ? 64'h5046_3356_0000_0002 : 64'h5046_4256_0000_0002;
  localparam string VECTOR_SUFFIX = TAPS == 3 ? "_t3" : "";

  // Window word as stored. With three taps, bits 31:16 of an odd word hold
  // no coefficient and read as zero.
  function automatic logic [31:0] window_word(logic [6:0] word, logic [31:0] data);
    if (TAPS == 3 && word[0])
      return {16'b0, data[15:0]};
    return data;
  endfunction

  // Stimulus random numbers, identical in every simulator
  function automatic int unsigned next_state(int unsigned state);
    int unsigned value;
    value = state;
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    if (value == 0)
      value = 32'h2545_f491;
    return value;
  endfunction

  function automatic int unsigned seed_state(int unsigned seed, int unsigned stream);
    int unsigned state;
    state = (seed * 32'h9e37_79b9) ^ (stream * 32'h85eb_ca6b) ^ 32'h27d4_eb2f;
    repeat (4)
      state = next_state(state);
    return state;
  endfunction

  function automatic logic [5:0] bit_reverse(logic [5:0] value);
    logic [5:0] result;
    for (int n = 0; n < 6; n++)
      result[n] = value[5 - n];
    return result;
  endfunction

  // Twiddle C(e) and S(e), rounded to the nearest integer
  function automatic longint round_real(real value);
    if (value >= 0.0)
      return longint'($floor(value + 0.5));
    return -longint'($floor(-value + 0.5));
  endfunction

  function automatic longint twiddle_cos(int e);
    return round_real(16384.0 * $cos(2.0 * 3.14159265358979323846 * e / 64.0));
  endfunction

  function automatic longint twiddle_sin(int e);
    return round_real(16384.0 * $sin(2.0 * 3.14159265358979323846 * e / 64.0));
  endfunction

  // MAC of one component, rounded to the FFT input. x3 and h3 take part
  // only with four taps.
  function automatic int mac(logic [63:0] coef, logic [7:0] x0, logic [7:0] x1,
                             logic [7:0] x2, logic [7:0] x3);
    longint acc;
    acc = longint'($signed(coef[15:0])) * longint'($signed(x0))
        + longint'($signed(coef[31:16])) * longint'($signed(x1))
        + longint'($signed(coef[47:32])) * longint'($signed(x2));
    if (TAPS == 4)
      acc += longint'($signed(coef[63:48])) * longint'($signed(x3));
    return int'((acc + 128) >>> 8);
  endfunction

  // Output rounding and saturation of one component
  function automatic int scale_output(longint value, int shift, output bit clipped);
    longint rounded;
    rounded = value;
    if (shift > 0)
      rounded = (value + (longint'(1) << (shift - 1))) >>> shift;
    clipped = 1'b0;
    if (rounded > 2047) begin
      rounded = 2047;
      clipped = 1'b1;
    end
    if (rounded < -2048) begin
      rounded = -2048;
      clipped = 1'b1;
    end
    return int'(rounded);
  endfunction

endpackage

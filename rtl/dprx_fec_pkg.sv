// GF(2^10) arithmetic and beat layout of the RS(198,194) FEC frame

package dprx_fec_pkg;

  localparam int SYMBOL_BITS = 10;
  localparam int BEAT_BITS = 128;
  localparam int PHASES = 5;
  localparam int SLOTS = 7;

  // Field polynomials without their leading terms: x^10 + x^3 + 1 and, for the
  // subfield of the inverter, x^5 + x^2 + 1
  localparam logic [9:0] FIELD_REDUCE = 10'h009;
  localparam logic [4:0] SUBFIELD_REDUCE = 5'h05;

  // Place of a locator's symbol: stored is set for a symbol of a data beat
  typedef struct packed {
    logic       valid;
    logic       stored;
    logic [4:0] beat;
    logic [2:0] slot;
    logic       straddle;
  } locator_t;

  // Correction of one symbol
  typedef struct packed {
    logic       enable;
    logic [9:0] value;
    logic [4:0] beat;
    logic [2:0] slot;
    logic       straddle;
  } error_t;

  // Field arithmetic

  function automatic logic [9:0] gf_times_alpha(input logic [9:0] value);
    return {value[8:0], 1'b0} ^ (value[9] ? FIELD_REDUCE : 10'h000);
  endfunction

  function automatic logic [9:0] gf_times_alpha_power(input logic [9:0] value, input int exponent);
    logic [9:0] product;
    product = value;
    for (int step = 0; step < exponent; step++) begin
      product = gf_times_alpha(product);
    end
    return product;
  endfunction

  function automatic logic [9:0] gf_mul(input logic [9:0] left, input logic [9:0] right);
    logic [9:0] product;
    product = '0;
    for (int bit_index = 0; bit_index < SYMBOL_BITS; bit_index++) begin
      if (right[bit_index]) begin
        product ^= gf_times_alpha_power(left, bit_index);
      end
    end
    return product;
  endfunction

  function automatic logic [9:0] gf_square(input logic [9:0] value);
    logic [9:0] square;
    square = '0;
    for (int bit_index = 0; bit_index < SYMBOL_BITS; bit_index++) begin
      if (value[bit_index]) begin
        square ^= gf_times_alpha_power(10'h001, 2 * bit_index);
      end
    end
    return square;
  endfunction

  function automatic logic [9:0] gf_linear(input logic [99:0] columns, input logic [9:0] value);
    logic [9:0] image;
    image = '0;
    for (int bit_index = 0; bit_index < SYMBOL_BITS; bit_index++) begin
      if (value[bit_index]) begin
        image ^= columns[SYMBOL_BITS*bit_index +: SYMBOL_BITS];
      end
    end
    return image;
  endfunction

  function automatic logic [4:0] subfield_mul(input logic [4:0] left, input logic [4:0] right);
    logic [4:0] product;
    logic [4:0] shifted;
    product = '0;
    shifted = left;
    for (int bit_index = 0; bit_index < 5; bit_index++) begin
      if (right[bit_index]) begin
        product ^= shifted;
      end
      shifted = {shifted[3:0], 1'b0} ^ (shifted[4] ? SUBFIELD_REDUCE : 5'h00);
    end
    return product;
  endfunction

  // Beat layout
  //
  // Beats repeat their symbol layout every five beats (640 bits, 32 symbols of each
  // codeword). The syndrome unit cuts each beat into whole symbol pairs (codeword A in
  // the low 10 bits of a pair), carrying the cut-off bits of a pair to the next beat.

  function automatic int carry_bits(input int phase);
    return (BEAT_BITS * phase) % (2 * SYMBOL_BITS);
  endfunction

  function automatic int pairs_in_beat(input int phase);
    return (BEAT_BITS + carry_bits(phase)) / (2 * SYMBOL_BITS);
  endfunction

  // Carry and beat bits of a phase start at window bit 20 for six pairs and at 0 for seven
  function automatic int window_source(input int phase, input int window_bit);
    return window_bit - 2 * SYMBOL_BITS * (SLOTS - pairs_in_beat(phase));
  endfunction

  // A slot numbers the symbols of one codeword that touch a beat, from 0 for the one
  // holding the lowest beat bit. A symbol that straddles two beats is the last slot of
  // the first beat and slot 0 of the second.

  function automatic int first_position(input int phase, input int codeword);
    int symbol;
    symbol = (BEAT_BITS * phase) / SYMBOL_BITS;
    if (symbol % 2 != codeword) begin
      symbol++;
    end
    return symbol / 2;
  endfunction

  function automatic int bit_codeword(input int phase, input int beat_bit);
    return ((BEAT_BITS * phase + beat_bit) / SYMBOL_BITS) % 2;
  endfunction

  function automatic int bit_slot(input int phase, input int beat_bit);
    int symbol;
    symbol = (BEAT_BITS * phase + beat_bit) / SYMBOL_BITS;
    return symbol / 2 - first_position(phase, symbol % 2);
  endfunction

  function automatic int bit_in_symbol(input int phase, input int beat_bit);
    return (BEAT_BITS * phase + beat_bit) % SYMBOL_BITS;
  endfunction

endpackage

// Correction mask of one read-back data beat, XORed into the beat

module dprx_fec_correct
  import dprx_fec_pkg::*;
(
  input  error_t [1:0]   error_a,
  input  error_t [1:0]   error_b,
  input  logic [4:0]     beat,
  input  logic [4:0]     previous_beat,
  input  logic [19:0]    beat_phase,
  input  logic [127:0]   data_in,
  output logic [127:0]   data_out
);

  // Value of slot s of codeword c in bits 70c+10s+9 to 70c+10s
  logic [2*SLOTS*SYMBOL_BITS-1:0] slot_value;
  logic [127:0]                   mask;

  // Error values by slot
  // A straddling symbol returns as slot 0 of the beat after its own. The beats are
  // arguments rather than ports read inside, so that every simulator updates the
  // continuous assignment below when they change.

  function automatic logic [SLOTS*SYMBOL_BITS-1:0] place(input error_t error, input logic [4:0] this_beat,
                                                         input logic [4:0] last_beat);
    logic [SLOTS*SYMBOL_BITS-1:0] values;
    values = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (error.enable && error.beat == this_beat && error.slot == 3'(slot)) begin
        values[SYMBOL_BITS*slot +: SYMBOL_BITS] = error.value;
      end
    end
    if (error.enable && error.straddle && error.beat == last_beat) begin
      values[SYMBOL_BITS-1:0] |= error.value;
    end
    return values;
  endfunction

  assign slot_value = {place(error_b[1], beat, previous_beat) | place(error_b[0], beat, previous_beat),
                       place(error_a[1], beat, previous_beat) | place(error_a[0], beat, previous_beat)};

  // Slot values to beat bits
  // Bits 5k+4 to 5k of beat_phase are a copy of the phase for mask bits 32k+31 to 32k.

  always_comb begin
    mask = '0;
    for (int phase = 0; phase < PHASES; phase++) begin
      for (int beat_bit = 0; beat_bit < BEAT_BITS; beat_bit++) begin
        mask[beat_bit] |= beat_phase[5*(beat_bit/32)+phase]
          & slot_value[SLOTS*SYMBOL_BITS*bit_codeword(phase, beat_bit)
                       + SYMBOL_BITS*bit_slot(phase, beat_bit) + bit_in_symbol(phase, beat_bit)];
      end
    end
  end

  assign data_out = data_in ^ mask;

endmodule

// Correction mask of one read-back data beat, XORed into the beat

module dprx_fec_correct
  import dprx_fec_pkg::*;
(
  input  error_t [1:0]   error_a,
  input  error_t [1:0]   error_b,
  input  logic [4:0]     beat,
  input  logic [4:0]     previous_beat,
  input  logic [3:0][4:0] beat_phase,
  input  logic [127:0]   data_in,
  output logic [127:0]   data_out
);

  error_t [1:0][1:0]           error;
  logic [1:0][SLOTS-1:0][9:0]  slot_value;
  logic [127:0]                mask;

  assign error = {error_b, error_a};

  // Error values by codeword and slot
  // A straddling symbol returns as slot 0 of the beat after its own.

  always_comb begin
    slot_value = '0;
    for (int codeword = 0; codeword < 2; codeword++) begin
      for (int index = 0; index < 2; index++) begin
        automatic error_t item = error[codeword][index];
        for (int slot = 0; slot < SLOTS; slot++) begin
          if (item.enable && item.beat == beat && item.slot == 3'(slot)) begin
            slot_value[codeword][slot] |= item.value;
          end
        end
        if (item.enable && item.straddle && item.beat == previous_beat) begin
          slot_value[codeword][0] |= item.value;
        end
      end
    end
  end

  // Slot values to beat bits

  always_comb begin
    mask = '0;
    for (int phase = 0; phase < PHASES; phase++) begin
      for (int beat_bit = 0; beat_bit < BEAT_BITS; beat_bit++) begin
        mask[beat_bit] |= beat_phase[beat_bit / 32][phase]
          & slot_value[bit_codeword(phase, beat_bit)][bit_slot(phase, beat_bit)][bit_in_symbol(phase, beat_bit)];
      end
    end
  end

  assign data_out = data_in ^ mask;

endmodule

// Syndromes S0 to S3 of both codewords of an FEC frame, one beat per cycle.
//
// Each beat is cut into whole symbol pairs: the pair bits left over from the previous
// beat come first, and the bits of a pair that the beat does not complete wait in
// carry for the next one. A beat completes six or seven pairs, so every syndrome
// advances by Horner's rule over six or seven positions. Six pairs enter slots 1 to 6
// of the weighted sum, with slot 0 empty, so the weights stay fixed. The parity beat's
// step also goes into the syndrome outputs, which hold until the next frame closes.

module dprx_fec_syndrome
  import dprx_fec_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         restart,
  input  logic         beat_valid,
  input  logic         beat_advance,
  input  logic         beat_close,
  input  logic [127:0] beat_data,
  output logic [3:0][9:0] syndrome_a,
  output logic [3:0][9:0] syndrome_b
);

  localparam int WINDOW_BITS = 2 * SYMBOL_BITS * SLOTS;
  localparam int COPIES = 5;
  localparam int COPY_BITS = WINDOW_BITS / (COPIES - 1);

  logic [COPIES-1:0][4:0] beat_phase;
  logic                   beat_first;
  logic [15:0]            carry;
  logic [15:0]            carry_next;
  logic [WINDOW_BITS-1:0] window;
  logic                   seven_pairs;
  logic [3:0][9:0]        weighted_a;
  logic [3:0][9:0]        weighted_b;
  logic [3:0][9:0]        sum_a;
  logic [3:0][9:0]        sum_b;
  logic [3:0][9:0]        step_a;
  logic [3:0][9:0]        step_b;

  // Beat phase
  // The phase is kept in five identical rings, four for quarters of the pair window
  // and one for the carry and the Horner step, to keep the fanout of each near 35.

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_phase <= {COPIES{5'b00001}};
      beat_first <= 1'b1;
    end else if (restart || beat_close) begin
      beat_phase <= {COPIES{5'b00001}};
      beat_first <= 1'b1;
    end else if (beat_advance) begin
      for (int copy = 0; copy < COPIES; copy++) begin
        beat_phase[copy] <= {beat_phase[copy][3:0], beat_phase[copy][4]};
      end
      beat_first <= 1'b0;
    end
  end

  // Pair window, right-aligned to slot 6

  always_comb begin
    window = '0;
    for (int phase = 0; phase < PHASES; phase++) begin
      for (int window_bit = 0; window_bit < WINDOW_BITS; window_bit++) begin
        automatic int source = window_bit - 2 * SYMBOL_BITS * (SLOTS - pairs_in_beat(phase));
        automatic logic selected = beat_phase[window_bit / COPY_BITS][phase];
        if (source >= carry_bits(phase)) begin
          window[window_bit] |= selected & beat_data[source - carry_bits(phase)];
        end else if (source >= 0) begin
          window[window_bit] |= selected & carry[source];
        end
      end
    end
  end

  always_comb begin
    carry_next = '0;
    for (int phase = 0; phase < PHASES; phase++) begin
      for (int carry_bit = 0; carry_bit < carry_bits((phase + 1) % PHASES); carry_bit++) begin
        carry_next[carry_bit] |= beat_phase[COPIES-1][phase] & beat_data[BEAT_BITS - carry_bits((phase + 1) % PHASES) + carry_bit];
      end
    end
  end

  assign seven_pairs = beat_phase[COPIES-1][2] | beat_phase[COPIES-1][4];

  // Weighted sums of the window

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      weighted_a[j] = '0;
      weighted_b[j] = '0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        weighted_a[j] ^= gf_times_alpha_power(window[2*SYMBOL_BITS*slot +: SYMBOL_BITS], j * (SLOTS - 1 - slot));
        weighted_b[j] ^= gf_times_alpha_power(window[2*SYMBOL_BITS*slot+SYMBOL_BITS +: SYMBOL_BITS], j * (SLOTS - 1 - slot));
      end
    end
  end

  // Horner step
  // Any beat present is accumulated, because a control beat or one before the first
  // LL-CP only leaves values that the next first beat overwrites.

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      if (beat_first) begin
        step_a[j] = '0;
        step_b[j] = '0;
      end else if (seven_pairs) begin
        step_a[j] = gf_times_alpha_power(sum_a[j], 7 * j);
        step_b[j] = gf_times_alpha_power(sum_b[j], 7 * j);
      end else begin
        step_a[j] = gf_times_alpha_power(sum_a[j], 6 * j);
        step_b[j] = gf_times_alpha_power(sum_b[j], 6 * j);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      carry <= carry_next;
      sum_a <= step_a ^ weighted_a;
      sum_b <= step_b ^ weighted_b;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_close) begin
      syndrome_a <= step_a ^ weighted_a;
      syndrome_b <= step_b ^ weighted_b;
    end
  end

endmodule

// Syndromes S0 to S3 of both codewords, accumulated one beat per cycle. Each beat is cut
// into whole symbol pairs, with the bits of an unfinished pair carried to the next beat,
// so a beat completes six or seven pairs and every syndrome advances by Horner's rule
// over that many positions. Six pairs go into slots 1 to 6 of the weighted sum and
// leave slot 0 empty, so the weights are the same for every beat. The parity beat's
// step also loads the syndrome outputs, which then hold until the next frame closes.

module dprx_fec_syndrome
  import dprx_fec_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         beat_arriving,
  input  logic         restart,
  input  logic         beat_advance,
  input  logic         beat_close,
  input  logic [127:0] beat_data,
  output logic [3:0][9:0] syndrome_a,
  output logic [3:0][9:0] syndrome_b
);

  localparam int WINDOW_BITS = 2 * SYMBOL_BITS * SLOTS;
  localparam int GROUPS = 4;
  localparam int GROUP_BITS = WINDOW_BITS / GROUPS;

  // One-hot phases of the copies, copy k in bits 5k+4 to 5k
  logic [5*GROUPS+4:0]    beat_phase;
  logic [5*GROUPS+4:0]    phase_next;
  logic [5*GROUPS+4:0]    present;
  logic [GROUPS-1:0]      beat_first;
  logic [15:0]            carry;
  logic [15:0]            carry_next;
  logic [WINDOW_BITS-1:0] window;

  // Syndrome j of codeword c in bits 40c+10j+9 to 40c+10j
  logic [79:0]            weighted;
  logic [79:0]            sum;
  logic [79:0]            step;
  logic [79:0]            syndrome;

  // Beat phase
  // The phase and the first-beat flag are kept in identical copies, one for each group
  // of accumulators with its quarter of the pair window and one for the carry, to keep
  // the fanout of each near 35. Present holds the phase of the beat in the station, and
  // zero while there is none, so that it can select straight from its flip-flops.

  always_comb begin
    for (int copy = 0; copy <= GROUPS; copy++) begin
      if (restart || beat_close) begin
        phase_next[5*copy +: 5] = 5'b00001;
      end else if (beat_advance) begin
        phase_next[5*copy +: 5] = {beat_phase[5*copy +: 4], beat_phase[5*copy+4]};
      end else begin
        phase_next[5*copy +: 5] = beat_phase[5*copy +: 5];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_phase <= {(GROUPS + 1){5'b00001}};
      present <= '0;
    end else begin
      beat_phase <= phase_next;
      present <= beat_arriving ? phase_next : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || restart || beat_close) begin
      beat_first <= '1;
    end else if (beat_advance) begin
      beat_first <= '0;
    end
  end

  // Pair window, right-aligned to slot 6

  always_comb begin
    window = '0;
    for (int phase = 0; phase < PHASES; phase++) begin
      for (int window_bit = 0; window_bit < WINDOW_BITS; window_bit++) begin
        if (window_source(phase, window_bit) >= carry_bits(phase)) begin
          window[window_bit] |= present[5*(window_bit/GROUP_BITS)+phase]
            & beat_data[window_source(phase, window_bit) - carry_bits(phase)];
        end else if (window_source(phase, window_bit) >= 0) begin
          window[window_bit] |= present[5*(window_bit/GROUP_BITS)+phase] & carry[window_source(phase, window_bit)];
        end
      end
    end
  end

  always_comb begin
    carry_next = '0;
    for (int phase = 0; phase < PHASES; phase++) begin
      for (int carry_bit = 0; carry_bit < 16; carry_bit++) begin
        if (carry_bit < carry_bits((phase + 1) % PHASES)) begin
          carry_next[carry_bit] |= present[5*GROUPS+phase] & beat_data[BEAT_BITS - carry_bits((phase + 1) % PHASES) + carry_bit];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (present[5*GROUPS +: 5] != '0) begin
      carry <= carry_next;
    end
  end

  // Weighted sums of the window, codeword A in the low half of each pair

  always_comb begin
    weighted = '0;
    for (int codeword = 0; codeword < 2; codeword++) begin
      for (int j = 0; j < 4; j++) begin
        for (int slot = 0; slot < SLOTS; slot++) begin
          weighted[40*codeword+10*j +: 10] ^= gf_times_alpha_power(window[2*SYMBOL_BITS*slot+SYMBOL_BITS*codeword +: SYMBOL_BITS],
                                                                  j * (SLOTS - 1 - slot));
        end
      end
    end
  end

  // Horner step
  // Any beat present is accumulated, because a control beat or one before the first
  // LL-CP only leaves values that the next first beat overwrites. Group 2c + j/2 holds
  // syndrome j of codeword c. A parity beat is always in phase 0, so the phase term in
  // the syndrome load only shares the fanout of beat_close out among the groups.

  always_comb begin
    for (int codeword = 0; codeword < 2; codeword++) begin
      for (int j = 0; j < 4; j++) begin
        if (beat_first[2*codeword+j/2]) begin
          step[40*codeword+10*j +: 10] = '0;
        end else if (present[5*(2*codeword+j/2)+2] || present[5*(2*codeword+j/2)+4]) begin
          step[40*codeword+10*j +: 10] = gf_times_alpha_power(sum[40*codeword+10*j +: 10], 7 * j);
        end else begin
          step[40*codeword+10*j +: 10] = gf_times_alpha_power(sum[40*codeword+10*j +: 10], 6 * j);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int codeword = 0; codeword < 2; codeword++) begin
      for (int j = 0; j < 4; j++) begin
        if (present[5*(2*codeword+j/2) +: 5] != '0) begin
          sum[40*codeword+10*j +: 10] <= step[40*codeword+10*j +: 10] ^ weighted[40*codeword+10*j +: 10];
        end
        if (present[5*(2*codeword+j/2)] && beat_close) begin
          syndrome[40*codeword+10*j +: 10] <= step[40*codeword+10*j +: 10] ^ weighted[40*codeword+10*j +: 10];
        end
      end
    end
  end

  assign syndrome_a = syndrome[39:0];
  assign syndrome_b = syndrome[79:40];

endmodule

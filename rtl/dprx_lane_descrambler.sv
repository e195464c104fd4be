// Keystream of one lane's next data block, from a 128-bit parallel form of the scrambler LFSR

module dprx_lane_descrambler #(
  parameter logic [22:0] SEED = 23'h1DBFBC
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         block_valid,
  input  logic         block_control,
  input  logic [3:0]   keystream_hold,
  output logic [127:0] keystream
);

  // Runs the serial LFSR over symbolic state bits. Row j of the result is the set of
  // state bits whose XOR is s[22] at payload bit j, and row 128 + i is the set that
  // forms s[i] after all 128 bits.
  function automatic logic [150:0][22:0] lfsr_matrix();
    logic [22:0][22:0] lfsr;
    logic [22:0] feedback;
    logic [150:0][22:0] rows;
    for (int i = 0; i < 23; i++) begin
      lfsr[i] = 23'd1 << i;
    end
    for (int j = 0; j < 128; j++) begin
      rows[j] = lfsr[22];
      feedback = lfsr[22] ^ lfsr[20] ^ lfsr[15] ^ lfsr[7] ^ lfsr[4] ^ lfsr[1];
      lfsr = {lfsr[21:0], feedback};
    end
    for (int i = 0; i < 23; i++) begin
      rows[128 + i] = lfsr[i];
    end
    return rows;
  endfunction

  // Held flat, row r in bits 23r+22 to 23r, because Icarus cannot read packed-array parameters.
  localparam logic [151*23-1:0] MATRIX = lfsr_matrix();

  // LFSR at the start of the next block, in five copies: one for each keystream symbol
  // and one for the advance, since every state bit feeds about 75 XOR trees. Control
  // blocks reload the seed and data blocks advance it by 128 bits, one cycle after the
  // block to keep the header decode off the state inputs.
  logic [4:0] update;
  logic [4:0] reload;
  logic [4:0][22:0] state;
  logic [22:0] advanced;

  always_comb begin
    for (int i = 0; i < 23; i++) begin
      advanced[i] = ^(state[4] & MATRIX[23 * (128 + i) +: 23]);
    end
  end

  for (genvar c = 0; c < 5; c++) begin : g_state
    (* keep *)
    always_ff @(posedge clk) begin
      if (reset) begin
        update[c] <= 1'b0;
        reload[c] <= 1'b0;
      end else begin
        update[c] <= block_valid;
        reload[c] <= block_control;
      end
    end

    (* keep *)
    always_ff @(posedge clk) begin
      if (reset) begin
        state[c] <= SEED;
      end else if (update[c]) begin
        state[c] <= reload[c] ? SEED : advanced;
      end
    end
  end

  // Keystream register, one cycle behind the state. The front end holds each symbol while
  // it still sends that symbol of the previous block.
  for (genvar k = 0; k < 4; k++) begin : g_symbol
    logic [31:0] keystream_next;

    always_comb begin
      for (int j = 0; j < 32; j++) begin
        keystream_next[j] = ^(state[k] & MATRIX[23 * (32 * k + j) +: 23]);
      end
    end

    always_ff @(posedge clk) begin
      if (!keystream_hold[k]) begin
        keystream[32 * k +: 32] <= keystream_next;
      end
    end
  end

endmodule

// Lane input register and gearbox: cuts 132-bit blocks out of the 33-bit words with a five-word window and a six-stage log shifter.
// A block is taken in the cycle in which the word holding its last bit is in the input register, and it starts at bit
// offset + 1 of the window (the four previous words and the input register), with offset 0 to 32. The previous words are
// shifted one cycle ahead into a register, so in the block cycle only the newest word passes a shifter. A slip moves the
// next block one bit later, and from offset 32 it wraps to 0 with the next block waiting for a fifth word.

module dprx_lane_gearbox (
  input  logic         clk,
  input  logic         reset,
  input  logic [32:0]  word,
  input  logic         word_valid,
  input  logic         slip,
  output logic         block_valid,
  output logic [131:0] block
);

  // Input register. The valid bit has eight copies, each enabling about 17 history bits,
  // so that no copy needs a buffer tree. Keep stops synthesis from merging them.
  localparam int COPIES = 8;

  logic [32:0] word_q;
  logic [COPIES-1:0] valid_q;

  always_ff @(posedge clk) begin
    word_q <= word;
  end

  for (genvar c = 0; c < COPIES; c++) begin : g_valid
    (* keep *)
    always_ff @(posedge clk) begin
      if (reset) begin
        valid_q[c] <= 1'b0;
      end else begin
        valid_q[c] <= word_valid;
      end
    end
  end

  logic [2:0] words_needed;
  logic slip_q;
  logic wrap_q;

  // Bit offset, one copy per group of shifter bits. Each copy counts from its own value,
  // which keeps synthesis from merging them.
  logic [COPIES-1:0][5:0] offset;

  for (genvar c = 0; c < COPIES; c++) begin : g_offset
    always_ff @(posedge clk) begin
      if (reset) begin
        offset[c] <= 6'd32;
      end else if (slip_q) begin
        offset[c] <= offset[c] == 6'd32 ? 6'd0 : offset[c] + 6'd1;
      end
    end
  end

  // Word phase
  assign block_valid = valid_q[0] && words_needed == 3'd1;

  // A slip takes effect in the cycle after its block, because the next block is at least
  // four words away. A wrap from offset 32 adds the fifth word then.
  always_ff @(posedge clk) begin
    if (reset) begin
      slip_q <= 1'b0;
      words_needed <= 3'd4;
    end else begin
      slip_q <= block_valid && slip;
      if (block_valid) begin
        words_needed <= 3'd4;
      end else begin
        words_needed <= words_needed - 3'(valid_q[0]) + 3'(wrap_q);
      end
    end
  end

  assign wrap_q = slip_q && offset[0] == 6'd32;

  // Previous four words, oldest in the low bits
  logic [131:0] history;
  logic [131:0] history_next;

  for (genvar i = 0; i < 132; i++) begin : g_history
    if (i < 99) begin : g_older
      assign history_next[i] = valid_q[i * COPIES / 132] ? history[i + 33] : history[i];
    end else begin : g_newest
      assign history_next[i] = valid_q[i * COPIES / 132] ? word_q[i - 99] : history[i];
    end
  end

  always_ff @(posedge clk) begin
    history <= history_next;
  end

  // History part of the next block, shifted by offset + 1 a cycle ahead. In the two cycles
  // after a slip it uses the old offset, which is harmless because no block falls there.
  logic [6:0][131:0] history_stage;
  logic [131:0] history_shifted;

  assign history_stage[0] = history_next >> 1;

  for (genvar k = 0; k < 6; k++) begin : g_history_stage
    for (genvar i = 0; i < 132; i++) begin : g_bit
      if (i + (1 << k) < 132) begin : g_move
        assign history_stage[k + 1][i] = offset[i * COPIES / 132][k] ? history_stage[k][i + (1 << k)] : history_stage[k][i];
      end else begin : g_fill
        assign history_stage[k + 1][i] = offset[i * COPIES / 132][k] ? 1'b0 : history_stage[k][i];
      end
    end
  end

  always_ff @(posedge clk) begin
    history_shifted <= history_stage[6];
  end

  // Newest word part, which reaches only block bits 99 to 131
  logic [6:0][65:0] word_stage;

  assign word_stage[0] = {1'b0, word_q, 32'd0};

  for (genvar k = 0; k < 6; k++) begin : g_word_stage
    for (genvar i = 0; i < 66; i++) begin : g_bit
      if (i + (1 << k) < 66) begin : g_move
        assign word_stage[k + 1][i] = offset[i % COPIES][k] ? word_stage[k][i + (1 << k)] : word_stage[k][i];
      end else begin : g_fill
        assign word_stage[k + 1][i] = offset[i % COPIES][k] ? 1'b0 : word_stage[k][i];
      end
    end
  end

  assign block = {history_shifted[131:99] | word_stage[6][32:0], history_shifted[98:0]};

endmodule

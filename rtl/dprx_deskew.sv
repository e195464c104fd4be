// Deskew of the four lanes: each lane's FIFO starts at an LL-CP, and all four are read together whenever every lane holds an entry.
// The read data is checked one cycle after the read: lanes that disagree on the block-start or control flags, or a lane that
// leaves lock, lose alignment, and an overflow in any lane does the same. Either empties every FIFO and waits for the next LL-CP.

module dprx_deskew (
  input  logic         clk,
  input  logic         reset,
  input  logic [3:0]   sym_valid,
  input  logic [127:0] sym_data,
  input  logic [3:0]   sym_block_start,
  input  logic [3:0]   sym_control,
  input  logic [3:0]   locked,
  output logic         beat_valid,
  output logic [127:0] beat_data,
  output logic         beat_control,
  output logic         beat_block_start,
  output logic         aligned,
  output logic         overflow_event,
  output logic         align_lost_event
);

  logic clear;
  logic [3:0] read;
  logic [3:0] holds_entry_next;
  logic [3:0] overflow;
  logic [3:0][33:0] entry;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    dprx_deskew_lane u_lane (
      .clk             (clk),
      .reset           (reset),
      .clear           (clear),
      .sym_valid       (sym_valid[lane]),
      .sym_data        (sym_data[32 * lane +: 32]),
      .sym_block_start (sym_block_start[lane]),
      .sym_control     (sym_control[lane]),
      .read            (read[lane]),
      .holds_entry_next (holds_entry_next[lane]),
      .overflow        (overflow[lane]),
      .entry           (entry[lane])
    );
  end

  // All lanes are read in every cycle in which each holds an entry. The decision is taken a
  // cycle ahead from the next fills and kept in one copy per lane, since it steers about 90
  // gates.
  for (genvar lane = 0; lane < 4; lane++) begin : g_read
    (* keep *)
    always_ff @(posedge clk) begin
      if (reset) begin
        read[lane] <= 1'b0;
      end else begin
        read[lane] <= !clear && &holds_entry_next;
      end
    end
  end

  // Flag check on the read data. The valid bit has one copy per lane to enable that lane's
  // part of the output register.
  logic [3:0] entry_valid;
  logic mismatch;
  logic lock_lost;
  logic align_lost;

  for (genvar lane = 0; lane < 4; lane++) begin : g_entry_valid
    (* keep *)
    always_ff @(posedge clk) begin
      if (reset) begin
        entry_valid[lane] <= 1'b0;
      end else begin
        entry_valid[lane] <= read[lane] && !clear;
      end
    end
  end

  // Written out per lane, because Icarus cannot take a part-select after a variable index.
  assign mismatch = entry_valid[0] && (entry[1][33:32] != entry[0][33:32] ||
                                       entry[2][33:32] != entry[0][33:32] ||
                                       entry[3][33:32] != entry[0][33:32]);

  assign lock_lost = aligned && !(&locked);
  assign align_lost = mismatch || lock_lost;
  assign clear = align_lost || |overflow;

  // Alignment status and events
  always_ff @(posedge clk) begin
    if (reset) begin
      aligned <= 1'b0;
      overflow_event <= 1'b0;
      align_lost_event <= 1'b0;
    end else begin
      aligned <= !clear && (aligned || read[0]);
      overflow_event <= |overflow;
      align_lost_event <= align_lost;
    end
  end

  // Output register
  always_ff @(posedge clk) begin
    if (reset) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= entry_valid[0] && !clear;
    end
  end

  always_ff @(posedge clk) begin
    if (entry_valid[0]) begin
      beat_control <= entry[0][33];
      beat_block_start <= entry[0][32];
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_beat
    always_ff @(posedge clk) begin
      if (entry_valid[lane]) begin
        beat_data[32 * lane +: 32] <= entry[lane][31:0];
      end
    end
  end

endmodule

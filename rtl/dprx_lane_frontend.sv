// Lane front end: registers one lane's PHY words, finds the 132-bit blocks, locks to their sync headers and descrambles them.
// While hunting, a block without an exact header slips the block boundary by one bit, and 16 exact headers in a row lock the lane.
// While locked, 4 inexact headers in a row return it to hunt, and each block is typed by the nearest code (an invalid header is data).
// Only blocks that arrive while the lane is locked are sent on, as four symbols in consecutive cycles.

module dprx_lane_frontend
  import dprx_pkg::*;
#(
  parameter logic [22:0] SEED = 23'h1DBFBC
) (
  input  logic        clk,
  input  logic        reset,
  input  logic [32:0] word,
  input  logic        word_valid,
  output logic        sym_valid,
  output logic [31:0] sym_data,
  output logic        sym_block_start,
  output logic        sym_control,
  output logic        locked
);

  // Input register and block assembly
  logic block_valid;
  logic [131:0] block;
  logic slip;

  dprx_lane_gearbox u_gearbox (
    .clk         (clk),
    .reset       (reset),
    .word        (word),
    .word_valid  (word_valid),
    .slip        (slip),
    .block_valid (block_valid),
    .block       (block)
  );

  // Header check
  logic [3:0] header;
  logic [3:0] data_distance;
  logic exact;
  logic control;

  assign header = block[3:0];
  assign data_distance = header ^ SYNC_DATA;
  assign exact = header == SYNC_DATA || header == SYNC_CTRL;

  // Nearest code: three or four bits away from the data code means control
  assign control = (data_distance[0] && data_distance[1] && data_distance[2])
                || (data_distance[0] && data_distance[1] && data_distance[3])
                || (data_distance[0] && data_distance[2] && data_distance[3])
                || (data_distance[1] && data_distance[2] && data_distance[3]);

  // Lock machine
  logic [3:0] good_count;
  logic [1:0] bad_count;

  assign slip = block_valid && !locked && !exact;

  always_ff @(posedge clk) begin
    if (reset) begin
      locked <= 1'b0;
      good_count <= 4'd0;
      bad_count <= 2'd0;
    end else if (block_valid) begin
      if (!locked) begin
        if (!exact) begin
          good_count <= 4'd0;
        end else if (good_count == 4'd15) begin
          locked <= 1'b1;
          good_count <= 4'd0;
        end else begin
          good_count <= good_count + 4'd1;
        end
      end else begin
        if (exact) begin
          bad_count <= 2'd0;
        end else if (bad_count == 2'd3) begin
          locked <= 1'b0;
          bad_count <= 2'd0;
        end else begin
          bad_count <= bad_count + 2'd1;
        end
      end
    end
  end

  // Descrambler
  logic [3:0] keystream_hold;
  logic [127:0] keystream;

  dprx_lane_descrambler #(
    .SEED (SEED)
  ) u_descrambler (
    .clk            (clk),
    .reset          (reset),
    .block_valid    (block_valid),
    .block_control  (control),
    .keystream_hold (keystream_hold),
    .keystream      (keystream)
  );

  // Symbol sequencing. The count of symbols still to send is kept in eight copies, each
  // driving one group of enables or selects, so that none needs a buffer tree.
  logic pass;
  logic [7:0][1:0] rest_count;

  assign pass = block_valid && locked;

  for (genvar c = 0; c < 8; c++) begin : g_rest_count
    always_ff @(posedge clk) begin
      if (reset) begin
        rest_count[c] <= 2'd0;
      end else if (pass) begin
        rest_count[c] <= 2'd3;
      end else if (rest_count[c] != 2'd0) begin
        rest_count[c] <= rest_count[c] - 2'd1;
      end
    end
  end

  // The keystream moves on to the next block once the third symbol has been sent
  for (genvar k = 0; k < 4; k++) begin : g_hold
    assign keystream_hold[k] = rest_count[k] >= 2'd2;
  end

  // Symbols 1 to 3 wait undescrambled, loaded in every idle cycle
  logic [3:1][31:0] rest;
  logic [3:1] rest_control;

  for (genvar k = 1; k < 4; k++) begin : g_rest
    always_ff @(posedge clk) begin
      if (rest_count[3 + k] == 2'd0) begin
        rest[k] <= block[4 + 32 * k +: 32];
      end
    end

    (* keep *)
    always_ff @(posedge clk) begin
      if (rest_count[3 + k] == 2'd0) begin
        rest_control[k] <= control;
      end
    end
  end

  // Output register
  logic [3:0][31:0] plain;

  assign plain[0] = block[35:4] ^ (keystream[31:0] & {32{!control}});

  for (genvar k = 1; k < 4; k++) begin : g_plain
    assign plain[k] = rest[k] ^ (keystream[32 * k +: 32] & {32{!rest_control[k]}});
  end

  for (genvar b = 0; b < 4; b++) begin : g_sym_byte
    always_ff @(posedge clk) begin
      case (rest_count[b])
        2'd0: sym_data[8 * b +: 8] <= plain[0][8 * b +: 8];
        2'd3: sym_data[8 * b +: 8] <= plain[1][8 * b +: 8];
        2'd2: sym_data[8 * b +: 8] <= plain[2][8 * b +: 8];
        default: sym_data[8 * b +: 8] <= plain[3][8 * b +: 8];
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      sym_valid <= 1'b0;
      sym_block_start <= 1'b0;
      sym_control <= 1'b0;
    end else begin
      sym_valid <= pass || rest_count[7] != 2'd0;
      sym_block_start <= pass;
      if (pass) begin
        sym_control <= control;
      end
    end
  end

endmodule

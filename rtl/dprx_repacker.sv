// Repacker on the gated core clock. A slot's valid bytes are rotated to sit behind the
// residue (up to 15 bytes kept in a register), and each cycle makes at most one FIFO
// write: the entry that the slot completes, or the residue as a partial entry when no
// slot arrives in that cycle. A partial entry is written at the write pointer without
// advancing it and is written again once it fills. A frame-start slot drops the residue
// and opens a new entry that carries the frame-start bit.

module dprx_repacker (
  input  logic         clk,
  input  logic         reset,
  input  logic         enable,
  input  logic         slot_valid,
  input  logic [127:0] slot_data,
  input  logic [4:0]   slot_bytes,
  input  logic         slot_frame_start,
  input  logic [7:0]   read_pointer,
  output logic         write_enable,
  output logic [4:0]   write_fill,
  output logic [6:0]   write_address,
  output logic [127:0] write_data,
  output logic         write_frame_start,
  output logic [7:0]   write_pointer_gray,
  output logic         overflow_event,
  output logic         frame_start_event,
  output logic         drained
);

  // Landing register for the bus from the framer
  logic         in_valid;
  logic [127:0] in_data;
  logic [4:0]   in_bytes;
  logic         in_start;

  always_ff @(posedge clk) begin
    if (reset) begin
      in_valid <= 1'b0;
      in_bytes <= 5'd0;
      in_start <= 1'b0;
    end else begin
      in_valid <= slot_valid & enable;
      in_bytes <= slot_bytes;
      in_start <= slot_frame_start;
    end
  end

  always_ff @(posedge clk) begin
    if (slot_valid) begin
      in_data <= slot_data;
    end
  end

  // Residue state
  logic [127:0] residue;
  logic [3:0]   residue_count;
  logic         residue_start;
  logic         residue_pending;
  logic         waiting_start;
  logic [7:0]   write_pointer;

  // Rotate the slot behind the residue
  logic [3:0]   base;
  logic [4:0]   total;
  logic [127:0] rotated;
  logic [127:0] merged;

  assign base = in_start ? 4'd0 : residue_count;
  assign total = {1'b0, base} + in_bytes;

  // Byte rotate as a four-stage log shifter
  always_comb begin
    rotated = in_data;
    for (int k = 0; k < 4; k++) begin
      if (base[k]) begin
        rotated = (rotated << (8 << k)) | (rotated >> (128 - (8 << k)));
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      merged[8*i +: 8] = (4'(i) < base) ? residue[8*i +: 8] : rotated[8*i +: 8];
    end
  end

  // Write decision
  logic take;
  logic complete_write;
  logic partial_write;
  logic fifo_full;
  logic overflow;
  logic commit;

  assign take = in_valid & (~waiting_start | in_start);
  assign complete_write = take & total[4];
  assign partial_write = ~take & residue_pending;
  assign fifo_full = (write_pointer[7] != read_pointer[7]) & (write_pointer[6:0] == read_pointer[6:0]);
  assign overflow = (complete_write | partial_write) & fifo_full;
  assign commit = complete_write & ~fifo_full;

  // Residue update. After an overflow we drop everything until the next frame start.
  always_ff @(posedge clk) begin
    if (reset) begin
      residue_count <= 4'd0;
      residue_start <= 1'b0;
      residue_pending <= 1'b0;
      waiting_start <= 1'b1;
      write_pointer <= 8'd0;
    end else if (overflow) begin
      residue_count <= 4'd0;
      residue_start <= 1'b0;
      residue_pending <= 1'b0;
      waiting_start <= 1'b1;
    end else if (take) begin
      residue_count <= total[3:0];
      waiting_start <= 1'b0;
      if (total[4]) begin
        residue_start <= 1'b0;
        residue_pending <= total[3:0] != 4'd0;
        write_pointer <= write_pointer + 8'd1;
      end else begin
        residue_start <= in_start | residue_start;
        residue_pending <= (in_bytes != 5'd0) | (residue_pending & ~in_start);
      end
    end else if (partial_write) begin
      residue_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      residue <= total[4] ? rotated : merged;
    end
  end

  // Write register in front of the macros
  always_ff @(posedge clk) begin
    if (reset) begin
      write_enable <= 1'b0;
      write_fill <= 5'd0;
      write_frame_start <= 1'b0;
      overflow_event <= 1'b0;
      frame_start_event <= 1'b0;
    end else begin
      write_enable <= (complete_write | partial_write) & ~fifo_full;
      write_fill <= complete_write ? 5'd16 : {1'b0, residue_count};
      write_frame_start <= complete_write ? (in_start | residue_start) : residue_start;
      overflow_event <= overflow;
      frame_start_event <= commit & (in_start | residue_start);
    end
  end

  always_ff @(posedge clk) begin
    write_address <= write_pointer[6:0];
    if (complete_write | partial_write) begin
      write_data <= complete_write ? merged : residue;
    end
  end

  // Published pointer, updated on the edge that writes the entry into the macro
  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer_gray <= 8'd0;
    end else begin
      write_pointer_gray <= write_pointer ^ (write_pointer >> 1);
    end
  end

  assign drained = ~in_valid & (residue_count == 4'd0) & ~write_enable & ~overflow_event &
                   ~frame_start_event & (write_pointer == read_pointer);

endmodule

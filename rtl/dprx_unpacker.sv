// Pixel unpacker on the gated pixel clock. Entries are prefetched from the FIFO into a
// queue of three, and each clock takes one group of four pixels (9, 12, 15 or 18 bytes)
// from the head entries at a byte position, then drops the line padding at the line end.
// An entry with the frame-start bit restarts the frame at line 0, abandoning whatever
// line was open, and entries outside a frame are read and dropped.

module dprx_unpacker (
  input  logic         clk,
  input  logic         reset,
  input  logic         enable,
  input  logic [1:0]   bpc,
  input  logic [10:0]  last_group,
  input  logic [12:0]  last_line,
  input  logic [7:0]   write_pointer,
  output logic         read_enable,
  output logic [6:0]   read_address,
  output logic [7:0]   read_pointer_gray,
  input  logic [127:0] read_data,
  input  logic         read_frame_start,
  output logic [143:0] pix_data,
  output logic         pix_valid,
  output logic         pix_sof,
  output logic         pix_eol,
  output logic         drained
);

  // Geometry
  logic [4:0]  group_bytes;

  always_comb begin
    case (bpc)
      2'd0: group_bytes = 5'd9;
      2'd1: group_bytes = 5'd12;
      2'd2: group_bytes = 5'd15;
      default: group_bytes = 5'd18;
    endcase
  end

  // Entry queue, head at index 0
  logic [127:0] queue_data [3];
  logic [2:0]   queue_start;
  logic [1:0]   queue_count;
  logic         arriving;
  logic [7:0]   read_pointer;

  // Frame position
  logic        in_frame;
  logic [12:0] line;
  logic [10:0] group;
  logic [3:0]  position;

  // Next action
  logic [5:0] finish;
  logic       spans;
  logic       line_end;
  logic       start_frame;
  logic       drop_head;
  logic       abandon;
  logic       emit;
  logic [1:0] advance;

  assign finish = {2'b00, position} + {1'b0, group_bytes};
  assign spans = finish > 6'd16;
  assign line_end = group == last_group;

  assign start_frame = (queue_count != 2'd0) & queue_start[0];
  assign drop_head = (queue_count != 2'd0) & ~queue_start[0] & ~in_frame;
  assign abandon = ~start_frame & in_frame & spans & (queue_count >= 2'd2) & queue_start[1];
  assign emit = enable & ~start_frame & in_frame & ~abandon & (spans ? (queue_count >= 2'd2) : (queue_count != 2'd0));

  always_comb begin
    if (drop_head | abandon) begin
      advance = 2'd1;
    end else if (emit & line_end) begin
      advance = spans ? 2'd2 : 2'd1;
    end else if (emit) begin
      advance = finish[5] ? 2'd2 : {1'b0, finish[4]};
    end else begin
      advance = 2'd0;
    end
  end

  // Prefetch. A read issued now lands in the queue next clock, so it needs a place
  // after this clock's advance and the entry already arriving.
  logic [1:0] kept;

  assign kept = queue_count - advance;
  assign read_enable = enable & (write_pointer != read_pointer) & ({1'b0, kept} + {2'b00, arriving} < 3'd3);
  assign read_address = read_pointer[6:0];

  always_ff @(posedge clk) begin
    if (reset) begin
      read_pointer <= 8'd0;
      read_pointer_gray <= 8'd0;
      arriving <= 1'b0;
    end else begin
      read_pointer <= read_pointer + {7'd0, read_enable};
      read_pointer_gray <= (read_pointer + {7'd0, read_enable}) ^ ((read_pointer + {7'd0, read_enable}) >> 1);
      arriving <= read_enable;
    end
  end

  // Queue update
  always_ff @(posedge clk) begin
    if (reset) begin
      queue_count <= 2'd0;
      queue_start <= 3'd0;
    end else begin
      queue_count <= kept + {1'b0, arriving};
      for (int i = 0; i < 3; i++) begin
        if (arriving && (2'(i) == kept)) begin
          queue_start[i] <= read_frame_start;
        end else if (i + int'(advance) < 3) begin
          queue_start[i] <= queue_start[i + int'(advance)] & ~(start_frame && i == 0);
        end else begin
          queue_start[i] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 3; i++) begin
      if (arriving && (2'(i) == kept)) begin
        queue_data[i] <= read_data;
      end else if (i + int'(advance) < 3) begin
        queue_data[i] <= queue_data[i + int'(advance)];
      end
    end
  end

  // Frame counters
  always_ff @(posedge clk) begin
    if (reset) begin
      in_frame <= 1'b0;
      line <= 13'd0;
      group <= 11'd0;
      position <= 4'd0;
    end else if (start_frame) begin
      in_frame <= 1'b1;
      line <= 13'd0;
      group <= 11'd0;
      position <= 4'd0;
    end else if (abandon) begin
      in_frame <= 1'b0;
      position <= 4'd0;
    end else if (drop_head) begin
      position <= 4'd0;
    end else if (emit) begin
      if (line_end) begin
        group <= 11'd0;
        position <= 4'd0;
        line <= line + 13'd1;
        if (line == last_line) begin
          in_frame <= 1'b0;
        end
      end else begin
        group <= group + 11'd1;
        position <= finish[3:0];
      end
    end
  end

  // Group extraction: bytes from the head position across two entries
  logic [143:0] group_bits;
  logic [143:0] formatted;

  assign group_bits = 144'({queue_data[1], queue_data[0]} >> {position, 3'b000});

  // Component n (pixel n / 3, colour n % 3) goes left-aligned into its 12-bit field
  always_comb begin
    for (int n = 0; n < 12; n++) begin
      case (bpc)
        2'd0: formatted[12*n +: 12] = {group_bits[6*n +: 6], 6'd0};
        2'd1: formatted[12*n +: 12] = {group_bits[8*n +: 8], 4'd0};
        2'd2: formatted[12*n +: 12] = {group_bits[10*n +: 10], 2'd0};
        default: formatted[12*n +: 12] = group_bits[12*n +: 12];
      endcase
    end
  end

  // Output register, zero between groups
  always_ff @(posedge clk) begin
    if (reset) begin
      pix_valid <= 1'b0;
      pix_sof <= 1'b0;
      pix_eol <= 1'b0;
      pix_data <= 144'd0;
    end else begin
      pix_valid <= emit;
      pix_sof <= emit & (line == 13'd0) & (group == 11'd0);
      pix_eol <= emit & line_end;
      pix_data <= emit ? formatted : 144'd0;
    end
  end

  assign drained = (queue_count == 2'd0) & ~arriving & ~pix_valid & (read_pointer == write_pointer);

endmodule

// Stream FIFO: 128 x 128 bits in two register-file macros, frame-start bits in flops

module dprx_stream_fifo (
  input  logic         core_clock,
  input  logic         pix_clock,
  input  logic         write_clock,
  input  logic         read_clock,
  input  logic         core_reset,
  input  logic         pix_reset,
  input  logic         write_enable,
  input  logic [6:0]   write_address,
  input  logic [127:0] write_data,
  input  logic         write_frame_start,
  input  logic [7:0]   write_pointer_gray,
  input  logic         read_enable,
  input  logic [6:0]   read_address,
  input  logic [7:0]   read_pointer_gray,
  output logic [127:0] read_data,
  output logic         read_frame_start,
  output logic [7:0]   write_pointer_at_pix,
  output logic [7:0]   read_pointer_at_core
);

  // Macros, low and high halves of an entry
  dprx_rf_128x64 u_ram_low (
    .wclk  (write_clock),
    .rclk  (read_clock),
    .we    (write_enable),
    .waddr (write_address),
    .wdata (write_data[63:0]),
    .re    (read_enable),
    .raddr (read_address),
    .rdata (read_data[63:0])
  );

  dprx_rf_128x64 u_ram_high (
    .wclk  (write_clock),
    .rclk  (read_clock),
    .we    (write_enable),
    .waddr (write_address),
    .wdata (write_data[127:64]),
    .re    (read_enable),
    .raddr (read_address),
    .rdata (read_data[127:64])
  );

  // Frame-start bits. The pixel side reads only entries that its synchronised write
  // pointer shows as written, so the flop it selects has been stable for two pixel clocks.
  logic [127:0] frame_start_bits;

  always_ff @(posedge write_clock) begin
    if (write_enable) begin
      frame_start_bits[write_address] <= write_frame_start;
    end
  end

  always_ff @(posedge read_clock) begin
    if (read_enable) begin
      read_frame_start <= frame_start_bits[read_address];
    end
  end

  // Pointer crossings on the ungated clocks
  logic [7:0] write_gray_at_pix;
  logic [7:0] read_gray_at_core;

  dprx_sync #(
    .WIDTH (8)
  ) u_write_pointer_sync (
    .clk   (pix_clock),
    .reset (pix_reset),
    .d     (write_pointer_gray),
    .q     (write_gray_at_pix)
  );

  dprx_sync #(
    .WIDTH (8)
  ) u_read_pointer_sync (
    .clk   (core_clock),
    .reset (core_reset),
    .d     (read_pointer_gray),
    .q     (read_gray_at_core)
  );

  // Gray to binary
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      write_pointer_at_pix[i] = ^(write_gray_at_pix >> i);
      read_pointer_at_core[i] = ^(read_gray_at_core >> i);
    end
  end

endmodule

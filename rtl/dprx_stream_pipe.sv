// Stream pipe: repacker and FIFO write on clk_core, unpacker on clk_pix, each half behind its own clock gate

module dprx_stream_pipe (
  input  logic         clk_core,
  input  logic         clk_pix,
  input  logic         core_reset,
  input  logic         pix_reset,
  input  logic         test_mode,
  input  logic         slot_valid,
  input  logic [127:0] slot_data,
  input  logic [4:0]   slot_bytes,
  input  logic         slot_frame_start,
  input  logic         has_slots,
  input  logic         enable,
  input  logic [1:0]   bpc,
  // Widths are multiples of 4, so bits 1:0 carry nothing
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [12:0]  width,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [12:0]  height,
  output logic [143:0] pix_data,
  output logic         pix_valid,
  output logic         pix_sof,
  output logic         pix_eol,
  output logic         overflow_event,
  output logic         running,
  output logic         frame_start_event
);

  logic core_flush;
  logic pix_flush;
  logic core_gate_enable;
  logic pix_gate_enable;
  logic core_drained;
  logic pix_drained;
  logic gated_core_clock;
  logic gated_pix_clock;

  // Flush handshake and gate enables
  dprx_pipe_flush u_flush (
    .core_clock       (clk_core),
    .pix_clock        (clk_pix),
    .core_reset       (core_reset),
    .pix_reset        (pix_reset),
    .enable           (enable),
    .has_slots        (has_slots),
    .overflow         (overflow_event),
    .core_drained     (core_drained),
    .pix_drained      (pix_drained),
    .core_flush       (core_flush),
    .pix_flush        (pix_flush),
    .core_gate_enable (core_gate_enable),
    .pix_gate_enable  (pix_gate_enable),
    .running          (running)
  );

  dprx_clock_gate u_core_gate (
    .clk         (clk_core),
    .enable      (core_gate_enable),
    .test_enable (test_mode),
    .gclk        (gated_core_clock)
  );

  dprx_clock_gate u_pix_gate (
    .clk         (clk_pix),
    .enable      (pix_gate_enable),
    .test_enable (test_mode),
    .gclk        (gated_pix_clock)
  );

  // Write half. The latency run probes fifo_write and fifo_write_fill by name.
  logic         fifo_write;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [4:0]   fifo_write_fill;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [6:0]   write_address;
  logic [127:0] write_data;
  logic         write_frame_start;
  logic [7:0]   write_pointer_gray;
  logic [7:0]   read_pointer_at_core;

  dprx_repacker u_repacker (
    .clk                (gated_core_clock),
    .reset              (core_reset | core_flush),
    .enable             (enable),
    .slot_valid         (slot_valid),
    .slot_data          (slot_data),
    .slot_bytes         (slot_bytes),
    .slot_frame_start   (slot_frame_start),
    .read_pointer       (read_pointer_at_core),
    .write_enable       (fifo_write),
    .write_fill         (fifo_write_fill),
    .write_address      (write_address),
    .write_data         (write_data),
    .write_frame_start  (write_frame_start),
    .write_pointer_gray (write_pointer_gray),
    .overflow_event     (overflow_event),
    .frame_start_event  (frame_start_event),
    .drained            (core_drained)
  );

  // FIFO
  logic         read_enable;
  logic [6:0]   read_address;
  logic [7:0]   read_pointer_gray;
  logic [127:0] read_data;
  logic         read_frame_start;
  logic [7:0]   write_pointer_at_pix;

  dprx_stream_fifo u_fifo (
    .core_clock           (clk_core),
    .pix_clock            (clk_pix),
    .write_clock          (gated_core_clock),
    .read_clock           (gated_pix_clock),
    .core_reset           (core_reset),
    .pix_reset            (pix_reset),
    .write_enable         (fifo_write),
    .write_address        (write_address),
    .write_data           (write_data),
    .write_frame_start    (write_frame_start),
    .write_pointer_gray   (write_pointer_gray),
    .read_enable          (read_enable),
    .read_address         (read_address),
    .read_pointer_gray    (read_pointer_gray),
    .read_data            (read_data),
    .read_frame_start     (read_frame_start),
    .write_pointer_at_pix (write_pointer_at_pix),
    .read_pointer_at_core (read_pointer_at_core)
  );

  // Configuration for the pixel half. The enable is synchronised, and the quasi-static
  // fields are captured only while that enable is low, so they are steady whenever used.
  logic        enable_at_pix;
  logic [1:0]  pix_bpc;
  logic [10:0] pix_last_group;
  logic [12:0] pix_last_line;

  dprx_sync u_enable_sync (
    .clk   (clk_pix),
    .reset (pix_reset),
    .d     (enable),
    .q     (enable_at_pix)
  );

  always_ff @(posedge clk_pix) begin
    if (pix_reset) begin
      pix_bpc <= 2'd0;
      pix_last_group <= 11'd0;
      pix_last_line <= 13'd0;
    end else if (~enable_at_pix) begin
      pix_bpc <= bpc;
      pix_last_group <= width[12:2] - 11'd1;
      pix_last_line <= height - 13'd1;
    end
  end

  // Read half
  dprx_unpacker u_unpacker (
    .clk               (gated_pix_clock),
    .reset             (pix_reset | pix_flush),
    .enable            (enable_at_pix),
    .bpc               (pix_bpc),
    .last_group        (pix_last_group),
    .last_line         (pix_last_line),
    .write_pointer     (write_pointer_at_pix),
    .read_enable       (read_enable),
    .read_address      (read_address),
    .read_pointer_gray (read_pointer_gray),
    .read_data         (read_data),
    .read_frame_start  (read_frame_start),
    .pix_data          (pix_data),
    .pix_valid         (pix_valid),
    .pix_sof           (pix_sof),
    .pix_eol           (pix_eol),
    .drained           (pix_drained)
  );

endmodule

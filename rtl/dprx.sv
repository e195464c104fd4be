// Antthrush-DPRX, four-lane DisplayPort 2.1 128b/132b sink link receiver.
// Lane words pass through the front ends, the deskew and the FEC decoder to the MTP framer, which
// steers each slot to its stream pipe. The pipes cross to clk_pix and output four pixels a clock.
// The register unit on clk_axi holds the configuration and both VC tables, and reads the core
// status over the synchronous path.

module dprx
  import dprx_pkg::*;
#(
  parameter int NUM_PIPES = 2
) (
  input  logic                     clk_core,
  input  logic                     clk_axi,
  input  logic                     clk_pix,
  input  logic                     rst_core_n,
  input  logic                     rst_axi_n,
  input  logic                     rst_pix_n,

  input  logic [131:0]             lane_data,
  input  logic [3:0]               lane_valid,

  output logic [144*NUM_PIPES-1:0] pix_data,
  output logic [NUM_PIPES-1:0]     pix_valid,
  output logic [NUM_PIPES-1:0]     pix_sof,
  output logic [NUM_PIPES-1:0]     pix_eol,

  input  logic [11:0]              axi_awaddr,
  input  logic                     axi_awvalid,
  output logic                     axi_awready,
  input  logic [31:0]              axi_wdata,
  input  logic [3:0]               axi_wstrb,
  input  logic                     axi_wvalid,
  output logic                     axi_wready,
  output logic [1:0]               axi_bresp,
  output logic                     axi_bvalid,
  input  logic                     axi_bready,
  input  logic [11:0]              axi_araddr,
  input  logic                     axi_arvalid,
  output logic                     axi_arready,
  output logic [31:0]              axi_rdata,
  output logic [1:0]               axi_rresp,
  output logic                     axi_rvalid,
  input  logic                     axi_rready,
  output logic                     irq,

  input  logic                     scan_en,
  input  logic                     test_mode,
  input  logic [7:0]               scan_in,
  output logic [7:0]               scan_out
);

  // Reset synchronisers
  logic core_reset;
  logic axi_reset;
  logic pix_reset;

  dprx_reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_n     (rst_core_n),
    .test_mode (test_mode),
    .reset     (core_reset)
  );

  dprx_reset_sync u_axi_reset (
    .clk       (clk_axi),
    .rst_n     (rst_axi_n),
    .test_mode (test_mode),
    .reset     (axi_reset)
  );

  dprx_reset_sync u_pix_reset (
    .clk       (clk_pix),
    .rst_n     (rst_pix_n),
    .test_mode (test_mode),
    .reset     (pix_reset)
  );

  // Lane front ends
  logic [3:0]   sym_valid;
  logic [127:0] sym_data;
  logic [3:0]   sym_block_start;
  logic [3:0]   sym_control;
  logic [3:0]   locked;

  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_lane
    dprx_lane_frontend #(
      .SEED (LANE_SEED[23*lane +: 23])
    ) u_frontend (
      .clk             (clk_core),
      .reset           (core_reset),
      .word            (lane_data[33*lane +: 33]),
      .word_valid      (lane_valid[lane]),
      .sym_valid       (sym_valid[lane]),
      .sym_data        (sym_data[32*lane +: 32]),
      .sym_block_start (sym_block_start[lane]),
      .sym_control     (sym_control[lane]),
      .locked          (locked[lane])
    );
  end

  // Deskew
  logic         beat_valid;
  logic [127:0] beat_data;
  logic         beat_control;
  logic         beat_block_start;
  logic         aligned;
  logic         deskew_overflow;
  logic         align_lost;

  dprx_deskew u_deskew (
    .clk              (clk_core),
    .reset            (core_reset),
    .sym_valid        (sym_valid),
    .sym_data         (sym_data),
    .sym_block_start  (sym_block_start),
    .sym_control      (sym_control),
    .locked           (locked),
    .beat_valid       (beat_valid),
    .beat_data        (beat_data),
    .beat_control     (beat_control),
    .beat_block_start (beat_block_start),
    .aligned          (aligned),
    .overflow_event   (deskew_overflow),
    .align_lost_event (align_lost)
  );

  // FEC decoder
  logic         data_valid;
  logic [127:0] data;
  logic         data_first;
  logic [1:0]   corrected_event;
  logic [1:0]   failed_event;

  dprx_fec_decoder u_fec_decoder (
    .clk              (clk_core),
    .reset            (core_reset),
    .beat_valid       (beat_valid),
    .beat_data        (beat_data),
    .beat_control     (beat_control),
    .beat_block_start (beat_block_start),
    .data_valid       (data_valid),
    .data             (data),
    .data_first       (data_first),
    .corrected_event  (corrected_event),
    .failed_event     (failed_event)
  );

  // MTP framer
  logic [191:0]           vc_active;
  logic                   act_request;
  logic                   act_taken;
  logic [NUM_PIPES-1:0]   slot_valid;
  logic [127:0]           slot_data;
  logic [4:0]             slot_bytes;
  logic                   slot_frame_start;
  logic [NUM_PIPES-1:0]   has_slots;

  dprx_mtp_framer #(
    .NUM_PIPES (NUM_PIPES)
  ) u_mtp_framer (
    .clk              (clk_core),
    .reset            (core_reset),
    .data_valid       (data_valid),
    .data             (data),
    .data_first       (data_first),
    .vc_active        (vc_active),
    .act_taken        (act_taken),
    .act_request      (act_request),
    .slot_valid       (slot_valid),
    .slot_data        (slot_data),
    .slot_bytes       (slot_bytes),
    .slot_frame_start (slot_frame_start),
    .has_slots        (has_slots)
  );

  // Stream pipes
  logic [NUM_PIPES-1:0]    pipe_enable;
  logic [2*NUM_PIPES-1:0]  pipe_bpc;
  logic [13*NUM_PIPES-1:0] pipe_width;
  logic [13*NUM_PIPES-1:0] pipe_height;
  logic [NUM_PIPES-1:0]    pipe_overflow;
  logic [NUM_PIPES-1:0]    pipe_running;
  logic [NUM_PIPES-1:0]    pipe_frame_start;

  for (genvar p = 0; p < NUM_PIPES; p++) begin : g_pipe
    dprx_stream_pipe u_pipe (
      .clk_core          (clk_core),
      .clk_pix           (clk_pix),
      .core_reset        (core_reset),
      .pix_reset         (pix_reset),
      .test_mode         (test_mode),
      .slot_valid        (slot_valid[p]),
      .slot_data         (slot_data),
      .slot_bytes        (slot_bytes),
      .slot_frame_start  (slot_frame_start),
      .has_slots         (has_slots[p]),
      .enable            (pipe_enable[p]),
      .bpc               (pipe_bpc[2*p +: 2]),
      .width             (pipe_width[13*p +: 13]),
      .height            (pipe_height[13*p +: 13]),
      .pix_data          (pix_data[144*p +: 144]),
      .pix_valid         (pix_valid[p]),
      .pix_sof           (pix_sof[p]),
      .pix_eol           (pix_eol[p]),
      .overflow_event    (pipe_overflow[p]),
      .running           (pipe_running[p]),
      .frame_start_event (pipe_frame_start[p])
    );
  end

  // Registers and core status
  logic                    axi_phase;
  logic                    clear_corrected;
  logic                    clear_failed;
  logic [4:0]              link_status;
  logic [15:0]             corrected_count;
  logic [15:0]             failed_count;
  logic [NUM_PIPES-1:0]    running_status;
  logic [NUM_PIPES-1:0]    slots_status;
  logic [16*NUM_PIPES-1:0] frame_count;
  logic [7:0]              event_pending;

  dprx_regs #(
    .NUM_PIPES (NUM_PIPES)
  ) u_regs (
    .clk             (clk_axi),
    .reset           (axi_reset),
    .core_in_reset   (core_reset),
    .axi_awaddr      (axi_awaddr[11:2]),
    .axi_awvalid     (axi_awvalid),
    .axi_awready     (axi_awready),
    .axi_wdata       (axi_wdata),
    .axi_wstrb       (axi_wstrb),
    .axi_wvalid      (axi_wvalid),
    .axi_wready      (axi_wready),
    .axi_bresp       (axi_bresp),
    .axi_bvalid      (axi_bvalid),
    .axi_bready      (axi_bready),
    .axi_araddr      (axi_araddr[11:2]),
    .axi_arvalid     (axi_arvalid),
    .axi_arready     (axi_arready),
    .axi_rdata       (axi_rdata),
    .axi_rresp       (axi_rresp),
    .axi_rvalid      (axi_rvalid),
    .axi_rready      (axi_rready),
    .irq             (irq),
    .act_request     (act_request),
    .act_taken       (act_taken),
    .vc_active       (vc_active),
    .axi_phase       (axi_phase),
    .clear_corrected (clear_corrected),
    .clear_failed    (clear_failed),
    .link_status     (link_status),
    .corrected_count (corrected_count),
    .failed_count    (failed_count),
    .running_status  (running_status),
    .slots_status    (slots_status),
    .frame_count     (frame_count),
    .event_pending   (event_pending),
    .pipe_enable     (pipe_enable),
    .pipe_bpc        (pipe_bpc),
    .pipe_width      (pipe_width),
    .pipe_height     (pipe_height)
  );

  dprx_core_status #(
    .NUM_PIPES (NUM_PIPES)
  ) u_core_status (
    .clk              (clk_core),
    .reset            (core_reset),
    .axi_phase        (axi_phase),
    .locked           (locked),
    .aligned          (aligned),
    .deskew_overflow  (deskew_overflow),
    .align_lost       (align_lost),
    .corrected_event  (corrected_event),
    .failed_event     (failed_event),
    .pipe_overflow    (pipe_overflow),
    .pipe_frame_start (pipe_frame_start),
    .pipe_running     (pipe_running),
    .vc_active        (vc_active),
    .clear_corrected  (clear_corrected),
    .clear_failed     (clear_failed),
    .link_status      (link_status),
    .corrected_count  (corrected_count),
    .failed_count     (failed_count),
    .running_status   (running_status),
    .slots_status     (slots_status),
    .frame_count      (frame_count),
    .event_pending    (event_pending)
  );

  // Scan chains are stitched by the flow, and address bits 1:0 are ignored.
  assign scan_out = '0;

  logic unused_inputs;
  assign unused_inputs = &{1'b0, scan_en, scan_in, axi_awaddr[1:0], axi_araddr[1:0]};

endmodule

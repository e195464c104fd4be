// Core-domain status, counters and event holding for the register unit.
// Counters and status levels are kept on clk_core, where the single-cycle events happen, and the
// register unit reads them over the synchronous path. Events are held until the next clk_axi edge,
// which we find from the register unit's phase toggle, so none is lost at the 2:1 clock ratio.

module dprx_core_status #(
  parameter int NUM_PIPES = 4
) (
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    axi_phase,
  input  logic [3:0]              locked,
  input  logic                    aligned,
  input  logic                    deskew_overflow,
  input  logic                    align_lost,
  input  logic [1:0]              corrected_event,
  input  logic [1:0]              failed_event,
  input  logic [NUM_PIPES-1:0]    pipe_overflow,
  input  logic [NUM_PIPES-1:0]    pipe_frame_start,
  input  logic [NUM_PIPES-1:0]    pipe_running,
  input  logic [191:0]            vc_active,
  input  logic                    clear_corrected,
  input  logic                    clear_failed,
  output logic [4:0]              link_status,
  output logic [15:0]             corrected_count,
  output logic [15:0]             failed_count,
  output logic [NUM_PIPES-1:0]    running_status,
  output logic [NUM_PIPES-1:0]    slots_status,
  output logic [16*NUM_PIPES-1:0] frame_count,
  output logic [7:0]              event_pending
);

  // clk_axi edge finder
  // The phase toggles on every clk_axi edge. When our copy of it has caught up, the next core edge
  // is a clk_axi edge, and the register unit samples event_pending on that same edge.
  logic axi_phase_seen;
  logic axi_edge_next;

  always_ff @(posedge clk) begin
    if (reset) begin
      axi_phase_seen <= 1'b0;
    end else begin
      axi_phase_seen <= axi_phase;
    end
  end

  assign axi_edge_next = axi_phase == axi_phase_seen;

  // Pipes with slots in the active table
  // The bit is read from the register unit's table and not from the framer's snapshot, which a
  // core reset clears until the next MTP header.
  logic [NUM_PIPES-1:0] table_has_slots;

  always_comb begin
    table_has_slots = '0;
    for (int slot = 1; slot < 64; slot++) begin
      for (int p = 0; p < NUM_PIPES; p++) begin
        if (vc_active[3*slot+2] && (vc_active[3*slot +: 2] == 2'(p))) begin
          table_has_slots[p] = 1'b1;
        end
      end
    end
  end

  // Status levels
  always_ff @(posedge clk) begin
    if (reset) begin
      link_status <= '0;
      running_status <= '0;
      slots_status <= '0;
    end else begin
      link_status <= {aligned, locked};
      running_status <= pipe_running;
      slots_status <= table_has_slots;
    end
  end

  // Held events, in IRQ_STATUS bit order
  logic [7:0] event_now;

  always_comb begin
    event_now = '0;
    event_now[0] = deskew_overflow;
    event_now[1] = align_lost;
    event_now[2] = |failed_event;
    event_now[4 +: NUM_PIPES] = pipe_overflow;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      event_pending <= '0;
    end else if (axi_edge_next) begin
      event_pending <= event_now;
    end else begin
      event_pending <= event_pending | event_now;
    end
  end

  // FEC counters
  // A clear request lasts one clk_axi cycle, and we act on its first core cycle only.
  // The clear acts before the count, so an event in the clear cycle is kept.
  logic clear_corrected_now;
  logic clear_failed_now;
  logic [16:0] corrected_sum;
  logic [16:0] failed_sum;

  assign clear_corrected_now = clear_corrected && !axi_edge_next;
  assign clear_failed_now = clear_failed && !axi_edge_next;
  assign corrected_sum = {1'b0, corrected_count} + 17'(corrected_event);
  assign failed_sum = {1'b0, failed_count} + 17'(failed_event);

  always_ff @(posedge clk) begin
    if (reset) begin
      corrected_count <= '0;
    end else if (clear_corrected_now) begin
      corrected_count <= 16'(corrected_event);
    end else if (corrected_sum[16]) begin
      corrected_count <= 16'hFFFF;
    end else begin
      corrected_count <= corrected_sum[15:0];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      failed_count <= '0;
    end else if (clear_failed_now) begin
      failed_count <= 16'(failed_event);
    end else if (failed_sum[16]) begin
      failed_count <= 16'hFFFF;
    end else begin
      failed_count <= failed_sum[15:0];
    end
  end

  // Frame starts per pipe
  always_ff @(posedge clk) begin
    if (reset) begin
      frame_count <= '0;
    end else begin
      for (int p = 0; p < NUM_PIPES; p++) begin
        if (pipe_frame_start[p]) begin
          frame_count[16*p +: 16] <= frame_count[16*p +: 16] + 16'd1;
        end
      end
    end
  end

endmodule

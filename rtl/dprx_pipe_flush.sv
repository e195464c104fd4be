// Paired flush of a stream pipe and its clock-gate enables, on the ungated clocks.
// The core side runs the handshake: it enters on its own request (reset, disable,
// overflow) or when the pixel side shows a flush, holds until the pixel side has
// seen it, and leaves only after the pixel side has left. The pixel side enters on
// its reset or on the core flush and leaves once the core flush it has seen is over.

module dprx_pipe_flush (
  input  logic core_clock,
  input  logic pix_clock,
  input  logic core_reset,
  input  logic pix_reset,
  input  logic enable,
  input  logic has_slots,
  input  logic overflow,
  input  logic core_drained,
  input  logic pix_drained,
  output logic core_flush,
  output logic pix_flush,
  output logic core_gate_enable,
  output logic pix_gate_enable,
  output logic running
);

  typedef enum logic [1:0] {
    IDLE  = 2'd0,
    ENTER = 2'd1,
    EXIT  = 2'd2
  } flush_state_t;

  flush_state_t state;
  logic         enable_previous;
  logic         pix_flush_at_core;
  logic         pix_seen_at_core;
  logic         pix_seen;
  logic         core_flush_at_pix;
  logic         core_busy;
  logic         core_busy_at_pix;
  logic         flush_request;

  // Core side
  always_ff @(posedge core_clock) begin
    if (core_reset) begin
      enable_previous <= 1'b0;
    end else begin
      enable_previous <= enable;
    end
  end

  // Reset holds ENTER, so the pixel side is flushed by a core reset alone
  always_ff @(posedge core_clock) begin
    if (core_reset) begin
      state <= ENTER;
    end else begin
      case (state)
        IDLE: begin
          if ((enable_previous & ~enable) | overflow | pix_flush_at_core) begin
            state <= ENTER;
          end
        end
        ENTER: begin
          if (pix_seen_at_core) begin
            state <= EXIT;
          end
        end
        default: begin
          // A pixel flush without an acknowledge is a new request from the pixel side
          if (~pix_flush_at_core & ~pix_seen_at_core) begin
            state <= IDLE;
          end else if (pix_flush_at_core & ~pix_seen_at_core) begin
            state <= ENTER;
          end
        end
      endcase
    end
  end

  // The request to the pixel side leaves a register of its own, so that only a
  // flop output enters the synchroniser; it follows ENTER one cycle late.
  always_ff @(posedge core_clock) begin
    if (core_reset) begin
      flush_request <= 1'b1;
    end else begin
      flush_request <= state == ENTER;
    end
  end

  assign core_flush = state != IDLE;
  assign running = enable & ~core_flush;

  dprx_sync #(
    .WIDTH (2)
  ) u_pix_to_core (
    .clk   (core_clock),
    .reset (core_reset),
    .d     ({pix_flush, pix_seen}),
    .q     ({pix_flush_at_core, pix_seen_at_core})
  );

  // Pixel side
  dprx_sync #(
    .WIDTH (2)
  ) u_core_to_pix (
    .clk   (pix_clock),
    .reset (pix_reset),
    .d     ({flush_request, core_busy}),
    .q     ({core_flush_at_pix, core_busy_at_pix})
  );

  always_ff @(posedge pix_clock) begin
    if (pix_reset) begin
      pix_flush <= 1'b1;
      pix_seen <= 1'b0;
    end else if (core_flush_at_pix) begin
      pix_flush <= 1'b1;
      pix_seen <= 1'b1;
    end else if (pix_seen) begin
      pix_flush <= 1'b0;
      pix_seen <= 1'b0;
    end
  end

  // Gate enables. The pixel half stays open while the core half is busy, so entries
  // written after has_slots falls are still read out.
  always_ff @(posedge core_clock) begin
    if (core_reset) begin
      core_busy <= 1'b1;
    end else begin
      core_busy <= core_flush | (enable & has_slots) | ~core_drained;
    end
  end

  assign core_gate_enable = core_reset | core_flush | pix_flush_at_core | (enable & has_slots) | ~core_drained;
  assign pix_gate_enable = pix_reset | pix_flush | core_flush_at_pix | core_busy_at_pix | ~pix_drained;

endmodule

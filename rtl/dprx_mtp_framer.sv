// MTP framer. We count slots from the first data beat after an LL-CP, decode the
// header at slot 0 and take a snapshot of the active VC table there, so the whole
// MTP is steered by the table that was active when it began. Each data slot goes to
// the pipe of its stream with min(16, bytes left) valid bytes, and the frame-start
// flag rides on the stream's first slot of the MTP. Two register stages: lookup and
// steering, then the station that drives the long bus to the pipes.

module dprx_mtp_framer #(
  parameter int NUM_PIPES = 4
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 data_valid,
  input  logic [127:0]         data,
  input  logic                 data_first,
  input  logic [191:0]         vc_active,
  input  logic                 act_taken,
  output logic                 act_request,
  output logic [NUM_PIPES-1:0] slot_valid,
  output logic [127:0]         slot_data,
  output logic [4:0]           slot_bytes,
  output logic                 slot_frame_start,
  output logic [NUM_PIPES-1:0] has_slots
);

  // Slot position
  logic       synced;
  logic [5:0] slot_number;
  logic       header;
  logic       payload;

  assign header = data_valid & (data_first | (synced & (slot_number == 6'd0)));
  assign payload = data_valid & synced & ~data_first & (slot_number != 6'd0);

  always_ff @(posedge clk) begin
    if (reset) begin
      synced <= 1'b0;
      slot_number <= 6'd0;
    end else if (header) begin
      synced <= 1'b1;
      slot_number <= 6'd1;
    end else if (payload) begin
      slot_number <= slot_number + 6'd1;
    end
  end

  // Table snapshot, shifted so that the current slot's entry is always at the bottom.
  // Slot 0's entry is never used, so only slots 1 to 63 are kept.
  logic [188:0] table_entries;
  logic         entry_enable;
  logic [1:0]   entry_stream;

  always_ff @(posedge clk) begin
    if (header) begin
      table_entries <= vc_active[191:3];
    end else if (payload) begin
      table_entries <= {3'b000, table_entries[188:3]};
    end
  end

  assign entry_enable = table_entries[2];
  assign entry_stream = table_entries[1:0];

  // Per-stream byte budget
  logic [9:0]           remaining [NUM_PIPES];
  logic [NUM_PIPES-1:0] start_pending;
  logic [NUM_PIPES-1:0] stream_hit;
  logic [NUM_PIPES-1:0] stream_full;
  logic [NUM_PIPES-1:0] stream_send;

  for (genvar s = 0; s < NUM_PIPES; s++) begin : g_stream
    assign stream_hit[s] = payload & entry_enable & (entry_stream == 2'(s));
    assign stream_full[s] = |remaining[s][9:4];
    assign stream_send[s] = stream_hit[s] & (stream_full[s] | (remaining[s][3:0] != 4'd0));

    // A count above 16 times the slot count needs no clamp: the surplus is never consumed
    always_ff @(posedge clk) begin
      if (reset) begin
        remaining[s] <= 10'd0;
        start_pending[s] <= 1'b0;
      end else if (header) begin
        remaining[s] <= data[16*s+9 -: 10];
        start_pending[s] <= data[16*s+10];
      end else if (stream_hit[s]) begin
        remaining[s] <= stream_full[s] ? {remaining[s][9:4] - 6'd1, remaining[s][3:0]} : 10'd0;
        if (stream_send[s]) begin
          start_pending[s] <= 1'b0;
        end
      end
    end
  end

  // Steering
  logic [4:0] send_bytes;
  logic       send_start;

  always_comb begin
    send_bytes = 5'd0;
    send_start = 1'b0;
    for (int s = 0; s < NUM_PIPES; s++) begin
      if (stream_hit[s]) begin
        send_bytes = stream_full[s] ? 5'd16 : {1'b0, remaining[s][3:0]};
        send_start = start_pending[s];
      end
    end
  end

  // Pipes with slots in the new snapshot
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

  // Lookup stage
  logic [NUM_PIPES-1:0] step_valid;
  logic [127:0]         step_data;
  logic [4:0]           step_bytes;
  logic                 step_start;
  logic [NUM_PIPES-1:0] step_has_slots;

  always_ff @(posedge clk) begin
    if (reset) begin
      step_valid <= '0;
      step_bytes <= 5'd0;
      step_start <= 1'b0;
      step_has_slots <= '0;
    end else begin
      step_valid <= stream_send;
      if (payload) begin
        step_bytes <= send_bytes;
        step_start <= send_start;
      end
      if (header) begin
        step_has_slots <= table_has_slots;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (payload) begin
      step_data <= data;
    end
  end

  // Station towards the pipes
  always_ff @(posedge clk) begin
    if (reset) begin
      slot_valid <= '0;
      slot_bytes <= 5'd0;
      slot_frame_start <= 1'b0;
      has_slots <= '0;
    end else begin
      slot_valid <= step_valid;
      has_slots <= step_has_slots;
      if (|step_valid) begin
        slot_bytes <= step_bytes;
        slot_frame_start <= step_start;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (|step_valid) begin
      slot_data <= step_data;
    end
  end

  // ACT request, held until the register unit has copied the table. A second ACT
  // that arrives while act_taken is high merges into the copy being taken.
  always_ff @(posedge clk) begin
    if (reset) begin
      act_request <= 1'b0;
    end else if (act_taken) begin
      act_request <= 1'b0;
    end else if (header & data[64]) begin
      act_request <= 1'b1;
    end
  end

endmodule

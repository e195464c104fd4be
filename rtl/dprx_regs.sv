// AXI4-Lite register unit on clk_axi, holding the configuration, the interrupts and both VC payload tables.
// One write and one read are handled at a time, and the ready and valid outputs fall without a
// clock edge when rst_axi_n asserts. Core-domain registers come from dprx_core_status, and an
// access to them waits while the core is in reset. An ACT request from the framer copies the
// shadow table into the active table.

module dprx_regs #(
  parameter int NUM_PIPES = 4
) (
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    core_in_reset,

  // AXI4-Lite slave
  input  logic [11:2]             axi_awaddr,
  input  logic                    axi_awvalid,
  output logic                    axi_awready,
  input  logic [31:0]             axi_wdata,
  input  logic [3:0]              axi_wstrb,
  input  logic                    axi_wvalid,
  output logic                    axi_wready,
  output logic [1:0]              axi_bresp,
  output logic                    axi_bvalid,
  input  logic                    axi_bready,
  input  logic [11:2]             axi_araddr,
  input  logic                    axi_arvalid,
  output logic                    axi_arready,
  output logic [31:0]             axi_rdata,
  output logic [1:0]              axi_rresp,
  output logic                    axi_rvalid,
  input  logic                    axi_rready,
  output logic                    irq,

  // Framer
  input  logic                    act_request,
  output logic                    act_taken,
  output logic [191:0]            vc_active,

  // Core status
  output logic                    axi_phase,
  output logic                    clear_corrected,
  output logic                    clear_failed,
  input  logic [4:0]              link_status,
  input  logic [15:0]             corrected_count,
  input  logic [15:0]             failed_count,
  input  logic [NUM_PIPES-1:0]    running_status,
  input  logic [NUM_PIPES-1:0]    slots_status,
  input  logic [16*NUM_PIPES-1:0] frame_count,
  input  logic [7:0]              event_pending,

  // Pipe configuration
  output logic [NUM_PIPES-1:0]    pipe_enable,
  output logic [2*NUM_PIPES-1:0]  pipe_bpc,
  output logic [13*NUM_PIPES-1:0] pipe_width,
  output logic [13*NUM_PIPES-1:0] pipe_height
);

  localparam logic [15:0] ID_CODE = 16'hD921;
  localparam logic [7:0] VERSION = 8'd1;

  // Register offsets
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_LINK_STATUS = 12'h004;
  localparam logic [11:0] ADDR_IRQ_STATUS = 12'h008;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h00C;
  localparam logic [11:0] ADDR_FEC_CORRECTED = 12'h010;
  localparam logic [11:0] ADDR_FEC_FAILED = 12'h014;

  function automatic logic is_pipe_block(input logic [11:6] address_high);
    return address_high == 6'h04;
  endfunction

  function automatic logic is_vc_shadow(input logic [11:5] address_high);
    return address_high == 7'h10;
  endfunction

  function automatic logic is_vc_active(input logic [11:5] address_high);
    return address_high == 7'h11;
  endfunction

  function automatic logic is_core_register(input logic [11:2] word_address);
    logic [11:0] word;
    word = {word_address, 2'b00};
    if (word == ADDR_LINK_STATUS || word == ADDR_FEC_CORRECTED || word == ADDR_FEC_FAILED) begin
      return 1'b1;
    end
    return is_pipe_block(word[11:6]) && word[3:2] == 2'd2 && 32'(word[5:4]) < NUM_PIPES;
  endfunction

  // Write channel
  // Both ready outputs rise one cycle after the address and data are both valid, so the accept
  // cycle always has both valids high and the write acts at its end.
  logic write_ready;
  logic write_accept;
  logic write_response;

  assign write_accept = write_ready && axi_awvalid && axi_wvalid;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_ready <= 1'b0;
    end else begin
      write_ready <= !write_ready
                  && axi_awvalid
                  && axi_wvalid
                  && !write_response
                  && !(is_core_register(axi_awaddr) && core_in_reset);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_response <= 1'b0;
    end else if (write_accept) begin
      write_response <= 1'b1;
    end else if (axi_bready) begin
      write_response <= 1'b0;
    end
  end

  // Write decode
  logic [11:0] write_word;
  logic write_irq_status;
  logic write_irq_enable;

  assign write_word = {axi_awaddr, 2'b00};
  assign write_irq_status = write_accept && write_word == ADDR_IRQ_STATUS;
  assign write_irq_enable = write_accept && write_word == ADDR_IRQ_ENABLE && axi_wstrb[0];

  // Counter clears last one cycle, and dprx_core_status turns them into one core cycle.
  always_ff @(posedge clk) begin
    if (reset) begin
      clear_corrected <= 1'b0;
      clear_failed <= 1'b0;
    end else begin
      clear_corrected <= write_accept && write_word == ADDR_FEC_CORRECTED;
      clear_failed <= write_accept && write_word == ADDR_FEC_FAILED;
    end
  end

  // ACT handshake
  // The framer holds act_request until it sees act_taken, which is high for one cycle. The copy
  // is made at the end of that cycle, so the wide enable comes from a flop.
  always_ff @(posedge clk) begin
    if (reset) begin
      act_taken <= 1'b0;
    end else begin
      act_taken <= act_request && !act_taken;
    end
  end

  // Interrupts
  logic [7:0] irq_status;
  logic [7:0] irq_enable;
  logic [7:0] irq_set;
  logic [7:0] irq_clear;

  assign irq_set = event_pending | {4'b0000, act_taken, 3'b000};
  assign irq_clear = write_irq_status && axi_wstrb[0] ? axi_wdata[7:0] : 8'h00;

  always_ff @(posedge clk) begin
    if (reset) begin
      irq_status <= '0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_set;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      irq_enable <= '0;
    end else if (write_irq_enable) begin
      irq_enable <= axi_wdata[7:0];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      irq <= 1'b0;
    end else begin
      irq <= |(irq_status & irq_enable);
    end
  end

  // Pipe configuration
  logic [1:0] write_pipe;
  logic write_pipe_ctrl;
  logic write_pipe_size;

  assign write_pipe = axi_awaddr[5:4];
  assign write_pipe_ctrl = write_accept && is_pipe_block(axi_awaddr[11:6]) && axi_awaddr[3:2] == 2'd0;
  assign write_pipe_size = write_accept && is_pipe_block(axi_awaddr[11:6]) && axi_awaddr[3:2] == 2'd1;

  always_ff @(posedge clk) begin
    if (reset) begin
      pipe_enable <= '0;
      pipe_bpc <= '0;
      pipe_width <= '0;
      pipe_height <= '0;
    end else begin
      for (int p = 0; p < NUM_PIPES; p++) begin
        if (write_pipe_ctrl && 32'(write_pipe) == p && axi_wstrb[0]) begin
          pipe_enable[p] <= axi_wdata[0];
          pipe_bpc[2*p +: 2] <= axi_wdata[2:1];
        end
        if (write_pipe_size && 32'(write_pipe) == p) begin
          if (axi_wstrb[0]) begin
            pipe_width[13*p +: 8] <= axi_wdata[7:0];
          end
          if (axi_wstrb[1]) begin
            pipe_width[13*p+8 +: 5] <= axi_wdata[12:8];
          end
          if (axi_wstrb[2]) begin
            pipe_height[13*p +: 8] <= axi_wdata[23:16];
          end
          if (axi_wstrb[3]) begin
            pipe_height[13*p+8 +: 5] <= axi_wdata[28:24];
          end
        end
      end
    end
  end

  // VC payload tables
  // Slot s sits at bits 3s+2:3s as {enable, stream}. Slot 0 is the MTP header and has no entry.
  // A shadow write in the copy cycle lands after the copy, so the active table takes the old value.
  logic [191:3] vc_shadow;
  logic [191:3] vc_table;
  logic write_vc_shadow;

  assign write_vc_shadow = write_accept && is_vc_shadow(axi_awaddr[11:5]);

  always_ff @(posedge clk) begin
    if (reset) begin
      vc_shadow <= '0;
    end else begin
      for (int s = 1; s < 64; s++) begin
        if (write_vc_shadow && 32'(axi_awaddr[4:2]) == s / 8 && axi_wstrb[(s % 8) / 2]) begin
          vc_shadow[3*s +: 3] <= axi_wdata[4*(s % 8) +: 3];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      vc_table <= '0;
    end else if (act_taken) begin
      vc_table <= vc_shadow;
    end
  end

  assign vc_active = {vc_table, 3'b000};

  // Read channel
  // A read of a core register during core reset is accepted and then held in read_wait, with
  // rvalid low, until the core is out of reset. It is then answered from a small mux of the core
  // registers, which keeps the held address off the main read mux.
  logic read_busy;
  logic read_ready;
  logic read_accept;
  logic read_blocked;
  logic read_wait;
  logic read_resume;
  logic [11:2] read_address;
  logic [11:2] read_address_held;
  logic axi_rvalid_held;

  assign read_accept = read_ready && axi_arvalid;
  assign read_address = axi_araddr;
  assign read_blocked = is_core_register(axi_araddr) && core_in_reset;
  assign read_resume = read_wait && !core_in_reset;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_busy <= 1'b0;
      read_ready <= 1'b0;
    end else if (read_accept) begin
      read_busy <= 1'b1;
      read_ready <= 1'b0;
    end else if (axi_rvalid && axi_rready) begin
      read_busy <= 1'b0;
      read_ready <= 1'b1;
    end else begin
      read_ready <= !read_busy;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_wait <= 1'b0;
    end else if (read_accept) begin
      read_wait <= read_blocked;
    end else if (read_resume) begin
      read_wait <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (read_accept) begin
      read_address_held <= axi_araddr;
    end
  end

  // Register words
  logic [1:0] read_pipe;
  logic [2:0] read_vc_word;
  logic [31:0] pipe_words [4][3];
  logic [31:0] pipe_word;
  logic [191:0] vc_shadow_slots;
  logic [23:0] shadow_fields;
  logic [23:0] active_fields;
  logic [31:0] vc_word;

  assign read_pipe = read_address[5:4];
  assign read_vc_word = read_address[4:2];
  assign vc_shadow_slots = {vc_shadow, 3'b000};
  assign shadow_fields = vc_shadow_slots[24*read_vc_word +: 24];
  assign active_fields = vc_active[24*read_vc_word +: 24];

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      pipe_words[p][0] = '0;
      pipe_words[p][1] = '0;
      pipe_words[p][2] = '0;
      if (p < NUM_PIPES) begin
        pipe_words[p][0] = {29'd0, pipe_bpc[2*p +: 2], pipe_enable[p]};
        pipe_words[p][1] = {3'd0, pipe_height[13*p +: 13], 3'd0, pipe_width[13*p +: 13]};
        pipe_words[p][2] = {frame_count[16*p +: 16], 14'd0, slots_status[p], running_status[p]};
      end
    end
  end

  assign pipe_word = read_address[3:2] == 2'd3 ? 32'd0 : pipe_words[read_pipe][read_address[3:2]];

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      vc_word[4*j +: 4] = {1'b0, is_vc_active(read_address[11:5]) ? active_fields[3*j +: 3] : shadow_fields[3*j +: 3]};
    end
  end

  // Main read mux, one select per register group
  logic [11:0] read_word;
  logic [31:0] read_data;

  assign read_word = {read_address, 2'b00};

  always_comb begin
    read_data = '0;
    read_data |= read_word == ADDR_ID ? {ID_CODE, VERSION, 8'(NUM_PIPES)} : 32'd0;
    read_data |= read_word == ADDR_LINK_STATUS ? {27'd0, link_status} : 32'd0;
    read_data |= read_word == ADDR_IRQ_STATUS ? {24'd0, irq_status} : 32'd0;
    read_data |= read_word == ADDR_IRQ_ENABLE ? {24'd0, irq_enable} : 32'd0;
    read_data |= read_word == ADDR_FEC_CORRECTED ? {16'd0, corrected_count} : 32'd0;
    read_data |= read_word == ADDR_FEC_FAILED ? {16'd0, failed_count} : 32'd0;
    read_data |= is_pipe_block(read_address[11:6]) ? pipe_word : 32'd0;
    read_data |= is_vc_shadow(read_address[11:5]) || is_vc_active(read_address[11:5]) ? vc_word : 32'd0;
  end

  // Core registers for a read that waited
  logic [11:0] held_word;
  logic [1:0] held_pipe;
  logic [31:0] held_data;

  assign held_word = {read_address_held, 2'b00};
  assign held_pipe = read_address_held[5:4];

  always_comb begin
    case (held_word)
      ADDR_LINK_STATUS: held_data = {27'd0, link_status};
      ADDR_FEC_CORRECTED: held_data = {16'd0, corrected_count};
      ADDR_FEC_FAILED: held_data = {16'd0, failed_count};
      default: held_data = pipe_words[held_pipe][2];
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      axi_rvalid_held <= 1'b0;
    end else if ((read_accept && !read_blocked) || read_resume) begin
      axi_rvalid_held <= 1'b1;
    end else if (axi_rready) begin
      axi_rvalid_held <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (read_accept && !read_blocked) begin
      axi_rdata <= read_data;
    end else if (read_resume) begin
      axi_rdata <= held_data;
    end
  end

  // Phase for dprx_core_status
  always_ff @(posedge clk) begin
    if (reset) begin
      axi_phase <= 1'b0;
    end else begin
      axi_phase <= !axi_phase;
    end
  end

  // Port outputs
  // The synchroniser asserts reset without a clock edge, and we use it here to drop the ready
  // and valid outputs at once.

  assign axi_awready = write_ready && !reset;
  assign axi_wready = write_ready && !reset;
  assign axi_bvalid = write_response && !reset;
  assign axi_arready = read_ready && !reset;
  assign axi_rvalid = axi_rvalid_held && !reset;
  assign axi_bresp = 2'b00;
  assign axi_rresp = 2'b00;

endmodule

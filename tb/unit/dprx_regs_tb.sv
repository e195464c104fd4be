// Unit testbench for dprx_regs with dprx_core_status and the reset synchronisers

`timescale 1ps/1ps

module dprx_regs_tb;

  localparam int CORE_HALF_PS = 500;

  // Clocks, edges aligned as on the chip
  logic clk_core = 1'b0;
  logic clk_axi = 1'b0;

  // Both clocks change in one process, so that flops on the two clocks see each other's old values
  initial forever begin
    #(CORE_HALF_PS);
    clk_core = !clk_core;
    if (clk_core) begin
      clk_axi = !clk_axi;
    end
  end

  logic rst_core_n = 1'b0;
  logic rst_axi_n = 1'b0;
  logic test_mode = 1'b0;

  // AXI master side
  logic [11:0] awaddr = '0;
  logic awvalid = 1'b0;
  logic [31:0] wdata = '0;
  logic [3:0] wstrb = '0;
  logic wvalid = 1'b0;
  logic bready = 1'b1;
  logic [11:0] araddr = '0;
  logic arvalid = 1'b0;
  logic rready = 1'b1;

  // Core-side stimulus
  logic act_request = 1'b0;
  logic [3:0] locked = '0;
  logic aligned = 1'b0;
  logic deskew_overflow = 1'b0;
  logic align_lost = 1'b0;
  logic [1:0] corrected_event = '0;
  logic [1:0] failed_event = '0;
  logic [3:0] pipe_overflow = '0;
  logic [3:0] pipe_frame_start = '0;
  logic [3:0] pipe_running = '0;
  // Pipes named by an enabled entry of an active table
  function automatic logic [3:0] table_slots(logic [191:0] table_bits);
    table_slots = '0;
    for (int slot = 1; slot < 64; slot++) begin
      if (table_bits[3*slot+2]) table_slots[table_bits[3*slot +: 2]] = 1'b1;
    end
  endfunction


  // Outputs of each register unit
  typedef struct packed {
    logic awready;
    logic wready;
    logic [1:0] bresp;
    logic bvalid;
    logic arready;
    logic [31:0] rdata;
    logic [1:0] rresp;
    logic rvalid;
    logic irq;
    logic act_taken;
    logic [191:0] vc_active;
  } axi_outputs_t;

  axi_outputs_t full;
  axi_outputs_t two_pipe;

  logic axi_reset;
  logic core_reset;

  dprx_reset_sync u_axi_reset (
    .clk       (clk_axi),
    .rst_n     (rst_axi_n),
    .test_mode (test_mode),
    .reset     (axi_reset)
  );

  dprx_reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_n     (rst_core_n),
    .test_mode (test_mode),
    .reset     (core_reset)
  );

  // Register unit and core status, NUM_PIPES = 4
  logic [3:0] pipe_enable;
  logic [7:0] pipe_bpc;
  logic [51:0] pipe_width;
  logic [51:0] pipe_height;
  logic full_phase;
  logic full_clear_corrected;
  logic full_clear_failed;
  logic [4:0] full_link_status;
  logic [15:0] full_corrected_count;
  logic [15:0] full_failed_count;
  logic [3:0] full_running_status;
  logic [3:0] full_slots_status;
  logic [63:0] full_frame_count;
  logic [7:0] full_event_pending;

  dprx_regs #(.NUM_PIPES(4)) u_regs (
    .clk             (clk_axi),
    .reset           (axi_reset),
    .core_in_reset   (core_reset),
    .axi_awaddr      (awaddr[11:2]),
    .axi_awvalid     (awvalid),
    .axi_awready     (full.awready),
    .axi_wdata       (wdata),
    .axi_wstrb       (wstrb),
    .axi_wvalid      (wvalid),
    .axi_wready      (full.wready),
    .axi_bresp       (full.bresp),
    .axi_bvalid      (full.bvalid),
    .axi_bready      (bready),
    .axi_araddr      (araddr[11:2]),
    .axi_arvalid     (arvalid),
    .axi_arready     (full.arready),
    .axi_rdata       (full.rdata),
    .axi_rresp       (full.rresp),
    .axi_rvalid      (full.rvalid),
    .axi_rready      (rready),
    .irq             (full.irq),
    .act_request     (act_request),
    .act_taken       (full.act_taken),
    .vc_active       (full.vc_active),
    .axi_phase       (full_phase),
    .clear_corrected (full_clear_corrected),
    .clear_failed    (full_clear_failed),
    .link_status     (full_link_status),
    .corrected_count (full_corrected_count),
    .failed_count    (full_failed_count),
    .running_status  (full_running_status),
    .slots_status    (full_slots_status),
    .frame_count     (full_frame_count),
    .event_pending   (full_event_pending),
    .pipe_enable     (pipe_enable),
    .pipe_bpc        (pipe_bpc),
    .pipe_width      (pipe_width),
    .pipe_height     (pipe_height)
  );

  dprx_core_status #(.NUM_PIPES(4)) u_core_status (
    .clk              (clk_core),
    .reset            (core_reset),
    .axi_phase        (full_phase),
    .locked           (locked),
    .aligned          (aligned),
    .deskew_overflow  (deskew_overflow),
    .align_lost       (align_lost),
    .corrected_event  (corrected_event),
    .failed_event     (failed_event),
    .pipe_overflow    (pipe_overflow),
    .pipe_frame_start (pipe_frame_start),
    .pipe_running     (pipe_running),
    .vc_active        (full.vc_active),
    .clear_corrected  (full_clear_corrected),
    .clear_failed     (full_clear_failed),
    .link_status      (full_link_status),
    .corrected_count  (full_corrected_count),
    .failed_count     (full_failed_count),
    .running_status   (full_running_status),
    .slots_status     (full_slots_status),
    .frame_count      (full_frame_count),
    .event_pending    (full_event_pending)
  );

  // The same with two pipes, on the same bus
  logic [1:0] two_pipe_enable;
  logic [3:0] two_pipe_bpc;
  logic [25:0] two_pipe_width;
  logic [25:0] two_pipe_height;
  logic two_pipe_phase;
  logic two_pipe_clear_corrected;
  logic two_pipe_clear_failed;
  logic [4:0] two_pipe_link_status;
  logic [15:0] two_pipe_corrected_count;
  logic [15:0] two_pipe_failed_count;
  logic [1:0] two_pipe_running_status;
  logic [1:0] two_pipe_slots_status;
  logic [31:0] two_pipe_frame_count;
  logic [7:0] two_pipe_event_pending;

  dprx_regs #(.NUM_PIPES(2)) u_two_pipe_regs (
    .clk             (clk_axi),
    .reset           (axi_reset),
    .core_in_reset   (core_reset),
    .axi_awaddr      (awaddr[11:2]),
    .axi_awvalid     (awvalid),
    .axi_awready     (two_pipe.awready),
    .axi_wdata       (wdata),
    .axi_wstrb       (wstrb),
    .axi_wvalid      (wvalid),
    .axi_wready      (two_pipe.wready),
    .axi_bresp       (two_pipe.bresp),
    .axi_bvalid      (two_pipe.bvalid),
    .axi_bready      (bready),
    .axi_araddr      (araddr[11:2]),
    .axi_arvalid     (arvalid),
    .axi_arready     (two_pipe.arready),
    .axi_rdata       (two_pipe.rdata),
    .axi_rresp       (two_pipe.rresp),
    .axi_rvalid      (two_pipe.rvalid),
    .axi_rready      (rready),
    .irq             (two_pipe.irq),
    .act_request     (act_request),
    .act_taken       (two_pipe.act_taken),
    .vc_active       (two_pipe.vc_active),
    .axi_phase       (two_pipe_phase),
    .clear_corrected (two_pipe_clear_corrected),
    .clear_failed    (two_pipe_clear_failed),
    .link_status     (two_pipe_link_status),
    .corrected_count (two_pipe_corrected_count),
    .failed_count    (two_pipe_failed_count),
    .running_status  (two_pipe_running_status),
    .slots_status    (two_pipe_slots_status),
    .frame_count     (two_pipe_frame_count),
    .event_pending   (two_pipe_event_pending),
    .pipe_enable     (two_pipe_enable),
    .pipe_bpc        (two_pipe_bpc),
    .pipe_width      (two_pipe_width),
    .pipe_height     (two_pipe_height)
  );

  dprx_core_status #(.NUM_PIPES(2)) u_two_pipe_core_status (
    .clk              (clk_core),
    .reset            (core_reset),
    .axi_phase        (two_pipe_phase),
    .locked           (locked),
    .aligned          (aligned),
    .deskew_overflow  (deskew_overflow),
    .align_lost       (align_lost),
    .corrected_event  (corrected_event),
    .failed_event     (failed_event),
    .pipe_overflow    (pipe_overflow[1:0]),
    .pipe_frame_start (pipe_frame_start[1:0]),
    .pipe_running     (pipe_running[1:0]),
    .vc_active        (two_pipe.vc_active),
    .clear_corrected  (two_pipe_clear_corrected),
    .clear_failed     (two_pipe_clear_failed),
    .link_status      (two_pipe_link_status),
    .corrected_count  (two_pipe_corrected_count),
    .failed_count     (two_pipe_failed_count),
    .running_status   (two_pipe_running_status),
    .slots_status     (two_pipe_slots_status),
    .frame_count      (two_pipe_frame_count),
    .event_pending    (two_pipe_event_pending)
  );

  // Checking
  int errors = 0;
  int checks = 0;

  task automatic check(input logic condition, input string what);
    checks++;
    if (!condition) begin
      errors++;
      $display("BENCH FAIL %0t ps: %s", $time, what);
    end
  endtask

  task automatic expect_value(input logic [31:0] seen, input logic [31:0] wanted, input string what);
    check(seen === wanted, $sformatf("%s read %08h, expected %08h", what, seen, wanted));
  endtask

  // Bus tasks
  logic [31:0] two_pipe_read_data;

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobes = 4'hF);
    int cycles;
    @(posedge clk_axi);
    awaddr <= #1 address;
    wdata <= #1 data;
    wstrb <= #1 strobes;
    awvalid <= #1 1'b1;
    wvalid <= #1 1'b1;
    cycles = 0;
    do begin
      @(posedge clk_axi);
      cycles++;
      check(cycles < 2000, $sformatf("write to %03h never accepted", address));
    end while (!(full.awready && full.wready) && cycles < 2000);
    check(two_pipe.awready && two_pipe.wready, "two-pipe unit did not accept with the other");
    awvalid <= #1 1'b0;
    wvalid <= #1 1'b0;
    do begin
      @(posedge clk_axi);
    end while (!full.bvalid);
    check(full.bresp == 2'b00, "write response not OKAY");
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
    int cycles;
    @(posedge clk_axi);
    araddr <= #1 address;
    arvalid <= #1 1'b1;
    cycles = 0;
    do begin
      @(posedge clk_axi);
      cycles++;
    end while (!full.arready && cycles < 2000);
    check(cycles < 2000, $sformatf("read of %03h never accepted", address));
    arvalid <= #1 1'b0;
    do begin
      @(posedge clk_axi);
      cycles++;
    end while (!full.rvalid && cycles < 4000);
    check(cycles < 4000, $sformatf("read of %03h never answered", address));
    check(full.rresp == 2'b00, "read response not OKAY");
    data = full.rdata;
    two_pipe_read_data = two_pipe.rdata;
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] wanted, input string what);
    logic [31:0] data;
    axi_read(address, data);
    expect_value(data, wanted, what);
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(posedge clk_core);
  endtask

  // Reference copies
  logic [2:0] shadow_model [64];
  logic [31:0] data;
  logic [31:0] active_before;

  function automatic logic [31:0] vc_word(input int k);
    logic [31:0] word;
    word = '0;
    for (int j = 0; j < 8; j++) begin
      if (8 * k + j != 0) begin
        word[4*j +: 3] = shadow_model[8*k + j];
      end
    end
    return word;
  endfunction

  // Framer model: holds the request until it sees act_taken
  task automatic send_act();
    int cycles;
    @(posedge clk_core);
    act_request <= #1 1'b1;
    cycles = 0;
    do begin
      @(posedge clk_core);
      cycles++;
    end while (!full.act_taken && cycles < 100);
    check(cycles < 100, "ACT never taken");
    act_request <= #1 1'b0;
  endtask

  // Tests
  initial begin
    for (int s = 0; s < 64; s++) begin
      shadow_model[s] = '0;
    end

    // Outputs in reset
    repeat (3) @(posedge clk_axi);
    check(!full.awready && !full.wready && !full.arready && !full.bvalid && !full.rvalid, "AXI outputs high in reset");
    check(!full.irq, "irq high in reset");

    // Access in the first cycle after the AXI reset ends
    rst_core_n <= #1 1'b1;
    rst_axi_n <= #1 1'b1;
    wait (!axi_reset);
    @(posedge clk_axi);
    araddr <= #1 12'h000;
    arvalid <= #1 1'b1;
    #2;
    check(full.arready, "arready low in the first cycle after reset");
    @(posedge clk_axi);
    arvalid <= #1 1'b0;
    @(posedge clk_axi);
    check(full.rvalid, "rvalid missing one cycle after accept");
    expect_value(full.rdata, 32'hD921_0104, "ID");
    expect_value(two_pipe.rdata, 32'hD921_0102, "ID, two pipes");
    wait (!core_reset);

    // ID is read-only
    axi_write(12'h000, 32'hFFFF_FFFF);
    read_expect(12'h000, 32'hD921_0104, "ID after write");

    // Link status
    locked <= #1 4'b1010;
    aligned <= #1 1'b1;
    core_cycles(4);
    read_expect(12'h004, 32'h0000_001A, "LINK_STATUS");
    locked <= #1 4'b0101;
    aligned <= #1 1'b0;
    core_cycles(4);
    read_expect(12'h004, 32'h0000_0005, "LINK_STATUS");
    read_expect(12'h006, 32'h0000_0005, "LINK_STATUS, low address bits ignored");

    // IRQ enable and strobes
    axi_write(12'h00C, 32'hFFFF_FFA5);
    read_expect(12'h00C, 32'h0000_00A5, "IRQ_ENABLE");
    axi_write(12'h00C, 32'h0000_00FF, 4'b1110);
    read_expect(12'h00C, 32'h0000_00A5, "IRQ_ENABLE, byte 0 not enabled");
    axi_write(12'h00C, 32'h0000_0000);

    // Every core event sets its bit on either phase of clk_axi
    for (int phase = 0; phase < 2; phase++) begin
      @(posedge clk_axi);
      if (phase == 1) begin
        @(posedge clk_core);
      end
      deskew_overflow <= #1 1'b1;
      @(posedge clk_core);
      deskew_overflow <= #1 1'b0;
      align_lost <= #1 1'b1;
      @(posedge clk_core);
      align_lost <= #1 1'b0;
      failed_event <= #1 2'd2;
      @(posedge clk_core);
      failed_event <= #1 2'd0;
      for (int p = 0; p < 4; p++) begin
        pipe_overflow[p] <= #1 1'b1;
        @(posedge clk_core);
        pipe_overflow[p] <= #1 1'b0;
      end
      core_cycles(6);
      read_expect(12'h008, 32'h0000_00F7, $sformatf("IRQ_STATUS after events, phase %0d", phase));
      expect_value(two_pipe_read_data, 32'h0000_0037, "IRQ_STATUS, two pipes");
      axi_write(12'h008, 32'h0000_0000);
      read_expect(12'h008, 32'h0000_00F7, "IRQ_STATUS after writing zeros");
      axi_write(12'h008, 32'h0000_00FF, 4'b1110);
      read_expect(12'h008, 32'h0000_00F7, "IRQ_STATUS, clear without byte enable");
      axi_write(12'h008, 32'h0000_0011);
      read_expect(12'h008, 32'h0000_00E6, "IRQ_STATUS, partial clear");
      axi_write(12'h008, 32'hFFFF_FFFF);
      read_expect(12'h008, 32'h0000_0000, "IRQ_STATUS, cleared");
    end

    // Two events in back-to-back core cycles are one bit, and no event is lost
    @(posedge clk_core);
    deskew_overflow <= #1 1'b1;
    core_cycles(2);
    deskew_overflow <= #1 1'b0;
    core_cycles(4);
    read_expect(12'h008, 32'h0000_0001, "IRQ_STATUS after a two-cycle event");

    // irq follows status and enable
    check(!full.irq, "irq with nothing enabled");
    axi_write(12'h00C, 32'h0000_0001);
    repeat (2) @(posedge clk_axi);
    check(full.irq, "irq missing with bit 0 enabled");
    axi_write(12'h008, 32'h0000_0001);
    repeat (2) @(posedge clk_axi);
    check(!full.irq, "irq still high after clear");

    // Set wins over clear: the event reaches the unit on the same edge as the clearing write
    deskew_overflow <= #1 1'b1;
    core_cycles(4);
    deskew_overflow <= #1 1'b0;
    core_cycles(4);
    fork
      axi_write(12'h008, 32'h0000_0001);
      begin
        wait (full.awready);
        deskew_overflow <= #1 1'b1;
        @(posedge clk_core);
        deskew_overflow <= #1 1'b0;
      end
    join
    read_expect(12'h008, 32'h0000_0001, "IRQ_STATUS, set in the clear cycle");
    axi_write(12'h008, 32'h0000_0001);
    read_expect(12'h008, 32'h0000_0000, "IRQ_STATUS, cleared afterwards");
    axi_write(12'h00C, 32'h0000_0000);

    // FEC counters
    axi_write(12'h010, 32'h0);
    axi_write(12'h014, 32'h0);
    for (int i = 0; i < 5; i++) begin
      @(posedge clk_core);
      corrected_event <= #1 2'd2;
      failed_event <= #1 2'd1;
    end
    @(posedge clk_core);
    corrected_event <= #1 2'd0;
    failed_event <= #1 2'd0;
    core_cycles(4);
    read_expect(12'h010, 32'd10, "FEC_CORRECTED");
    read_expect(12'h014, 32'd5, "FEC_FAILED");
    axi_write(12'h010, 32'h0000_0000, 4'b0000);
    read_expect(12'h010, 32'd0, "FEC_CORRECTED after a write");
    read_expect(12'h014, 32'd5, "FEC_FAILED untouched");
    axi_write(12'h014, 32'h1234_5678);
    read_expect(12'h014, 32'd0, "FEC_FAILED after a write");
    read_expect(12'h008, 32'h0000_0004, "IRQ_STATUS from failed codewords");
    axi_write(12'h008, 32'h0000_00FF);

    // A clear in the cycle of an event leaves the event counted
    fork
      axi_write(12'h010, 32'h0);
      begin
        corrected_event <= #1 2'd1;
        wait (full.awready);
        @(posedge clk_axi);
        @(posedge clk_core);
        corrected_event <= #1 2'd0;
      end
    join
    core_cycles(2);
    read_expect(12'h010, 32'd1, "FEC_CORRECTED, clear in the event cycle");

    // Saturation
    @(posedge clk_core);
    corrected_event <= #1 2'd2;
    failed_event <= #1 2'd1;
    core_cycles(32800);
    corrected_event <= #1 2'd0;
    core_cycles(32800);
    failed_event <= #1 2'd0;
    core_cycles(4);
    read_expect(12'h010, 32'h0000_FFFF, "FEC_CORRECTED saturated");
    read_expect(12'h014, 32'h0000_FFFF, "FEC_FAILED saturated");
    axi_write(12'h010, 32'h0);
    axi_write(12'h014, 32'h0);
    axi_write(12'h008, 32'h0000_00FF);

    // Pipe registers
    for (int p = 0; p < 4; p++) begin
      axi_write(12'h100 + 12'(16 * p), 32'hFFFF_FFF0 | 32'(2 * p + 1));
      axi_write(12'h104 + 12'(16 * p), 32'hE000_E000 | {3'd0, 13'(1000 + p), 3'd0, 13'(4 * p + 8)});
    end
    for (int p = 0; p < 4; p++) begin
      read_expect(12'h100 + 12'(16 * p), 32'(2 * p + 1) & 32'h7, $sformatf("PIPE_CTRL %0d", p));
      expect_value(two_pipe_read_data, p < 2 ? 32'(2 * p + 1) & 32'h7 : 32'h0, $sformatf("PIPE_CTRL %0d, two pipes", p));
      read_expect(12'h104 + 12'(16 * p), {3'd0, 13'(1000 + p), 3'd0, 13'(4 * p + 8)}, $sformatf("PIPE_SIZE %0d", p));
      expect_value(two_pipe_read_data, p < 2 ? {3'd0, 13'(1000 + p), 3'd0, 13'(4 * p + 8)} : 32'h0, $sformatf("PIPE_SIZE %0d, two pipes", p));
      check(pipe_enable[p] && pipe_bpc[2*p +: 2] == 2'(p), $sformatf("pipe %0d configuration outputs", p));
      check(pipe_width[13*p +: 13] == 13'(4 * p + 8) && pipe_height[13*p +: 13] == 13'(1000 + p), $sformatf("pipe %0d size outputs", p));
    end
    axi_write(12'h114, 32'h0AAA_0BBB, 4'b0101);
    read_expect(12'h114, 32'h03AA_00BB, "PIPE_SIZE 1, bytes 0 and 2");
    axi_write(12'h114, 32'h0AAA_0BBB, 4'b1010);
    read_expect(12'h114, 32'h0AAA_0BBB, "PIPE_SIZE 1, bytes 1 and 3");
    axi_write(12'h100, 32'h0000_0006, 4'b1110);
    read_expect(12'h100, 32'h0000_0001, "PIPE_CTRL 0, byte 0 not enabled");
    axi_write(12'h100, 32'h0000_0006);
    read_expect(12'h100, 32'h0000_0006, "PIPE_CTRL 0, disabled");
    check(!pipe_enable[0], "pipe 0 enable output");

    // Pipe status and frame counts
    pipe_running <= #1 4'b0110;
    for (int p = 0; p < 4; p++) begin
      repeat (p + 1) begin
        @(posedge clk_core);
        pipe_frame_start[p] <= #1 1'b1;
        @(posedge clk_core);
        pipe_frame_start[p] <= #1 1'b0;
      end
    end
    core_cycles(4);
    for (int p = 0; p < 4; p++) begin
      read_expect(12'h108 + 12'(16 * p), {16'(p + 1), 14'd0, table_slots(full.vc_active)[p], pipe_running[p]}, $sformatf("PIPE_STATUS %0d", p));
      expect_value(two_pipe_read_data, p < 2 ? {16'(p + 1), 14'd0, table_slots(two_pipe.vc_active)[p], pipe_running[p]} : 32'h0, $sformatf("PIPE_STATUS %0d, two pipes", p));
    end
    axi_write(12'h108, 32'hFFFF_FFFF);
    read_expect(12'h108, {16'd1, 16'd0}, "PIPE_STATUS 0 is read-only");
    @(posedge clk_core);
    pipe_frame_start[3] <= #1 1'b1;
    core_cycles(65536);
    pipe_frame_start[3] <= #1 1'b0;
    core_cycles(4);
    read_expect(12'h138, {16'd4, 14'd0, table_slots(full.vc_active)[3], 1'b0}, "PIPE_STATUS 3 frame count wraps");

    // Unmapped addresses
    for (int i = 0; i < 7; i++) begin
      logic [11:0] address;
      address = i == 0 ? 12'h018 : i == 1 ? 12'h0FC : i == 2 ? 12'h10C : i == 3 ? 12'h140 : i == 4 ? 12'h1F0 : i == 5 ? 12'h240 : 12'hFFC;
      axi_write(address, 32'hFFFF_FFFF);
      read_expect(address, 32'h0, $sformatf("unmapped %03h", address));
    end
    read_expect(12'h100, 32'h0000_0006, "PIPE_CTRL 0 after unmapped writes");

    // VC shadow table, every word, with strobes
    for (int k = 0; k < 8; k++) begin
      logic [31:0] value;
      value = 32'hFFFF_FFFF ^ (32'h1357_9BDF * 32'(k + 1));
      axi_write(12'h200 + 12'(4 * k), value);
      for (int j = 0; j < 8; j++) begin
        shadow_model[8 * k + j] = value[4*j +: 3];
      end
    end
    for (int k = 0; k < 8; k++) begin
      read_expect(12'h200 + 12'(4 * k), vc_word(k), $sformatf("VC_SHADOW %0d", k));
      read_expect(12'h220 + 12'(4 * k), 32'h0, $sformatf("VC_ACTIVE %0d before ACT", k));
    end
    axi_write(12'h204, 32'h0000_0000, 4'b0100);
    shadow_model[12] = '0;
    shadow_model[13] = '0;
    read_expect(12'h204, vc_word(1), "VC_SHADOW 1, byte 2 only");
    axi_write(12'h220, 32'hFFFF_FFFF);
    read_expect(12'h220, 32'h0, "VC_ACTIVE is read-only");

    // ACT copies the shadow table
    send_act();
    core_cycles(4);
    for (int k = 0; k < 8; k++) begin
      read_expect(12'h220 + 12'(4 * k), vc_word(k), $sformatf("VC_ACTIVE %0d after ACT", k));
    end
    for (int s = 0; s < 64; s++) begin
      check(full.vc_active[3*s +: 3] == (s == 0 ? 3'd0 : shadow_model[s]), $sformatf("vc_active slot %0d", s));
    end
    read_expect(12'h008, 32'h0000_0008, "IRQ_STATUS after ACT");
    axi_write(12'h008, 32'h0000_0008);

    // A shadow write in the copy cycle: the copy takes the old value
    active_before = vc_word(3);
    fork
      axi_write(12'h20C, 32'h0000_0000);
      begin
        @(posedge clk_axi);
        @(posedge clk_core);
        act_request <= #1 1'b1;
        @(posedge clk_axi);
        #2;
        check(full.act_taken && full.awready, "ACT copy not in the write accept cycle");
        act_request <= #1 1'b0;
      end
    join
    for (int j = 0; j < 8; j++) begin
      shadow_model[24 + j] = '0;
    end
    read_expect(12'h22C, active_before, "VC_ACTIVE 3 keeps the old shadow value");
    read_expect(12'h20C, 32'h0, "VC_SHADOW 3 takes the write");
    send_act();
    read_expect(12'h22C, 32'h0, "VC_ACTIVE 3 after the next ACT");

    // A write and a read of one register in the same cycle: the read returns the old value
    @(posedge clk_axi);
    awaddr <= #1 12'h00C;
    wdata <= #1 32'h0000_0033;
    wstrb <= #1 4'hF;
    awvalid <= #1 1'b1;
    wvalid <= #1 1'b1;
    @(posedge clk_axi);
    araddr <= #1 12'h00C;
    arvalid <= #1 1'b1;
    @(posedge clk_axi);
    check(full.awready && full.arready, "write and read not accepted together");
    awvalid <= #1 1'b0;
    wvalid <= #1 1'b0;
    arvalid <= #1 1'b0;
    @(posedge clk_axi);
    check(full.rvalid && full.bvalid, "responses missing after a joint accept");
    expect_value(full.rdata, 32'h0, "IRQ_ENABLE read in the write cycle");
    read_expect(12'h00C, 32'h0000_0033, "IRQ_ENABLE after the joint access");
    axi_write(12'h00C, 32'h0);

    // Held responses block the next access
    bready <= #1 1'b0;
    rready <= #1 1'b0;
    @(posedge clk_axi);
    awaddr <= #1 12'h00C;
    wdata <= #1 32'h0000_0001;
    awvalid <= #1 1'b1;
    wvalid <= #1 1'b1;
    araddr <= #1 12'h000;
    arvalid <= #1 1'b1;
    repeat (3) @(posedge clk_axi);
    awvalid <= #1 1'b0;
    wvalid <= #1 1'b0;
    arvalid <= #1 1'b0;
    repeat (4) @(posedge clk_axi);
    check(full.bvalid && full.rvalid, "responses dropped while not taken");
    check(!full.awready && !full.arready, "ready high while a response waits");
    bready <= #1 1'b1;
    rready <= #1 1'b1;
    repeat (2) @(posedge clk_axi);
    check(!full.bvalid && !full.rvalid, "responses held after being taken");
    read_expect(12'h00C, 32'h0000_0001, "IRQ_ENABLE after the held write");
    axi_write(12'h00C, 32'h0);

    // Core registers wait while the core is in reset, AXI registers do not
    axi_write(12'h00C, 32'h0000_0055);
    @(posedge clk_core);
    rst_core_n <= #1 1'b0;
    wait (core_reset);
    begin
      @(posedge clk_axi);
      araddr <= #1 12'h004;
      arvalid <= #1 1'b1;
      @(posedge clk_axi);
      check(full.arready, "core register read not accepted");
      arvalid <= #1 1'b0;
      repeat (20) begin
        @(posedge clk_axi);
        check(!full.rvalid, "core register answered during core reset");
      end
    end
    locked <= #1 4'b1111;
    aligned <= #1 1'b1;
    @(posedge clk_core);
    rst_core_n <= #1 1'b1;
    wait (!core_reset);
    begin
      int cycles;
      cycles = 0;
      while (!full.rvalid && cycles < 20) begin
        @(posedge clk_axi);
        cycles++;
      end
      check(full.rvalid, "core register read did not complete after the core reset");
    end
    @(posedge clk_axi);
    @(posedge clk_core);
    rst_core_n <= #1 1'b0;
    wait (core_reset);
    read_expect(12'h00C, 32'h0000_0055, "IRQ_ENABLE during core reset");
    read_expect(12'h20C, 32'h0, "VC_SHADOW during core reset");
    read_expect(12'h224, vc_word(1), "VC_ACTIVE kept through core reset");
    fork
      axi_write(12'h010, 32'h0);
      begin
        repeat (20) begin
          @(posedge clk_axi);
          check(!full.awready && !full.bvalid, "core register write accepted during core reset");
        end
        @(posedge clk_core);
        rst_core_n <= #1 1'b1;
      end
    join
    core_cycles(4);
    read_expect(12'h004, 32'h0000_001F, "LINK_STATUS after core reset");

    // Access in the first cycle after the core reset ends
    @(posedge clk_core);
    rst_core_n <= #1 1'b0;
    core_cycles(4);
    rst_core_n <= #1 1'b1;
    wait (!core_reset);
    @(posedge clk_axi);
    araddr <= #1 12'h004;
    arvalid <= #1 1'b1;
    @(posedge clk_axi);
    check(full.arready, "read not accepted in the first cycle after core reset");
    arvalid <= #1 1'b0;
    @(posedge clk_axi);
    check(full.rvalid, "read not answered in the first cycle after core reset");
    expect_value(full.rdata, 32'h0000_001F, "LINK_STATUS right after core reset");

    // AXI reset in the middle of an access: outputs fall at once
    @(posedge clk_axi);
    awaddr <= #1 12'h00C;
    wdata <= #1 32'h0000_0077;
    awvalid <= #1 1'b1;
    wvalid <= #1 1'b1;
    wait (full.awready);
    check(full.arready, "arready low active_before the AXI reset");
    #(CORE_HALF_PS / 2);
    rst_axi_n <= #1 1'b0;
    #2;
    check(!full.awready && !full.wready && !full.arready, "ready outputs high after rst_axi_n without a clock edge");
    awvalid <= #1 1'b0;
    wvalid <= #1 1'b0;
    repeat (4) @(posedge clk_axi);
    check(!full.bvalid && !full.rvalid && !full.arready, "outputs high during AXI reset");
    @(posedge clk_axi);
    rst_axi_n <= #1 1'b1;
    wait (!axi_reset);
    @(posedge clk_axi);
    awaddr <= #1 12'h100;
    wdata <= #1 32'h0000_0001;
    awvalid <= #1 1'b1;
    wvalid <= #1 1'b1;
    @(posedge clk_axi);
    @(posedge clk_axi);
    check(full.awready, "write not accepted right after the AXI reset");
    awvalid <= #1 1'b0;
    wvalid <= #1 1'b0;
    read_expect(12'h00C, 32'h0, "IRQ_ENABLE reset by rst_axi_n");
    read_expect(12'h100, 32'h1, "PIPE_CTRL 0 written right after the AXI reset");
    read_expect(12'h104, 32'h0, "PIPE_SIZE 0 reset by rst_axi_n");
    read_expect(12'h224, 32'h0, "VC_ACTIVE reset by rst_axi_n");
    read_expect(12'h204, 32'h0, "VC_SHADOW reset by rst_axi_n");
    read_expect(12'h004, 32'h0000_001F, "LINK_STATUS kept through the AXI reset");

    // Test mode passes the reset input straight through
    test_mode <= #1 1'b1;
    #2;
    check(!axi_reset && !core_reset, "test mode with resets released");
    rst_axi_n <= #1 1'b0;
    #2;
    check(axi_reset, "test mode does not pass the AXI reset through");
    rst_axi_n <= #1 1'b1;
    test_mode <= #1 1'b0;

    $display("checks %0d, errors %0d", checks, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #(400_000_000);
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule

// Self-checking top-level testbench of dprx, one case of tests/cases per run

// DPRX_TOP names the block under test, dprx or its four-pipe configuration dprx_p4
`ifndef DPRX_TOP
`define DPRX_TOP dprx
`endif

module dprx_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import dprx_tb_pkg::*;

  localparam int STIMULUS_DEPTH = 1 << 16;
  localparam int GROUP_DEPTH = 1 << 16;
  localparam int DRAIN_LIMIT = 40000;
  localparam int QUIET_GRACE = 16;

  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] LINK_STATUS = 12'h004;
  localparam logic [11:0] IRQ_STATUS = 12'h008;
  localparam logic [11:0] IRQ_ENABLE = 12'h00C;
  localparam logic [11:0] FEC_CORRECTED = 12'h010;
  localparam logic [11:0] FEC_FAILED = 12'h014;
  localparam logic [11:0] PIPE_CTRL = 12'h100;
  localparam logic [11:0] PIPE_SIZE = 12'h104;
  localparam logic [11:0] PIPE_STATUS = 12'h108;
  localparam logic [11:0] VC_SHADOW = 12'h200;
  localparam logic [11:0] VC_ACTIVE = 12'h220;

  // Clocks and resets
  logic clk_core;
  logic clk_axi;
  logic clk_pix;
  logic rst_core_n = 1'b1;
  logic rst_axi_n = 1'b1;
  logic rst_pix_n = 1'b1;

  dprx_tb_clocks clocks (
    .clk_core (clk_core),
    .clk_axi  (clk_axi),
    .clk_pix  (clk_pix)
  );

  // Design ports
  // The pixel ports are sized for four pipes. A design with fewer leaves the upper bits
  // undriven, and the run takes P from the ID register.
  logic [131:0]           lane_data = '0;
  logic [3:0]             lane_valid = '0;
  logic [144*MAX_PIPES-1:0] pix_data;
  logic [MAX_PIPES-1:0]   pix_valid;
  logic [MAX_PIPES-1:0]   pix_sof;
  logic [MAX_PIPES-1:0]   pix_eol;
  logic [11:0]            axi_awaddr;
  logic                   axi_awvalid;
  logic                   axi_awready;
  logic [31:0]            axi_wdata;
  logic [3:0]             axi_wstrb;
  logic                   axi_wvalid;
  logic                   axi_wready;
  logic [1:0]             axi_bresp;
  logic                   axi_bvalid;
  logic                   axi_bready;
  logic [11:0]            axi_araddr;
  logic                   axi_arvalid;
  logic                   axi_arready;
  logic [31:0]            axi_rdata;
  logic [1:0]             axi_rresp;
  logic                   axi_rvalid;
  logic                   axi_rready;
  logic                   irq;
  logic [7:0]             scan_out;

  `DPRX_TOP dut (
    .clk_core    (clk_core),
    .clk_axi     (clk_axi),
    .clk_pix     (clk_pix),
    .rst_core_n  (rst_core_n),
    .rst_axi_n   (rst_axi_n),
    .rst_pix_n   (rst_pix_n),
    .lane_data   (lane_data),
    .lane_valid  (lane_valid),
    .pix_data    (pix_data),
    .pix_valid   (pix_valid),
    .pix_sof     (pix_sof),
    .pix_eol     (pix_eol),
    .axi_awaddr  (axi_awaddr),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_bresp   (axi_bresp),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_araddr  (axi_araddr),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .irq         (irq),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (8'h00),
    .scan_out    (scan_out)
  );

  dprx_tb_axi axi (
    .clk_axi     (clk_axi),
    .rst_axi_n   (rst_axi_n),
    .rst_core_n  (rst_core_n),
    .axi_awaddr  (axi_awaddr),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_bresp   (axi_bresp),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_araddr  (axi_araddr),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready)
  );

  // $finish ends the run only at the end of the time step, so later code checks failed.
  bit failed = 0;

  task automatic fail(input string reason);
    if (failed || axi.failed) return;
    failed = 1;
    $display("BENCH FAIL %s (core cycle %0d, time %0.3f ns)", reason, stim_line, $realtime);
    $finish;
  endtask

  // Case data
  string        test_name;
  string        case_root = "tests/cases";
  dprx_case     test_case;
  int           stimulus_cycles = 0;
  logic [135:0] stimulus [STIMULUS_DEPTH];
  logic [163:0] expected [MAX_PIPES * GROUP_DEPTH];
  int           group_count [MAX_PIPES];
  int           listed_frames [MAX_PIPES];
  int           pipes = 0;

  function automatic int count_lines(string file);
    int    fd;
    int    lines;
    string line;
    fd = $fopen(file, "r");
    if (fd == 0) return -1;
    lines = 0;
    while (!$feof(fd)) begin
      line = "";
      void'($fgets(line, fd));
      if (line.len() > 1) lines++;
    end
    $fclose(fd);
    return lines;
  endfunction

  function automatic logic [15:0] frame_of(int pipe, int index);
    return expected[pipe * GROUP_DEPTH + index][161:146];
  endfunction

  function automatic logic [145:0] group_of(int pipe, int index);
    return expected[pipe * GROUP_DEPTH + index][145:0];
  endfunction

  function automatic bit starts_frame(int pipe, int index);
    return index == 0 || frame_of(pipe, index) != frame_of(pipe, index - 1);
  endfunction

  task automatic load_case();
    string problem;
    string file;
    string root;
    int    lines;

    // A function call as an argument of new breaks the C++ that the simulator writes
    root = pipe_case_root(case_root, pipes);
    test_case = new(test_name, root);
    problem = test_case.load();
    if (problem != "") fail({"case ", test_name, ": ", problem});
    stimulus_cycles = test_case.cycles;
    if (stimulus_cycles > STIMULUS_DEPTH) fail("stimulus longer than the bench holds");

    file = {test_case.folder, "/stim.hex"};
    lines = count_lines(file);
    if (lines != stimulus_cycles) fail($sformatf("%s has %0d lines, case.txt says %0d", file, lines, stimulus_cycles));
    $readmemh(file, stimulus, 0, stimulus_cycles - 1);

    for (int p = 0; p < MAX_PIPES; p++) begin
      file = {test_case.folder, $sformatf("/pipe%0d.hex", p)};
      lines = count_lines(file);
      group_count[p] = (lines < 0) ? 0 : lines;
      listed_frames[p] = 0;
      if (group_count[p] > GROUP_DEPTH) fail($sformatf("%s longer than the bench holds", file));
      if (group_count[p] > 0) begin
        $readmemh(file, expected, p * GROUP_DEPTH, p * GROUP_DEPTH + group_count[p] - 1);
        for (int i = 0; i < group_count[p]; i++) begin
          if (starts_frame(p, i)) listed_frames[p]++;
          if (starts_frame(p, i) != group_of(p, i)[145])
            fail($sformatf("%s line %0d: pix_sof does not match the frame field", file, i + 1));
        end
      end
      if (test_case.frames[p] >= 0 && test_case.frames[p] > listed_frames[p])
        fail($sformatf("case asks %0d frames of pipe %0d, pipe%0d.hex lists %0d", test_case.frames[p], p, p, listed_frames[p]));
    end
  endtask

  // Stimulus
  // stim_line is the stimulus line driven in the current core cycle. It moves on the rising
  // edge, so processes that schedule by it wait on the falling edge and act mid-cycle.
  bit stimulus_on = 0;
  int next_line = 0;
  int stim_line = -1;

  always @(posedge clk_core) begin
    if (stimulus_on) begin
      if (next_line < stimulus_cycles) {lane_valid, lane_data} <= stimulus[next_line];
      else {lane_valid, lane_data} <= '0;
      stim_line <= next_line;
      next_line <= next_line + 1;
    end
  end

  task automatic wait_cycle(input int target);
    while (stim_line < target) @(negedge clk_core);
  endtask

  // Register shadow of what the bench wrote
  logic [31:0] shadow_pipe_ctrl [MAX_PIPES];
  logic [31:0] shadow_pipe_size [MAX_PIPES];
  logic [31:0] shadow_vc [8];
  logic [31:0] shadow_irq_enable;
  bit          pipe_enabled [MAX_PIPES];
  bit          case_rewrites_after_axi_reset = 0;

  function automatic logic [31:0] with_strobe(logic [31:0] old, logic [31:0] data, logic [3:0] strobe);
    logic [31:0] mask;
    mask = {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
    return (old & ~mask) | (data & mask);
  endfunction

  function automatic logic [31:0] vc_mask(int k);
    return (k == 0) ? 32'h7777_7770 : 32'h7777_7777;
  endfunction

  task automatic clear_shadow();
    for (int p = 0; p < MAX_PIPES; p++) begin
      shadow_pipe_ctrl[p] = '0;
      shadow_pipe_size[p] = '0;
    end
    for (int k = 0; k < 8; k++) shadow_vc[k] = '0;
    shadow_irq_enable = '0;
  endtask

  task automatic note_enables();
    for (int p = 0; p < MAX_PIPES; p++) pipe_enabled[p] = shadow_pipe_ctrl[p][0];
  endtask

  task automatic register_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hF);
    logic [11:0] word;
    int          p;

    axi.write(address, data, strobe);
    word = {address[11:2], 2'b00};
    p = int'(word[7:4]);
    if (word == IRQ_ENABLE) shadow_irq_enable = with_strobe(shadow_irq_enable, data, strobe) & 32'hFF;
    if (word[11:8] == 4'h1 && p < pipes && word[3:0] == 4'h0) shadow_pipe_ctrl[p] = with_strobe(shadow_pipe_ctrl[p], data, strobe) & 32'h7;
    if (word[11:8] == 4'h1 && p < pipes && word[3:0] == 4'h4) shadow_pipe_size[p] = with_strobe(shadow_pipe_size[p], data, strobe) & 32'h1FFF_1FFF;
    if (word >= VC_SHADOW && word < VC_ACTIVE) begin
      p = int'((word - VC_SHADOW) >> 2);
      shadow_vc[p] = with_strobe(shadow_vc[p], data, strobe) & vc_mask(p);
    end
    note_enables();
  endtask

  function automatic int bits_per_component(int p);
    case (shadow_pipe_ctrl[p][2:1])
      2'd0: return 6;
      2'd1: return 8;
      2'd2: return 10;
      default: return 12;
    endcase
  endfunction

  function automatic int line_padding_bits(int p);
    int line_bits;
    line_bits = int'(shadow_pipe_size[p][12:0]) * 3 * bits_per_component(p);
    return ((line_bits + 127) / 128) * 128 - line_bits;
  endfunction

  // Pixel checker
  // A pipe must give exactly its listed groups in order. Exempt frames are missing from the
  // list, and where the frame numbers jump the pipe may output anything until it gives the
  // first group of the next listed frame. Output after the last listed frame is allowed
  // only when the frames after it are exempt.
  bit     checking_on = 0;
  int     position [MAX_PIPES];
  bit     require_sof [MAX_PIPES];
  int     frames_done [MAX_PIPES];
  int     dropped_groups [MAX_PIPES];
  int     disabled_edges [MAX_PIPES];
  logic [7:0] valid_history [MAX_PIPES];
  int     core_reset_edges = 0;
  int     pix_reset_edges = 0;
  longint last_output_edge = 0;
  longint pix_edges = 0;

  // Throughput window
  // The figure counts from a quarter to three quarters of the stimulus. By then the lanes
  // have locked and aligned and every stream is past its first frame start, and the window
  // closes long before the stimulus ends, so the FIFOs hold their steady fill at both ends.
  longint payload_bits = 0;
  int     window_first = 0;
  int     window_last = 0;

  function automatic bit after_gap(int p, int index);
    if (group_count[p] == 0) return test_case.is_exempt(p, 0);
    if (index >= group_count[p]) return test_case.is_exempt(p, int'(frame_of(p, group_count[p] - 1)) + 1);
    if (index == 0) return frame_of(p, 0) != 0;
    return starts_frame(p, index) && frame_of(p, index) != frame_of(p, index - 1) + 16'd1;
  endfunction

  function automatic string describe(int p, int index);
    if (index >= group_count[p]) return $sformatf("past the last of %0d listed groups", group_count[p]);
    return $sformatf("group %0d (frame %0d)", index, frame_of(p, index));
  endfunction

  task automatic check_group(input int p, input logic [145:0] group);
    if (require_sof[p] && !group[145]) fail($sformatf("pipe %0d: pix_valid without pix_sof after a flush", p));
    if (group[145]) require_sof[p] = 0;

    if (position[p] < group_count[p] && group == group_of(p, position[p])) begin
      position[p]++;
      if (position[p] == group_count[p] || starts_frame(p, position[p])) frames_done[p]++;
      return;
    end

    if (after_gap(p, position[p])) begin
      dropped_groups[p]++;
      return;
    end

    if (position[p] < group_count[p])
      fail($sformatf("pipe %0d: %s mismatch: got sof %0b eol %0b data %036h, expected sof %0b eol %0b data %036h",
                     p, describe(p, position[p]), group[145], group[144], group[143:0],
                     group_of(p, position[p])[145], group_of(p, position[p])[144], group_of(p, position[p])[143:0]));
    fail($sformatf("pipe %0d: group after the last of %0d listed groups: sof %0b eol %0b data %036h",
                   p, group_count[p], group[145], group[144], group[143:0]));
  endtask

  always @(posedge clk_pix) begin
    pix_edges <= pix_edges + 1;
    if (!rst_pix_n) pix_reset_edges <= pix_reset_edges + 1;
    else pix_reset_edges <= 0;
    if (!rst_core_n) core_reset_edges <= core_reset_edges + 1;
    else core_reset_edges <= 0;

    if (checking_on) begin
      // Bits above the design's own pipes are not driven, so they are not judged.
      for (int p = 0; p < pipes; p++) begin
        logic [143:0] data;
        data = pix_data[144*p +: 144];
        if ($isunknown({pix_valid[p], pix_sof[p], pix_eol[p], data})) fail($sformatf("pipe %0d: pixel outputs unknown after reset", p));

        if (pipe_enabled[p]) disabled_edges[p] <= 0;
        else if (disabled_edges[p] < 1000) disabled_edges[p] <= disabled_edges[p] + 1;
        // A flush must have stopped the pipe by QUIET_GRACE pixel clocks after a core reset or a
        // disable, so its next output must start a frame.
        if (core_reset_edges >= QUIET_GRACE || pix_reset_edges >= 3 || disabled_edges[p] >= QUIET_GRACE) require_sof[p] = 1;
        valid_history[p] <= {valid_history[p][6:0], pix_valid[p]};

        if (!pix_valid[p]) begin
          if (data != '0 || pix_sof[p] || pix_eol[p])
            fail($sformatf("pipe %0d: pix_data, pix_sof or pix_eol not zero while pix_valid is low", p));
        end else begin
          last_output_edge <= pix_edges;
          if (pix_reset_edges >= 3) fail($sformatf("pipe %0d: pix_valid during rst_pix_n", p));
          if (disabled_edges[p] >= QUIET_GRACE) fail($sformatf("pipe %0d: pix_valid while the pipe is disabled", p));
          if (shadow_pipe_ctrl[p][2:1] == 2'd3 && &valid_history[p])
            fail($sformatf("pipe %0d: pix_valid high on 9 clocks in a row at 12 bits per component", p));
          check_group(p, {pix_sof[p], pix_eol[p], data});
          if (stim_line >= window_first && stim_line < window_last) begin
            payload_bits += 12 * bits_per_component(p);
            if (pix_eol[p]) payload_bits += line_padding_bits(p);
          end
        end
      end
    end
  end

  // Output registers
  // Pixel outputs may change only on a rising edge of clk_pix, and AXI outputs only on a
  // rising edge of clk_axi or with rst_axi_n. Each is compared just after the falling edge
  // with its value just after the rising edge.
  logic [144*MAX_PIPES+3*MAX_PIPES-1:0] pixel_outputs;
  logic [41:0]                          axi_outputs;

  logic [144*MAX_PIPES+3*MAX_PIPES-1:0] pipe_mask;

  always_comb
    for (int p = 0; p < MAX_PIPES; p++) begin
      pipe_mask[3*MAX_PIPES + 144*p +: 144] = {144{p < pipes}};
      pipe_mask[2*MAX_PIPES + p] = (p < pipes);
      pipe_mask[MAX_PIPES + p] = (p < pipes);
      pipe_mask[p] = (p < pipes);
    end

  always @(posedge clk_pix) begin
    #0.01;
    pixel_outputs = {pix_data, pix_valid, pix_sof, pix_eol};
  end

  always @(negedge clk_pix) begin
    #0.01;
    if (checking_on && rst_pix_n && ({pix_data, pix_valid, pix_sof, pix_eol} & pipe_mask) !== (pixel_outputs & pipe_mask))
      fail("pixel outputs changed on a falling edge of clk_pix");
  end

  always @(posedge clk_axi) begin
    #0.01;
    axi_outputs = {axi_awready, axi_wready, axi_bresp, axi_bvalid, axi_arready, axi_rdata, axi_rresp, axi_rvalid, irq};
  end

  always @(negedge clk_axi) begin
    #0.01;
    if (checking_on && rst_axi_n
        && {axi_awready, axi_wready, axi_bresp, axi_bvalid, axi_arready, axi_rdata, axi_rresp, axi_rvalid, irq} !== axi_outputs)
      fail("AXI outputs or irq changed away from a rising edge of clk_axi");
  end

  function automatic bit pipe_finished(int p);
    return position[p] == group_count[p];
  endfunction

  function automatic bit all_finished();
    for (int p = 0; p < MAX_PIPES; p++)
      if (!pipe_finished(p)) return 0;
    return 1;
  endfunction

  // Pin events
  // Resets are asserted and released in mid-cycle, away from every clock edge. The actions
  // are put in cycle order first, so that one process serves them all without forks.
  typedef struct {
    int    cycle;
    string pin;
    int    value;
  } pin_action_t;

  initial begin : pin_events
    pin_action_t actions[$];
    pin_action_t action;
    int          at;

    wait (stimulus_on);
    foreach (test_case.events[i]) begin
      case (test_case.events[i].kind)
        "reset_core", "reset_pix": begin
          action = '{test_case.events[i].cycle, test_case.events[i].kind, 0};
          at = actions.size();
          while (at > 0 && actions[at - 1].cycle > action.cycle) at--;
          actions.insert(at, action);
          action = '{test_case.events[i].cycle + test_case.events[i].argument, test_case.events[i].kind, 1};
        end
        "pix_period": action = '{test_case.events[i].cycle, "pix_period", test_case.events[i].argument};
        "reset_axi": continue;
        default: fail({"event kind the bench does not know: ", test_case.events[i].kind});
      endcase
      at = actions.size();
      while (at > 0 && actions[at - 1].cycle > action.cycle) at--;
      actions.insert(at, action);
    end

    foreach (actions[i]) begin
      wait_cycle(actions[i].cycle);
      case (actions[i].pin)
        "reset_core": rst_core_n = actions[i].value[0];
        "reset_pix": rst_pix_n = actions[i].value[0];
        default: clocks.set_pix_period_ps(actions[i].value);
      endcase
    end
  end

  // Register traffic
  // One process issues every AXI access in stimulus order: the case's writes, the checks
  // that go with each reset, and background traffic while the link runs.
  bit background_on = 1;
  int background_step = 0;

  task automatic check_id();
    logic [31:0] data;
    axi.read(ID, data);
    if (data[31:16] !== 16'hD921 || data[15:8] !== 8'd1 || data[7:0] < 2 || data[7:0] > 4)
      fail($sformatf("ID reads 0x%08h", data));
    if (pipes != 0 && data[7:0] != pipes) fail($sformatf("ID gives %0d pipes, earlier %0d", data[7:0], pipes));
    pipes = data[7:0];
  endtask

  function automatic bit pipe_unused(int p);
    return p < pipes && group_count[p] == 0 && !shadow_pipe_ctrl[p][0];
  endfunction

  logic [31:0] size_patterns [4] = '{32'h1FFF_1FFF, 32'h0AAA_1555, 32'h1555_0AAA, 32'h0000_0000};

  // Writes go only where they cannot disturb the streams: the shadow table with the value it
  // already holds, and the registers of pipes that the case leaves idle.
  task automatic background_access();
    logic [31:0] data;
    int          k;
    int          p;

    k = background_step % 8;
    p = background_step % MAX_PIPES;
    case (background_step % 6)
      0: check_id();
      1: axi.read(LINK_STATUS, data);
      2: begin
        register_write(VC_SHADOW + 12'(4 * k), shadow_vc[k]);
        axi.check(VC_SHADOW + 12'(4 * k), shadow_vc[k], '1, "VC_SHADOW during traffic");
      end
      3: axi.read(PIPE_STATUS + 12'(16 * p), data);
      4: begin
        if (p >= pipes) begin
          axi.write(PIPE_SIZE + 12'(16 * p), 32'h0123_0456);
          axi.check(PIPE_SIZE + 12'(16 * p), 32'h0, '1, "of an absent pipe");
        end else if (pipe_unused(p)) begin
          data = shadow_pipe_size[p];
          register_write(PIPE_SIZE + 12'(16 * p), size_patterns[(background_step / 6) % 4]);
          axi.check(PIPE_SIZE + 12'(16 * p), shadow_pipe_size[p], '1, "of an idle pipe");
          register_write(PIPE_SIZE + 12'(16 * p), ~shadow_pipe_size[p], (background_step / 12 % 2 == 0) ? 4'b0101 : 4'b1010);
          axi.check(PIPE_SIZE + 12'(16 * p), shadow_pipe_size[p], '1, "of an idle pipe after a write of some bytes");
          register_write(PIPE_SIZE + 12'(16 * p), data);
          data = shadow_pipe_ctrl[p];
          register_write(PIPE_CTRL + 12'(16 * p), 32'h6);
          axi.check(PIPE_CTRL + 12'(16 * p), 32'h6, '1, "of an idle pipe");
          register_write(PIPE_CTRL + 12'(16 * p), data);
        end
      end
      default: register_write(IRQ_ENABLE, shadow_irq_enable);
    endcase
    background_step++;
  endtask

  // The longest background step takes about 80 core cycles, so none starts within
  // BACKGROUND_MARGIN of a case item, and an item that still comes late fails the run.
  localparam int BACKGROUND_MARGIN = 200;

  task automatic background_until(input int cycle);
    int entry_line;
    entry_line = stim_line;
    while (background_on && stim_line + BACKGROUND_MARGIN < cycle && stim_line < stimulus_cycles) begin
      background_access();
      wait_cycle(stim_line + 48);
    end
    wait_cycle(cycle);
    if (entry_line < cycle && stim_line > cycle + 2) fail($sformatf("the bench reached its item for cycle %0d only at cycle %0d", cycle, stim_line));
  endtask

  // While the core is in reset, an access to an AXI-domain register completes as usual and
  // one to a core-domain register waits until the core is out of reset. A case write that
  // falls in the reset goes out together with the read, and must wait as well.
  task automatic core_reset_accesses(input int cycle, input int hold, input bit with_write,
                                     input logic [11:0] write_address, input logic [31:0] write_data);
    logic [31:0] data;
    bit          same_edge;
    wait_cycle(cycle + 4);
    if (rst_core_n) fail("rst_core_n not asserted by its event");
    if (hold >= 24) check_id();
    if (with_write) begin
      axi.write_and_read_apart(write_address, write_data, LINK_STATUS, data, same_edge);
      $display("rst_core_n at cycle %0d held %0d: write of 0x%03h and LINK_STATUS read presented in the reset completed at cycle %0d",
               cycle, hold, write_address, stim_line);
    end else begin
      axi.read(LINK_STATUS, data);
      $display("rst_core_n at cycle %0d held %0d: LINK_STATUS read presented in the reset completed at cycle %0d",
               cycle, hold, stim_line);
    end
    if (!rst_core_n) fail("LINK_STATUS read completed while rst_core_n is asserted");
    if (data[4:0] !== 5'b0) fail($sformatf("LINK_STATUS reads 0x%08h right after a core reset", data));
  endtask

  // The first access goes out in the first clk_axi cycle after the reset ends.
  task automatic pix_reset_accesses(input int cycle, input int hold);
    logic [31:0] data;
    longint      start_edge;
    wait_cycle(cycle + hold);
    wait (rst_pix_n);
    @(posedge clk_axi);
    start_edge = axi.edge_index;
    axi.read(PIPE_STATUS, data);
    $display("rst_pix_n at cycle %0d held %0d: PIPE_STATUS read presented in the first clk_axi cycle after it, accepted %0d edges later",
             cycle, hold, axi.read_accept_edge - start_edge);
    check_id();
  endtask

  // The port counts as in reset until the first clk_axi edge after its two-stage synchroniser
  // has released, so the access is presented in the cycle that starts at the third edge.
  task automatic axi_reset(input int cycle, input int hold);
    longint release_edge;
    wait_cycle(cycle);
    rst_axi_n = 1'b0;
    clear_shadow();
    note_enables();
    wait_cycle(cycle + hold);
    rst_axi_n = 1'b1;
    repeat (3) @(posedge clk_axi);
    release_edge = axi.edge_index;
    check_id();
    $display("rst_axi_n at cycle %0d held %0d: ID read presented after the third clk_axi edge, accepted %0d edges later",
             cycle, hold, axi.read_accept_edge - release_edge);

    // Only a few reset values are read here, because the case writes the configuration
    // again soon after the reset and its next ACT must find the new table.
    axi.check(VC_ACTIVE, 32'h0, '1, "after rst_axi_n");
    axi.check(IRQ_ENABLE, 32'h0, '1, "after rst_axi_n");
    axi.check(PIPE_CTRL, 32'h0, '1, "after rst_axi_n");

    if (!case_rewrites_after_axi_reset)
      foreach (test_case.writes[i])
        if (test_case.writes[i].cycle == 0) register_write(test_case.writes[i].address, test_case.writes[i].data);
  endtask

  typedef struct {
    int          cycle;
    int          kind;
    logic [11:0] address;
    logic [31:0] data;
    logic [31:0] mask;
    int          argument;
    bit          with_write;
  } register_item_t;

  localparam int ITEM_WRITE = 0;
  localparam int ITEM_CORE = 1;
  localparam int ITEM_PIX = 2;
  localparam int ITEM_AXI = 3;
  localparam int ITEM_READ = 4;

  function automatic void insert_item(ref register_item_t items[$], input register_item_t item);
    int at;
    at = items.size();
    while (at > 0 && items[at - 1].cycle > item.cycle) at--;
    items.insert(at, item);
  endfunction

  function automatic int core_reset_holding(int cycle);
    foreach (test_case.events[i])
      if (test_case.events[i].kind == "reset_core" && cycle > test_case.events[i].cycle
          && cycle < test_case.events[i].cycle + test_case.events[i].argument) return i;
    return -1;
  endfunction

  task automatic register_traffic();
    register_item_t items[$];
    register_item_t item;
    int             reset_write [int];

    foreach (test_case.writes[i]) begin
      int holding;
      if (test_case.writes[i].cycle == 0) continue;
      // The first write of a core-domain register that falls inside a core reset is presented
      // with that reset's read. The bench issues accesses one after another, and the read
      // holds until the core is out of reset, so a separate write would come too late.
      holding = core_reset_holding(test_case.writes[i].cycle);
      if (holding >= 0 && is_core_register(test_case.writes[i].address) && !reset_write.exists(holding)) begin
        reset_write[holding] = i;
        continue;
      end
      item = '{test_case.writes[i].cycle, ITEM_WRITE, test_case.writes[i].address, test_case.writes[i].data, '1, 0, 0};
      items.push_back(item);
    end
    foreach (test_case.events[i]) begin
      item = '{test_case.events[i].cycle, ITEM_WRITE, '0, '0, '1, test_case.events[i].argument, 0};
      case (test_case.events[i].kind)
        "reset_core": item.kind = ITEM_CORE;
        "reset_pix": item.kind = ITEM_PIX;
        "reset_axi": item.kind = ITEM_AXI;
        default: continue;
      endcase
      if (reset_write.exists(i)) begin
        item.with_write = 1;
        item.address = test_case.writes[reset_write[i]].address;
        item.data = test_case.writes[reset_write[i]].data;
      end
      insert_item(items, item);
    end
    foreach (test_case.reads[i]) begin
      item = '{test_case.reads[i].cycle, ITEM_READ, test_case.reads[i].address, test_case.reads[i].value,
               test_case.reads[i].mask, 0, 0};
      insert_item(items, item);
    end

    foreach (items[i]) begin
      background_until(items[i].cycle);
      case (items[i].kind)
        ITEM_WRITE: register_write(items[i].address, items[i].data);
        ITEM_CORE: core_reset_accesses(items[i].cycle, items[i].argument, items[i].with_write, items[i].address, items[i].data);
        ITEM_PIX: pix_reset_accesses(items[i].cycle, items[i].argument);
        ITEM_AXI: axi_reset(items[i].cycle, items[i].argument);
        ITEM_READ: axi.check(items[i].address, items[i].data, items[i].mask, $sformatf("at cycle %0d", items[i].cycle));
        default: ;
      endcase
    end
    background_until(stimulus_cycles);
  endtask

  // Checks after the drain
  task automatic check_expected_registers();
    foreach (test_case.expects[i])
      axi.check(test_case.expects[i].address, test_case.expects[i].value, '1, "expected by the case");
  endtask

  task automatic check_irq(input logic [31:0] status, input logic [31:0] enable, input string when);
    repeat (3) @(posedge clk_axi);
    if (irq !== |(status[7:0] & enable[7:0]))
      fail($sformatf("irq is %0b with IRQ_STATUS 0x%02h and IRQ_ENABLE 0x%02h %s", irq, status[7:0], enable[7:0], when));
  endtask

  task automatic check_register_rules();
    logic [31:0] status;
    logic [31:0] enable;
    logic [31:0] data;
    logic [31:0] previous;
    bit          same_edge;
    logic [31:0] active_table [8];
    logic [11:0] unmapped [4] = '{12'h018, 12'h0FC, 12'h300, 12'hFFC};

    // Identity, unmapped and read-only addresses
    check_id();
    axi.write(ID, 32'hFFFF_FFFF);
    check_id();
    foreach (unmapped[i]) axi.check(unmapped[i], 32'h0, '1, "unmapped");
    for (int p = pipes; p < MAX_PIPES; p++) begin
      axi.check(PIPE_CTRL + 12'(16 * p), 32'h0, '1, "of an absent pipe");
      axi.check(PIPE_STATUS + 12'(16 * p), 32'h0, '1, "of an absent pipe");
    end
    for (int k = 0; k < 8; k++) begin
      axi.read(VC_ACTIVE + 12'(4 * k), previous);
      active_table[k] = previous;
      axi.write(VC_ACTIVE + 12'(4 * k), ~previous);
      axi.check(VC_ACTIVE + 12'(4 * k), previous, '1, "after a write to the read-only table");
      axi.check(VC_SHADOW + 12'(4 * k), shadow_vc[k], '1, "at the end");
    end

    // Has-slots bit against the active table
    // The lanes are idle by now, so no ACT can change the table between these reads.
    for (int p = 0; p < pipes; p++) begin
      bit owns_slot;
      logic [3:0] field;
      owns_slot = 0;
      for (int slot = 1; slot < 64; slot++) begin
        field = active_table[slot / 8][4 * (slot % 8) +: 4];
        if (field[2] && int'(field[1:0]) == p) owns_slot = 1;
      end
      axi.check(PIPE_STATUS + 12'(16 * p), {30'b0, owns_slot, 1'b0}, 32'h2, "has-slots bit against VC_ACTIVE at the end");
    end

    // Interrupt output against status and enable
    axi.read(IRQ_STATUS, status);
    axi.read(IRQ_ENABLE, enable);
    if (enable !== shadow_irq_enable) fail($sformatf("IRQ_ENABLE reads 0x%08h, written 0x%08h", enable, shadow_irq_enable));
    check_irq(status, enable, "at the end");
    register_write(IRQ_ENABLE, 32'h0);
    check_irq(status, 32'h0, "with every source masked");
    register_write(IRQ_ENABLE, 32'hFF);
    check_irq(status, 32'hFF, "with every source enabled");

    // Byte strobes
    register_write(IRQ_ENABLE, 32'h0000_0000, 4'b1110);
    axi.check(IRQ_ENABLE, 32'hFF, '1, "after a write without byte 0");
    register_write(VC_SHADOW + 12'h4, 32'h1234_5678, 4'b0101);
    axi.check(VC_SHADOW + 12'h4, shadow_vc[1], '1, "after a write of bytes 0 and 2");
    register_write(VC_SHADOW, 32'hFFFF_FFFF);
    axi.check(VC_SHADOW, 32'h7777_7770, '1, "with every bit written");

    // A write and a read of one register in one cycle
    axi.write_and_read(IRQ_ENABLE, 32'h0000_0055, data, same_edge);
    shadow_irq_enable = 32'h55;
    if (same_edge && data !== 32'hFF) fail($sformatf("IRQ_ENABLE read with a write in one cycle gives 0x%08h, not the old 0xFF", data));
    if (!same_edge && data !== 32'hFF && data !== 32'h55) fail($sformatf("IRQ_ENABLE reads 0x%08h", data));
    axi.check(IRQ_ENABLE, 32'h55, '1, "after a write");

    // Pipe registers of a disabled pipe
    // Size and mode may change only while a pipe is disabled, so each pipe is disabled
    // here, after its last frame, and then restored.
    for (int p = 0; p < pipes; p++) begin
      logic [31:0] ctrl;
      logic [31:0] size;
      logic [11:0] ctrl_address;
      logic [11:0] size_address;

      ctrl = shadow_pipe_ctrl[p];
      size = shadow_pipe_size[p];
      ctrl_address = PIPE_CTRL + 12'(16 * p);
      size_address = PIPE_SIZE + 12'(16 * p);
      register_write(ctrl_address, ctrl & ~32'h1);
      repeat (40) @(posedge clk_axi);
      axi.check(PIPE_STATUS + 12'(16 * p), 32'h0, 32'h1, "running bit of a disabled pipe");
      foreach (size_patterns[i]) begin
        register_write(size_address, size_patterns[i]);
        axi.check(size_address, size_patterns[i], '1, "of a disabled pipe");
        register_write(size_address, ~size_patterns[i], (i % 2 == 0) ? 4'b0101 : 4'b1010);
        axi.check(size_address, shadow_pipe_size[p], '1, "of a disabled pipe after a write of some bytes");
      end
      register_write(ctrl_address, 32'hFFFF_FFFE);
      axi.check(ctrl_address, 32'h6, '1, "of a disabled pipe");
      register_write(ctrl_address, 32'h0000_0000, 4'b1110);
      axi.check(ctrl_address, 32'h6, '1, "of a disabled pipe after a write without byte 0");
      register_write(size_address, size);
      register_write(ctrl_address, ctrl);

      // Enabling a pipe whose flush has ended starts no new flush, so its running bit must
      // read 1 in the first read after the enable. The enable is tried at a few delays.
      if (ctrl[0]) begin
        axi.check(PIPE_STATUS + 12'(16 * p), 32'h1, 32'h1, "running bit in the first read after the enable");
        for (int delay = 0; delay < 10; delay += 3) begin
          register_write(ctrl_address, ctrl & ~32'h1);
          repeat (40 + delay) @(posedge clk_axi);
          register_write(ctrl_address, ctrl);
          axi.check(PIPE_STATUS + 12'(16 * p), 32'h1, 32'h1, "running bit in the first read after the enable");
        end
      end
    end

    // Write one to clear, then the counters
    register_write(IRQ_STATUS, status);
    axi.read(IRQ_STATUS, data);
    if ((data & status) !== 32'h0) fail($sformatf("IRQ_STATUS 0x%08h after clearing 0x%08h", data, status));
    check_irq(data, 32'h55, "after the clear");
    axi.write(FEC_CORRECTED, 32'h0);
    axi.check(FEC_CORRECTED, 32'h0, '1, "after a write");
    axi.write(FEC_FAILED, 32'h1);
    axi.check(FEC_FAILED, 32'h0, '1, "after a write");
  endtask

  task automatic check_frames();
    for (int p = 0; p < MAX_PIPES; p++) begin
      if (!pipe_finished(p))
        fail($sformatf("pipe %0d: output stopped at %s of %0d listed groups", p, describe(p, position[p]), group_count[p]));
      if (test_case.frames[p] >= 0 && frames_done[p] != test_case.frames[p])
        fail($sformatf("pipe %0d: %0d frames output, the case asks %0d", p, frames_done[p], test_case.frames[p]));
      if (group_count[p] > 0)
        $display("pipe %0d: %0d frames, %0d groups checked, %0d groups dropped in exempt frames",
                 p, frames_done[p], group_count[p], dropped_groups[p]);
    end
  endtask

  // Watchdog
  initial begin : watchdog
    real limit_ns;
    wait (test_case != null && stimulus_cycles > 0);
    limit_ns = (stimulus_cycles + DRAIN_LIMIT + 20000) * clocks.core_period_ns;
    #(limit_ns);
    fail("watchdog: the run did not finish");
  end

  // Run
  initial begin : run
    int drain;

    if (!$value$plusargs("test=%s", test_name)) fail("no +test=<case> given");
    void'($value$plusargs("cases=%s", case_root));
    if ($test$plusargs("quiet_registers")) background_on = 0;
    clear_shadow();
    note_enables();
    for (int p = 0; p < MAX_PIPES; p++) begin
      require_sof[p] = 1;
      position[p] = 0;
      frames_done[p] = 0;
      dropped_groups[p] = 0;
      disabled_edges[p] = 0;
      valid_history[p] = '0;
    end

    // Power-on reset
    // The resets fall after time 0 so that the synchronisers see an edge.
    #0.1;
    rst_core_n = 1'b0;
    rst_axi_n = 1'b0;
    rst_pix_n = 1'b0;
    repeat (20) @(negedge clk_core);
    #0.1;
    rst_pix_n = 1'b1;
    @(negedge clk_core);
    rst_core_n = 1'b1;
    @(negedge clk_core);
    rst_axi_n = 1'b1;
    repeat (3) @(posedge clk_axi);
    check_id();

    // The case folder follows the number of pipes that ID gives
    load_case();
    clocks.set_pix_period_ps(test_case.pix_period_ps);
    foreach (test_case.writes[i])
      foreach (test_case.events[j])
        if (test_case.events[j].kind == "reset_axi" && test_case.writes[i].cycle > test_case.events[j].cycle)
          case_rewrites_after_axi_reset = 1;
    window_first = stimulus_cycles / 4;
    window_last = 3 * stimulus_cycles / 4;
    repeat (4) @(posedge clk_pix);
    checking_on = 1;
    for (int p = 0; p < MAX_PIPES; p++)
      if (group_count[p] > 0 && p >= pipes) fail($sformatf("the case has output for pipe %0d, the design has %0d pipes", p, pipes));

    // Configuration before the stimulus
    foreach (test_case.writes[i])
      if (test_case.writes[i].cycle == 0) register_write(test_case.writes[i].address, test_case.writes[i].data);
    for (int p = 0; p < MAX_PIPES; p++) require_sof[p] = 1;

    // Stimulus with register traffic alongside
    @(negedge clk_core);
    stimulus_on = 1;
    register_traffic();
    wait_cycle(stimulus_cycles + 200);

    // Drain
    drain = 0;
    while (!(all_finished() && pix_edges > last_output_edge + 64)) begin
      @(negedge clk_core);
      if (++drain > DRAIN_LIMIT) begin
        for (int p = 0; p < MAX_PIPES; p++)
          if (!pipe_finished(p))
            fail($sformatf("pipe %0d: no output after %s of %0d listed groups", p, describe(p, position[p]), group_count[p]));
        fail("pixel outputs still active after the drain time");
      end
    end

    $display("%0d background register accesses during the stimulus", background_step);
    check_expected_registers();
    check_frames();
    check_register_rules();

    if (test_name == "workload")
      $display("FIGURE payload_bits_per_cycle %0.2f", real'(payload_bits) / real'(window_last - window_first));
    repeat (100) @(posedge clk_pix);
    if (!failed && !axi.failed) $display("BENCH PASS");
    $finish;
  end

endmodule

// Unit testbench of the MTP framer and three stream pipes
`timescale 1ps / 1ps

module dprx_pipe_tb;

  localparam int PIPES = 3;
  localparam int STREAMS = 4;

  // Clocks
  logic clk_core = 1'b0;
  logic clk_pix = 1'b0;
  int   pix_half_ps = 833;
  bit   pix_stopped = 1'b0;

  always #444 clk_core = ~clk_core;

  initial begin
    forever begin
      #(pix_half_ps);
      if (!pix_stopped) begin
        clk_pix = ~clk_pix;
      end
    end
  end

  // Core cycle count, read by the monitors at each rising edge
  longint core_cycle = 0;

  always @(posedge clk_core) begin
    core_cycle <= core_cycle + 1;
  end

  // DUT
  logic                 core_reset = 1'b1;
  logic                 pix_reset = 1'b1;
  logic                 data_valid = 1'b0;
  logic [127:0]         data = '0;
  logic                 data_first = 1'b0;
  logic [191:0]         vc_active = '0;
  logic [191:0]         vc_shadow = '0;
  logic                 act_taken = 1'b0;
  logic                 act_request;
  logic [PIPES-1:0]     slot_valid;
  logic [127:0]         slot_data;
  logic [4:0]           slot_bytes;
  logic                 slot_frame_start;
  logic [PIPES-1:0]     has_slots;
  logic [PIPES-1:0]     enable = '0;
  logic [1:0]           bpc [PIPES];
  logic [12:0]          width [PIPES];
  logic [12:0]          height [PIPES];
  logic [143:0]         pix_data [PIPES];
  logic [PIPES-1:0]     pix_valid;
  logic [PIPES-1:0]     pix_sof;
  logic [PIPES-1:0]     pix_eol;
  logic [PIPES-1:0]     overflow_event;
  logic [PIPES-1:0]     running;
  logic [PIPES-1:0]     frame_start_event;

  dprx_mtp_framer #(
    .NUM_PIPES (PIPES)
  ) u_framer (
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

  for (genvar p = 0; p < PIPES; p++) begin : g_pipe
    dprx_stream_pipe u_pipe (
      .clk_core          (clk_core),
      .clk_pix           (clk_pix),
      .core_reset        (core_reset),
      .pix_reset         (pix_reset),
      .test_mode         (1'b0),
      .slot_valid        (slot_valid[p]),
      .slot_data         (slot_data),
      .slot_bytes        (slot_bytes),
      .slot_frame_start  (slot_frame_start),
      .has_slots         (has_slots[p]),
      .enable            (enable[p]),
      .bpc               (bpc[p]),
      .width             (width[p]),
      .height            (height[p]),
      .pix_data          (pix_data[p]),
      .pix_valid         (pix_valid[p]),
      .pix_sof           (pix_sof[p]),
      .pix_eol           (pix_eol[p]),
      .overflow_event    (overflow_event[p]),
      .running           (running[p]),
      .frame_start_event (frame_start_event[p])
    );
  end

  int errors = 0;

  task automatic fail(input string text);
    errors++;
    $display("ERROR %0t: %s", $time, text);
  endtask

  // Register unit model: the ACT copy happens on a clk_axi edge (every second core
  // edge) and act_taken is high for one clk_axi cycle, which is two core cycles.
  // Every DUT input in this bench changes 100 ps after the edge, because Verilator may
  // resume a timed process before the DUT has sampled that edge.
  bit     axi_phase = 1'b0;
  longint act_copies = 0;

  always @(posedge clk_core) begin
    bit request;
    request = act_request;
    #100;
    axi_phase = ~axi_phase;
    if (axi_phase) begin
      if (request && !act_taken) begin
        vc_active = vc_shadow;
        act_taken = 1'b1;
        act_copies++;
      end else begin
        act_taken = 1'b0;
      end
    end
  end

  // Stream source
  int          stream_bpc [STREAMS];
  int          stream_width [STREAMS];
  int          stream_height [STREAMS];
  int          stream_limit [STREAMS];
  bit          stream_random [STREAMS];
  bit          stream_hold [STREAMS];
  int          frame_number [STREAMS];
  bit          frame_open [STREAMS];
  byte         frame_bytes [STREAMS][$];
  int          byte_index [STREAMS];
  int          frames_sent [STREAMS];
  bit          source_on = 1'b0;
  bit          source_stop = 1'b0;
  bit          source_restart = 1'b0;
  int          duty_percent = 100;
  int          act_at_mtp = -1;
  logic [191:0] act_table;
  longint      mtp_count = 0;
  int          fixed_count [STREAMS][$];

  function automatic logic [11:0] pixel_value(int stream, int frame, int line, int pixel, int component, int depth);
    logic [31:0] x;
    x = 32'(stream * 1000003) ^ 32'(frame * 7919) ^ 32'(line * 104729) ^ 32'(pixel * 31) ^ 32'(component * 17);
    x = x * 32'd2654435761;
    x = x ^ (x >> 13);
    return 12'(x & ((32'd1 << depth) - 1));
  endfunction

  function automatic int line_bytes(int stream);
    int bits;
    bits = stream_width[stream] * 3 * stream_bpc[stream];
    return ((bits + 127) / 128) * 16;
  endfunction

  function automatic void build_frame(int stream);
    int  depth;
    int  stride;
    byte line_data [];
    frame_bytes[stream].delete();
    depth = stream_bpc[stream];
    stride = line_bytes(stream);
    line_data = new[stride];
    for (int line = 0; line < stream_height[stream]; line++) begin
      foreach (line_data[i]) begin
        line_data[i] = 8'd0;
      end
      for (int k = 0; k < stream_width[stream]; k++) begin
        for (int c = 0; c < 3; c++) begin
          logic [11:0] value;
          value = pixel_value(stream, frame_number[stream], line, k, c, depth);
          for (int b = 0; b < depth; b++) begin
            int bit_index;
            bit_index = (3 * k + c) * depth + b;
            line_data[bit_index / 8][bit_index % 8] = value[b];
          end
        end
      end
      foreach (line_data[i]) begin
        frame_bytes[stream].push_back(line_data[i]);
      end
    end
  endfunction

  // Beats steered per pipe, for the latency figure: cycle and first byte index. These
  // are rings rather than queues, because Verilator loses pops on an array of queues
  // shared between a timed process and an always block.
  localparam int RING = 1 << 16;

  longint beat_cycle [PIPES][RING];
  longint beat_first [PIPES][RING];
  int     beat_head [PIPES];
  int     beat_tail [PIPES];
  longint bytes_in [PIPES];
  byte    sent_bytes [PIPES][16 * RING];
  bit     content_check = 1'b0;

  longint driven_cycle;
  bit     link_down = 1'b0;
  bit     at_edge = 1'b0;

  // The beat after a reset goes out in the first cycle, so that the framer's first
  // cycle out of reset carries the LL-CP's first data beat.
  task automatic send_beat(input logic [127:0] beat, input bit first);
    if (core_reset) begin
      link_down = 1'b1;
    end
    if (link_down) begin
      if (core_reset) begin
        @(posedge clk_core);
        #100;
        data_valid = 1'b0;
        data_first = 1'b0;
      end
      return;
    end
    if (!at_edge) begin
      while (!first && ($urandom % 100) >= duty_percent) begin
        @(posedge clk_core);
        #100;
        data_valid = 1'b0;
        data_first = 1'b0;
      end
      @(posedge clk_core);
      #100;
    end
    at_edge = 1'b0;
    data_valid = 1'b1;
    data = beat;
    data_first = first;
    driven_cycle = core_cycle;
  endtask

  task automatic send_mtp(input bit first);
    logic [127:0] header;
    logic [191:0] table_now;
    int           count [STREAMS];
    int           slots [STREAMS];
    int           taken [STREAMS];
    int           start [STREAMS];
    header = '0;
    table_now = vc_active;
    foreach (slots[s]) begin
      slots[s] = 0;
    end
    for (int slot = 1; slot < 64; slot++) begin
      if (table_now[3 * slot + 2]) begin
        slots[table_now[3 * slot +: 2]]++;
      end
    end

    // Header: per-stream count and frame start
    for (int s = 0; s < STREAMS; s++) begin
      int limit;
      count[s] = 0;
      taken[s] = 0;
      start[s] = 0;
      if (!frame_open[s] && !source_stop && !stream_hold[s] && stream_width[s] != 0 && slots[s] != 0) begin
        build_frame(s);
        frame_open[s] = 1'b1;
        byte_index[s] = 0;
      end
      if (frame_open[s] && slots[s] != 0) begin
        limit = 16 * slots[s];
        if (fixed_count[s].size() != 0) begin
          limit = fixed_count[s].pop_front();
        end else if (stream_random[s]) begin
          limit = 1 + int'($urandom % (16 * slots[s]));
        end else if (stream_limit[s] != 0 && stream_limit[s] < limit) begin
          limit = stream_limit[s];
        end
        count[s] = frame_bytes[s].size() - byte_index[s];
        if (count[s] > limit) begin
          count[s] = limit;
        end
        start[s] = byte_index[s];
        header[16 * s +: 10] = 10'(count[s]);
        header[16 * s + 10] = byte_index[s] == 0;
        if (byte_index[s] == 0) begin
          frames_sent[s]++;
        end
      end else if (slots[s] != 0) begin
        // Some counts above the allocation, which the framer must clamp
        header[16 * s +: 10] = 10'($urandom % 1024) & {10{stream_random[s]}};
      end
    end
    header[64] = mtp_count == longint'(act_at_mtp);
    if (header[64]) begin
      vc_shadow = act_table;
    end
    send_beat(header, first);

    // Slots in table order
    for (int slot = 1; slot < 64; slot++) begin
      logic [127:0] beat;
      beat = {$urandom, $urandom, $urandom, $urandom};
      if (table_now[3 * slot + 2]) begin
        int s;
        int n;
        s = table_now[3 * slot +: 2];
        n = count[s] - taken[s];
        if (n > 16) begin
          n = 16;
        end
        for (int i = 0; i < n; i++) begin
          beat[8 * i +: 8] = frame_bytes[s][start[s] + taken[s] + i];
        end
        taken[s] += n;
        send_beat(beat, 1'b0);
        if (s < PIPES && n > 0 && !link_down) begin
          beat_cycle[s][beat_tail[s] % RING] = driven_cycle;
          beat_first[s][beat_tail[s] % RING] = bytes_in[s];
          beat_tail[s]++;
          for (int i = 0; i < n; i++) begin
            sent_bytes[s][int'((bytes_in[s] + longint'(i)) % longint'(16 * RING))] = beat[8 * i +: 8];
          end
          bytes_in[s] += n;
        end
      end else begin
        send_beat(beat, 1'b0);
      end
    end

    for (int s = 0; s < STREAMS; s++) begin
      if (frame_open[s]) begin
        byte_index[s] += count[s];
        if (byte_index[s] == frame_bytes[s].size()) begin
          frame_open[s] = 1'b0;
          frame_number[s]++;
        end
      end
    end
    mtp_count++;
  endtask

  // A core reset stops the link; the source starts again with a new LL-CP.
  initial begin
    bit first;
    first = 1'b1;
    forever begin
      if (!source_on || core_reset) begin
        @(posedge clk_core);
        #100;
        if (!source_on || core_reset) begin
          data_valid = 1'b0;
          data_first = 1'b0;
        end else begin
          at_edge = 1'b1;
        end
        first = 1'b1;
        link_down = 1'b0;
      end else begin
        send_mtp(first);
        first = link_down;
        link_down = 1'b0;
      end
    end
  end

  // Latency from a beat at the framer to the first FIFO write holding its bytes
  longint bytes_out [PIPES];
  int     entry_fill [PIPES];
  longint latency_worst = 0;
  longint latency_count = 0;
  bit     latency_track = 1'b0;

  for (genvar p = 0; p < PIPES; p++) begin : g_latency
    always @(posedge clk_core) begin
      if (g_pipe[p].u_pipe.fifo_write) begin
        int fill;
        fill = int'(g_pipe[p].u_pipe.fifo_write_fill);
        if (content_check) begin
          for (int i = 0; i < fill; i++) begin
            longint index;
            index = bytes_out[p] - entry_fill[p] + i;
            if (g_pipe[p].u_pipe.write_data[8 * i +: 8] != sent_bytes[p][int'(index % longint'(16 * RING))]) begin
              fail($sformatf("pipe %0d: FIFO byte %0d (fill %0d, stream byte %0d) is %h", p, i, fill, index,
                             g_pipe[p].u_pipe.write_data[8 * i +: 8]));
            end
          end
        end
        bytes_out[p] += longint'(fill - entry_fill[p]);
        entry_fill[p] = fill == 16 ? 0 : fill;
        while (beat_head[p] != beat_tail[p] && beat_first[p][beat_head[p] % RING] < bytes_out[p]) begin
          longint latency;
          latency = core_cycle - beat_cycle[p][beat_head[p] % RING];
          if (latency_track) begin
            latency_count++;
            if (latency > 5 && latency_worst <= 5) begin
              $display("pipe %0d: beat at cycle %0d, first byte %0d, written at cycle %0d", p,
                       beat_cycle[p][beat_head[p] % RING], beat_first[p][beat_head[p] % RING], core_cycle);
            end
            if (latency > latency_worst) begin
              latency_worst = latency;
            end
          end
          beat_head[p]++;
        end
      end
    end
  end

  // Pixel checker
  bit     check_on [PIPES];
  bit     in_frame [PIPES];
  int     frame_seen [PIPES];
  int     next_frame [PIPES];
  int     line_seen [PIPES];
  int     group_seen [PIPES];
  int     frames_done [PIPES];
  int     frames_cut [PIPES];
  int     frames_skipped [PIPES];
  longint groups_seen [PIPES];
  longint pix_clocks = 0;
  bit     recovery_watch [PIPES];
  bit     recovery_frame [PIPES];
  bit     recovered [PIPES];
  int     frames_after_recovery [PIPES];
  longint overflow_seen [PIPES];

  function automatic logic [143:0] expected_group(int stream, int frame, int line, int group);
    logic [143:0] value;
    int depth;
    depth = stream_bpc[stream];
    value = '0;
    for (int k = 0; k < 4; k++) begin
      for (int c = 0; c < 3; c++) begin
        value[36 * k + 12 * c +: 12] = pixel_value(stream, frame, line, 4 * group + k, c, depth) << (12 - depth);
      end
    end
    return value;
  endfunction

  always @(posedge clk_pix) begin
    pix_clocks <= pix_clocks + 1;
  end

  for (genvar p = 0; p < PIPES; p++) begin : g_check
    always @(posedge clk_core) begin
      if (overflow_event[p]) begin
        overflow_seen[p]++;
      end
    end

    always @(posedge clk_pix) begin
      if (!pix_valid[p]) begin
        if (pix_data[p] != '0 || pix_sof[p] || pix_eol[p]) begin
          fail($sformatf("pipe %0d: data or flags while pix_valid is low", p));
        end
      end else if (check_on[p]) begin
        groups_seen[p]++;
        if (pix_sof[p]) begin
          int found;
          if (in_frame[p]) begin
            frames_cut[p]++;
            if (recovery_frame[p] || recovered[p]) begin
              fail($sformatf("pipe %0d: frame %0d after recovery was cut", p, frame_seen[p]));
            end
          end
          found = -1;
          for (int f = next_frame[p]; f < frames_sent[p]; f++) begin
            if (found < 0 && pix_data[p] == expected_group(p, f, 0, 0)) begin
              found = f;
            end
          end
          if (found < 0) begin
            fail($sformatf("pipe %0d: first group matches no frame from %0d", p, next_frame[p]));
            in_frame[p] = 1'b0;
          end else begin
            if (recovered[p] && found != next_frame[p]) begin
              fail($sformatf("pipe %0d: frames %0d to %0d skipped after recovery", p, next_frame[p], found - 1));
            end
            frames_skipped[p] += found - next_frame[p];
            frame_seen[p] = found;
            next_frame[p] = found + 1;
            in_frame[p] = 1'b1;
            line_seen[p] = 0;
            group_seen[p] = 0;
            recovery_frame[p] = recovery_watch[p];
            recovery_watch[p] = 1'b0;
          end
        end else if (!in_frame[p]) begin
          fail($sformatf("pipe %0d: pix_valid outside a frame", p));
        end
        if (in_frame[p]) begin
          bit last;
          if (pix_data[p] != expected_group(p, frame_seen[p], line_seen[p], group_seen[p])) begin
            fail($sformatf("pipe %0d: frame %0d line %0d group %0d: got %h expected %h", p, frame_seen[p],
                           line_seen[p], group_seen[p], pix_data[p],
                           expected_group(p, frame_seen[p], line_seen[p], group_seen[p])));
          end
          last = group_seen[p] == stream_width[p] / 4 - 1;
          if (pix_eol[p] != last) begin
            fail($sformatf("pipe %0d: pix_eol %0b at group %0d", p, pix_eol[p], group_seen[p]));
          end
          if (last) begin
            group_seen[p] = 0;
            line_seen[p]++;
            if (line_seen[p] == stream_height[p]) begin
              in_frame[p] = 1'b0;
              frames_done[p]++;
              if (recovery_frame[p] || recovered[p]) begin
                frames_after_recovery[p]++;
                recovered[p] = 1'b1;
              end
              recovery_frame[p] = 1'b0;
            end
          end else begin
            group_seen[p]++;
          end
        end
      end
    end
  end

  // Residue values reached, and gated clock edges while a pipe should be idle
  bit [15:0] residue_seen;
  longint    gated_core_edges [PIPES];
  longint    gated_pix_edges [PIPES];

  always @(posedge clk_core) begin
    if (g_pipe[0].u_pipe.u_repacker.in_valid) begin
      residue_seen[g_pipe[0].u_pipe.u_repacker.residue_count] <= 1'b1;
    end
    if (g_pipe[1].u_pipe.u_repacker.in_valid) begin
      residue_seen[g_pipe[1].u_pipe.u_repacker.residue_count] <= 1'b1;
    end
    if (g_pipe[2].u_pipe.u_repacker.in_valid) begin
      residue_seen[g_pipe[2].u_pipe.u_repacker.residue_count] <= 1'b1;
    end
  end

  for (genvar p = 0; p < PIPES; p++) begin : g_edges
    always @(posedge g_pipe[p].u_pipe.gated_core_clock) begin
      gated_core_edges[p]++;
    end
    always @(posedge g_pipe[p].u_pipe.gated_pix_clock) begin
      gated_pix_edges[p]++;
    end
  end

  // Helpers
  task automatic core_cycles(input int n);
    repeat (n) @(posedge clk_core);
  endtask

  function automatic logic [191:0] make_table(int first0, int last0, int first1, int last1, int first2, int last2,
                                              int first3, int last3);
    logic [191:0] value;
    value = '0;
    for (int slot = 1; slot < 64; slot++) begin
      if (slot >= first0 && slot <= last0) value[3 * slot +: 3] = 3'b100;
      if (slot >= first1 && slot <= last1) value[3 * slot +: 3] = 3'b101;
      if (slot >= first2 && slot <= last2) value[3 * slot +: 3] = 3'b110;
      if (slot >= first3 && slot <= last3) value[3 * slot +: 3] = 3'b111;
    end
    return value;
  endfunction

  task automatic set_stream(input int s, input int depth, input int pixels, input int lines);
    stream_bpc[s] = depth;
    stream_width[s] = pixels;
    stream_height[s] = lines;
    if (s < PIPES) begin
      bpc[s] = 2'((depth - 6) / 2);
      width[s] = 13'(pixels);
      height[s] = 13'(lines);
    end
  endtask

  task automatic start_test(input logic [191:0] table_value);
    core_reset = 1'b1;
    pix_reset = 1'b1;
    vc_active = table_value;
    vc_shadow = table_value;
    core_cycles(20);
    @(posedge clk_core);
    #100;
    core_reset = 1'b0;
    pix_reset = 1'b0;
    core_cycles(60);
    for (int p = 0; p < PIPES; p++) begin
      check_on[p] = 1'b1;
    end
    source_on = 1'b1;
  endtask

  task automatic run_mtps(input int n);
    longint target;
    target = mtp_count + longint'(n);
    while (mtp_count < target) begin
      core_cycles(1);
    end
  endtask

  // Stop opening frames, let the open ones finish, and wait for the pipes to drain
  task automatic finish_frames();
    source_stop = 1'b1;
    while (frame_open[0] || frame_open[1] || frame_open[2]) begin
      core_cycles(1);
    end
    run_mtps(2);
    core_cycles(3000);
  endtask

  task automatic expect_clean(input int p);
    if (frames_done[p] != frames_sent[p] || frames_cut[p] != 0 || frames_skipped[p] != 0) begin
      fail($sformatf("pipe %0d: %0d frames sent, %0d complete, %0d cut, %0d skipped", p, frames_sent[p],
                     frames_done[p], frames_cut[p], frames_skipped[p]));
    end
    if (overflow_seen[p] != 0) begin
      fail($sformatf("pipe %0d: unexpected overflow", p));
    end
    $display("pipe %0d: %0d frames checked, %0d groups", p, frames_done[p], groups_seen[p]);
  endtask

  task automatic expect_recovered(input int p, input int minimum);
    if (frames_after_recovery[p] < minimum) begin
      fail($sformatf("pipe %0d: %0d complete frames after recovery, %0d needed", p, frames_after_recovery[p],
                     minimum));
    end
    $display("pipe %0d: %0d frames complete, %0d after recovery, %0d cut, %0d skipped", p, frames_done[p],
             frames_after_recovery[p], frames_cut[p], frames_skipped[p]);
  endtask

  task automatic expect_gated(input int p);
    longint core_before;
    longint pix_before;
    core_before = gated_core_edges[p];
    pix_before = gated_pix_edges[p];
    core_cycles(200);
    if (gated_core_edges[p] != core_before || gated_pix_edges[p] != pix_before) begin
      fail($sformatf("pipe %0d: clock gates still open (%0d core, %0d pixel edges)", p,
                     gated_core_edges[p] - core_before, gated_pix_edges[p] - pix_before));
    end
  endtask

  // Tests
  task automatic test_modes(input bit twelve);
    if (twelve) begin
      set_stream(0, 12, 64, 4);
      set_stream(1, 12, 20, 5);
      set_stream(2, 6, 4, 9);
    end else begin
      set_stream(0, 6, 20, 3);
      set_stream(1, 8, 60, 3);
      set_stream(2, 10, 64, 3);
    end
    set_stream(3, 8, 16, 2);
    for (int s = 0; s < STREAMS; s++) begin
      stream_random[s] = 1'b1;
    end
    duty_percent = 60;
    enable = '1;
    start_test(make_table(1, 15, 16, 30, 31, 50, 51, 60));
    latency_track = 1'b1;
    content_check = $test$plusargs("content");
    run_mtps(60);
    finish_frames();
    for (int p = 0; p < PIPES; p++) begin
      expect_clean(p);
    end
    if (residue_seen != 16'hFFFF) begin
      fail($sformatf("residue values reached: %h", residue_seen));
    end
  endtask

  task automatic test_full63();
    set_stream(0, 12, 64, 40);
    stream_limit[0] = 62 * 16 + 12;
    duty_percent = 50;
    pix_half_ps = 833;
    enable = 3'b001;
    start_test(make_table(1, 63, 0, -1, 0, -1, 0, -1));
    latency_track = 1'b1;
    run_mtps(30);
    finish_frames();
    expect_clean(0);
    $display("FIGURE pix_valid_per_1000_clocks %0d", (groups_seen[0] * 1000) / (pix_clocks + 1));
  endtask

  task automatic test_overflow();
    set_stream(0, 8, 64, 4);
    set_stream(1, 10, 32, 4);
    duty_percent = 90;
    enable = 3'b011;
    start_test(make_table(1, 40, 41, 50, 0, -1, 0, -1));
    run_mtps(6);
    pix_half_ps = 20000;
    while (overflow_seen[0] == 0) begin
      core_cycles(1);
    end
    pix_half_ps = 833;
    recovery_watch[0] = 1'b1;
    recovery_watch[1] = 1'b1;
    run_mtps(20);
    finish_frames();
    expect_recovered(0, 3);
    expect_recovered(1, 3);
  endtask

  // 128 complete entries with the pixel clock stopped, then a 4-byte slot with no
  // slot behind it: its partial write finds no free entry.
  task automatic test_partial_full();
    longint writes;
    set_stream(0, 8, 64, 8);
    duty_percent = 100;
    enable = 3'b001;
    fixed_count[0] = '{512, 512, 512, 512, 4};
    start_test(make_table(1, 32, 0, -1, 0, -1, 0, -1));
    pix_stopped = 1'b1;
    writes = 0;
    while (mtp_count < 6) begin
      @(posedge clk_core);
      if (g_pipe[0].u_pipe.fifo_write && g_pipe[0].u_pipe.fifo_write_fill == 5'd16) begin
        writes++;
      end
      if (overflow_event[0]) begin
        break;
      end
    end
    if (overflow_seen[0] == 0 && !overflow_event[0]) begin
      fail("partial write into a full FIFO was not an overflow");
    end
    if (writes != 128) begin
      fail($sformatf("%0d complete writes before the overflow, 128 expected", writes));
    end
    if (g_pipe[0].u_pipe.u_repacker.residue_count != 4'd0 && !g_pipe[0].u_pipe.u_repacker.waiting_start) begin
      fail("repacker still holds the residue after the overflow");
    end
    // Below the 8-bit drain rate at 600 MHz, so that the recovery does not overflow again
    stream_limit[0] = 192;
    pix_stopped = 1'b0;
    recovery_watch[0] = 1'b1;
    run_mtps(30);
    finish_frames();
    expect_recovered(0, 1);
  endtask

  task automatic test_disable();
    longint start_clocks;
    set_stream(0, 10, 64, 4);
    set_stream(1, 8, 32, 4);
    duty_percent = 80;
    enable = 3'b011;
    start_test(make_table(1, 20, 21, 40, 0, -1, 0, -1));
    run_mtps(5);
    while (!(in_frame[0] && pix_valid[0])) begin
      core_cycles(1);
    end
    @(posedge clk_core);
    #100;
    enable[0] = 1'b0;
    start_clocks = pix_clocks;
    while (pix_valid[0]) begin
      @(posedge clk_pix);
    end
    if (pix_clocks - start_clocks > 8) begin
      fail($sformatf("pix_valid fell %0d pixel clocks after the disable", pix_clocks - start_clocks));
    end
    core_cycles(100);
    if (running[0]) begin
      fail("running while disabled");
    end
    expect_gated(0);
    @(posedge clk_core);
    #100;
    enable[0] = 1'b1;
    recovery_watch[0] = 1'b1;
    run_mtps(20);
    finish_frames();
    expect_recovered(0, 2);
    expect_clean(1);
  endtask

  task automatic test_act();
    set_stream(0, 8, 32, 3);
    set_stream(1, 10, 16, 3);
    set_stream(2, 12, 8, 3);
    set_stream(3, 8, 16, 2);
    duty_percent = 70;
    enable = '1;
    start_test(make_table(1, 20, 21, 40, 41, 50, 51, 63));
    act_table = make_table(30, 63, 1, 5, 10, 25, 6, 9);
    act_at_mtp = int'(mtp_count) + 5;
    run_mtps(12);
    if (act_copies != 1) begin
      fail($sformatf("%0d table copies after one ACT", act_copies));
    end
    act_table = make_table(50, 55, 40, 49, 1, 39, 0, -1);
    act_at_mtp = int'(mtp_count) + 2;
    run_mtps(12);
    finish_frames();
    for (int p = 0; p < PIPES; p++) begin
      expect_clean(p);
    end
  endtask

  // Pipe 1 sends its last frame and loses every slot at the ACT that follows
  task automatic test_lose_slots();
    set_stream(0, 8, 32, 3);
    set_stream(1, 10, 64, 4);
    duty_percent = 70;
    enable = 3'b011;
    start_test(make_table(1, 20, 21, 40, 0, -1, 0, -1));
    run_mtps(8);
    while (!frame_open[1]) begin
      core_cycles(1);
    end
    act_table = make_table(1, 20, 0, -1, 0, -1, 0, -1);
    stream_hold[1] = 1'b1;
    while (frame_open[1]) begin
      core_cycles(1);
    end
    act_at_mtp = int'(mtp_count) + 1;
    run_mtps(4);
    if (has_slots[1]) begin
      fail("pipe 1 still has slots after the ACT");
    end
    if (!running[1]) begin
      fail("pipe 1 was flushed when it lost its slots");
    end
    core_cycles(3000);
    expect_clean(1);
    expect_gated(1);
    finish_frames();
    expect_clean(0);
  endtask

  task automatic test_reset(input bit core);
    set_stream(0, 8, 64, 4);
    set_stream(1, 12, 32, 3);
    duty_percent = 80;
    enable = 3'b011;
    start_test(make_table(1, 25, 26, 50, 0, -1, 0, -1));
    run_mtps(7);
    @(posedge clk_core);
    if (core) begin
      #100;
      core_reset = 1'b1;
      core_cycles(20);
      #50;
      core_reset = 1'b0;
    end else begin
      @(posedge clk_pix);
      #100;
      pix_reset = 1'b1;
      repeat (12) @(posedge clk_pix);
      if (pix_valid != '0) begin
        fail("pixel outputs active in pixel reset");
      end
      #100;
      pix_reset = 1'b0;
    end
    recovery_watch[0] = 1'b1;
    recovery_watch[1] = 1'b1;
    run_mtps(24);
    finish_frames();
    expect_recovered(0, 2);
    expect_recovered(1, 2);
  endtask

  // Watchdog
  initial begin
    #2_000_000_000;
    fail("watchdog");
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    string name;
    for (int p = 0; p < PIPES; p++) begin
      bpc[p] = 2'd0;
      width[p] = 13'd4;
      height[p] = 13'd1;
    end
    if (!$value$plusargs("test=%s", name)) begin
      name = "modes";
    end
    $display("test %s", name);
    case (name)
      "modes": test_modes(1'b0);
      "modes12": test_modes(1'b1);
      "full63": test_full63();
      "overflow": test_overflow();
      "partial_full": test_partial_full();
      "disable": test_disable();
      "act": test_act();
      "lose_slots": test_lose_slots();
      "core_reset": test_reset(1'b1);
      "pix_reset": test_reset(1'b0);
      default: fail($sformatf("unknown test %s", name));
    endcase
    if (latency_count != 0) begin
      $display("FIGURE latency_framer_to_fifo_write %0d (over %0d beats)", latency_worst, latency_count);
      if (latency_worst > 5) begin
        fail($sformatf("latency %0d cycles, budget 5", latency_worst));
      end
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule

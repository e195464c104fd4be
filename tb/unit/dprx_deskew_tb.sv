// Unit testbench of dprx_deskew against a queue model of the alignment rules
`timescale 1ns / 1ps

module dprx_deskew_tb;

  localparam int MAX_CYCLES = 3000;

  logic clk = 1'b0;
  logic reset;
  logic [3:0] sym_valid;
  logic [127:0] sym_data;
  logic [3:0] sym_block_start;
  logic [3:0] sym_control;
  logic [3:0] locked;
  logic beat_valid;
  logic [127:0] beat_data;
  logic beat_control;
  logic beat_block_start;
  logic aligned;
  logic overflow_event;
  logic align_lost_event;

  always #0.5 clk = ~clk;

  dprx_deskew dut (
    .clk              (clk),
    .reset            (reset),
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
    .overflow_event   (overflow_event),
    .align_lost_event (align_lost_event)
  );

  // Lane inputs per cycle: {control, block start, symbol}
  bit in_valid [MAX_CYCLES][4];
  logic [33:0] in_entry [MAX_CYCLES][4];
  bit in_locked [MAX_CYCLES][4];

  // Expected outputs per cycle
  bit expect_beat [MAX_CYCLES];
  logic [129:0] expect_data [MAX_CYCLES];
  bit expect_aligned [MAX_CYCLES];
  bit expect_overflow [MAX_CYCLES];
  bit expect_lost [MAX_CYCLES];

  int llcp_cycle_latest;
  int errors;

  // Symbol n of lane L carries L in bits 31:30 and n below. Block b is an LL-CP when b is
  // a multiple of llcp_period. The stream starts at first_block, so lanes see some data
  // blocks before their first LL-CP.
  function automatic logic [33:0] link_symbol(input int lane, input int n, input int llcp_period);
    logic control;
    control = (n / 4) % llcp_period == 0;
    return {control, n % 4 == 0, 2'(lane), 30'(n)};
  endfunction

  // Lane L presents block b from cycle block_cycle[b] + delay[L], one symbol a cycle
  task automatic schedule(input int delay [4], input int gap_percent, input int first_block, input int blocks,
                          input int llcp_period);
    int block_cycle;
    for (int c = 0; c < MAX_CYCLES; c++) begin
      for (int lane = 0; lane < 4; lane++) begin
        in_valid[c][lane] = 1'b0;
        in_entry[c][lane] = 34'($urandom);
        in_locked[c][lane] = 1'b1;
      end
    end
    llcp_cycle_latest = -1;
    block_cycle = 2;
    for (int b = first_block; b < first_block + blocks; b++) begin
      for (int lane = 0; lane < 4; lane++) begin
        for (int k = 0; k < 4; k++) begin
          if (block_cycle + delay[lane] + k < MAX_CYCLES) begin
            in_valid[block_cycle + delay[lane] + k][lane] = 1'b1;
            in_entry[block_cycle + delay[lane] + k][lane] = link_symbol(lane, 4 * b + k, llcp_period);
          end
        end
        if (b == (first_block + llcp_period - 1) / llcp_period * llcp_period && block_cycle + delay[lane] > llcp_cycle_latest) begin
          llcp_cycle_latest = block_cycle + delay[lane];
        end
      end
      block_cycle += 4;
      while ($urandom_range(99, 0) < gap_percent) begin
        block_cycle++;
      end
    end
  endtask

  // Queue model of the specification's alignment rules, cycle by cycle
  task automatic run_model();
    logic [33:0] fifo [4][$];
    bit started [4];
    bit model_aligned;
    bit entry_valid;
    logic [33:0] entry [4];
    bit read;
    bit mismatch;
    bit lock_lost;
    bit align_lost;
    bit write [4];
    bit overflow;
    bit clear;

    for (int lane = 0; lane < 4; lane++) begin
      fifo[lane].delete();
      started[lane] = 1'b0;
    end
    model_aligned = 1'b0;
    entry_valid = 1'b0;
    expect_beat[0] = 1'b0;
    expect_aligned[0] = 1'b0;
    expect_overflow[0] = 1'b0;
    expect_lost[0] = 1'b0;

    for (int c = 0; c + 1 < MAX_CYCLES; c++) begin
      read = 1'b1;
      for (int lane = 0; lane < 4; lane++) begin
        if (fifo[lane].size() == 0) begin
          read = 1'b0;
        end
      end

      mismatch = 1'b0;
      for (int lane = 1; lane < 4; lane++) begin
        if (entry_valid && entry[lane][33:32] != entry[0][33:32]) begin
          mismatch = 1'b1;
        end
      end
      lock_lost = model_aligned && !(in_locked[c][0] && in_locked[c][1] && in_locked[c][2] && in_locked[c][3]);
      align_lost = mismatch || lock_lost;

      overflow = 1'b0;
      for (int lane = 0; lane < 4; lane++) begin
        write[lane] = in_valid[c][lane] && (started[lane] || in_entry[c][lane][33:32] == 2'b11);
        if (write[lane] && fifo[lane].size() == 511 && !read) begin
          overflow = 1'b1;
        end
      end
      clear = align_lost || overflow;

      expect_beat[c + 1] = entry_valid && !clear;
      expect_data[c + 1] = {entry[0][33:32], entry[3][31:0], entry[2][31:0], entry[1][31:0], entry[0][31:0]};
      expect_aligned[c + 1] = !clear && (model_aligned || read);
      expect_overflow[c + 1] = overflow;
      expect_lost[c + 1] = align_lost;

      entry_valid = read && !clear;
      if (read) begin
        for (int lane = 0; lane < 4; lane++) begin
          entry[lane] = fifo[lane].pop_front();
        end
      end
      for (int lane = 0; lane < 4; lane++) begin
        if (write[lane]) begin
          fifo[lane].push_back(in_entry[c][lane]);
          started[lane] = 1'b1;
        end
        if (clear) begin
          fifo[lane].delete();
          started[lane] = 1'b0;
        end
      end
      model_aligned = expect_aligned[c + 1];
    end
  endtask

  // Drives one episode and compares every cycle. Besides the model, every beat must hold
  // the same symbol number on all lanes, one more than the previous beat, and the first
  // beat of an alignment must be the first symbol of an LL-CP.
  task automatic run_episode(input int check_latency, output int beats, output int overflows, output int losses,
                             output int mismatches);
    int first_beat_cycle;
    int previous_n;
    bit in_alignment;

    run_model();
    beats = 0;
    overflows = 0;
    losses = 0;
    mismatches = 0;
    first_beat_cycle = -1;
    in_alignment = 1'b0;
    previous_n = 0;

    reset = 1'b1;
    sym_valid = '0;
    locked = '0;
    repeat (3) @(negedge clk);
    reset = 1'b0;
    for (int c = 0; c < MAX_CYCLES; c++) begin
      if (beat_valid !== expect_beat[c] || aligned !== expect_aligned[c] || overflow_event !== expect_overflow[c]
          || align_lost_event !== expect_lost[c]) begin
        mismatches++;
        if (mismatches < 4) begin
          $display("mismatch at cycle %0d: beat %b/%b aligned %b/%b overflow %b/%b lost %b/%b", c, beat_valid,
                   expect_beat[c], aligned, expect_aligned[c], overflow_event, expect_overflow[c], align_lost_event,
                   expect_lost[c]);
        end
      end else if (beat_valid && {beat_control, beat_block_start, beat_data} !== expect_data[c]) begin
        mismatches++;
        if (mismatches < 4) begin
          $display("beat mismatch at cycle %0d: %b %b %h expected %h", c, beat_control, beat_block_start, beat_data,
                   expect_data[c]);
        end
      end

      if (beat_valid) begin
        beats++;
        if (first_beat_cycle < 0) begin
          first_beat_cycle = c;
        end
        for (int lane = 0; lane < 4; lane++) begin
          if (beat_data[32 * lane + 30 +: 2] != 2'(lane) || beat_data[32 * lane +: 30] != beat_data[29:0]) begin
            mismatches++;
            $display("beat at cycle %0d mixes symbols: %h", c, beat_data);
          end
        end
        if (in_alignment && beat_data[29:0] != 30'(previous_n + 1)) begin
          mismatches++;
          $display("symbol lost or repeated at cycle %0d: %0d after %0d", c, beat_data[29:0], previous_n);
        end
        if (!in_alignment && !(beat_control && beat_block_start)) begin
          mismatches++;
          $display("alignment at cycle %0d does not start at an LL-CP", c);
        end
        previous_n = beat_data[29:0];
        in_alignment = 1'b1;
      end
      if (!aligned) begin
        in_alignment = 1'b0;
      end
      overflows += overflow_event;
      losses += align_lost_event;

      for (int lane = 0; lane < 4; lane++) begin
        sym_valid[lane] = in_valid[c][lane];
        {sym_control[lane], sym_block_start[lane], sym_data[32 * lane +: 32]} = in_entry[c][lane];
        locked[lane] = in_locked[c][lane];
      end
      @(negedge clk);
    end

    // At minimum fill a beat leaves three cycles after the latest lane wrote it
    if (check_latency && first_beat_cycle != llcp_cycle_latest + 3) begin
      mismatches++;
      $display("first beat at cycle %0d, expected 3 cycles after the latest LL-CP at %0d", first_beat_cycle,
               llcp_cycle_latest);
    end
  endtask

  initial begin
    string test;
    int seed;
    int delay [4];
    int beats;
    int overflows;
    int losses;
    int mismatches;
    int total_beats;

    errors = 0;
    total_beats = 0;
    if (!$value$plusargs("test=%s", test)) begin
      test = "skew";
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end

    if (test == "skew" || test == "skew_gaps") begin
      for (int episode = 0; episode < 16; episode++) begin
        for (int lane = 0; lane < 4; lane++) begin
          case (episode)
            0: delay[lane] = 0;
            1: delay[lane] = lane;
            2: delay[lane] = 3 - lane;
            3: delay[lane] = lane == 2 ? 3 : 0;
            default: delay[lane] = $urandom_range(3, 0);
          endcase
        end
        schedule(delay, test == "skew_gaps" ? 40 : 0, 13, 80, 16);
        run_episode(episode == 0 && test == "skew", beats, overflows, losses, mismatches);
        $display("delays %0d %0d %0d %0d: %0d beats", delay[0], delay[1], delay[2], delay[3], beats);
        errors += mismatches;
        total_beats += beats;
        if (beats < 200 || overflows != 0 || losses != 0) begin
          errors++;
          $display("expected an alignment without overflow or loss");
        end
      end
    end else if (test == "skew_limit") begin
      // One lane 510 symbols ahead is absorbed, 511 overflows at every LL-CP
      for (int ahead = 510; ahead <= 511; ahead++) begin
        for (int lane = 0; lane < 4; lane++) begin
          delay[lane] = lane == 1 ? 0 : ahead;
        end
        schedule(delay, 0, 190, 560, 200);
        run_episode(0, beats, overflows, losses, mismatches);
        $display("lane 1 ahead by %0d: %0d beats, %0d overflows", ahead, beats, overflows);
        errors += mismatches;
        total_beats += beats;
        if (ahead == 510 && (beats < 1000 || overflows != 0)) begin
          errors++;
          $display("a skew of 510 symbols must be absorbed");
        end
        if (ahead == 511 && (beats != 0 || overflows < 2)) begin
          errors++;
          $display("a skew of 511 symbols must overflow at every LL-CP");
        end
      end
    end else if (test == "realign") begin
      for (int episode = 0; episode < 6; episode++) begin
        int fault_cycle;
        for (int lane = 0; lane < 4; lane++) begin
          delay[lane] = $urandom_range(3, 0);
        end
        schedule(delay, episode < 3 ? 0 : 30, 13, 150, 16);

        // The fault falls about 30 cycles after an LL-CP. A loss while the LL-CPs of the lanes
        // are passing can pair LL-CPs that are a period apart, which at this short period the
        // FIFOs would absorb.
        fault_cycle = $urandom_range(250, 150);
        while (!(in_valid[fault_cycle][0] && in_entry[fault_cycle][0][33:32] == 2'b11)) begin
          fault_cycle++;
        end
        fault_cycle += 30;
        if (episode % 2 == 0) begin
          // A block-start flag out of place on one lane
          for (int c = fault_cycle; c < MAX_CYCLES; c++) begin
            if (in_valid[c][episode % 4]) begin
              in_entry[c][episode % 4][32] = !in_entry[c][episode % 4][32];
              break;
            end
          end
        end else begin
          // One lane leaves lock for a few cycles
          for (int c = fault_cycle; c < fault_cycle + 6; c++) begin
            in_locked[c][episode % 4] = 1'b0;
          end
        end
        run_episode(0, beats, overflows, losses, mismatches);
        $display("fault at cycle %0d: %0d beats, %0d alignment losses", fault_cycle, beats, losses);
        errors += mismatches;
        total_beats += beats;
        if (losses != 1 || overflows != 0 || beats < 300) begin
          errors++;
          $display("expected one loss of alignment and a new alignment at the next LL-CP");
        end
      end
    end else begin
      $display("BENCH FAIL: unknown test %s", test);
      $finish;
    end

    $display("checked %0d beats", total_beats);
    if (errors == 0 && total_beats > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #200000;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule

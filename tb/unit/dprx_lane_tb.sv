// Unit testbench of dprx_lane_frontend against a bit-serial receiver model
`timescale 1ns / 1ps

module dprx_lane_tb;
  import dprx_pkg::*;

  // Lane 1 seed, typed in: Verilator 5.046 reads dprx_pkg::LANE_SEED[1] as zero
  localparam logic [22:0] SEED = 23'h0607BB;
  localparam int MAX_BITS = 60000;
  localparam int MAX_CYCLES = 5000;

  logic clk = 1'b0;
  logic reset;
  logic [32:0] word;
  logic word_valid;
  logic sym_valid;
  logic [31:0] sym_data;
  logic sym_block_start;
  logic sym_control;
  logic locked;

  always #0.5 clk = ~clk;

  dprx_lane_frontend #(
    .SEED (SEED)
  ) dut (
    .clk             (clk),
    .reset           (reset),
    .word            (word),
    .word_valid      (word_valid),
    .sym_valid       (sym_valid),
    .sym_data        (sym_data),
    .sym_block_start (sym_block_start),
    .sym_control     (sym_control),
    .locked          (locked)
  );

  // Transmitted stream
  bit stream [MAX_BITS];
  int stream_bits;
  int junk_bits;
  logic [127:0] sent_plain [MAX_BITS / 132];
  bit sent_control [MAX_BITS / 132];

  // Input schedule: word w is at the pins in cycle word_cycle[w]
  bit valid_at [MAX_CYCLES];
  int word_at [MAX_CYCLES];
  int word_cycle [MAX_BITS / 33 + 2];

  // Expected outputs per cycle
  bit expect_valid [MAX_CYCLES];
  logic [31:0] expect_data [MAX_CYCLES];
  bit expect_start [MAX_CYCLES];
  bit expect_control [MAX_CYCLES];
  bit expect_locked [MAX_CYCLES];

  int errors;
  int checked_symbols;

  function automatic logic [22:0] lfsr_step(input logic [22:0] state);
    return {state[21:0], state[22] ^ state[20] ^ state[15] ^ state[7] ^ state[4] ^ state[1]};
  endfunction

  // Scrambles the payload bit by bit, as the specification describes the scrambler
  function automatic logic [127:0] scramble(input logic [127:0] data, inout logic [22:0] state);
    logic [127:0] result;
    for (int i = 0; i < 128; i++) begin
      result[i] = data[i] ^ state[22];
      state = lfsr_step(state);
    end
    return result;
  endfunction

  // Builds the stream: junk bits, then blocks with an LL-CP every llcp_period blocks
  task automatic build_stream(input int junk, input int blocks, input int llcp_period);
    logic [22:0] tx_state;
    logic [127:0] plain;
    logic [127:0] payload;
    logic [3:0] header;
    int position;

    junk_bits = junk;
    position = 0;
    for (int i = 0; i < junk; i++) begin
      stream[position] = 1'($urandom);
      position++;
    end
    tx_state = SEED;
    for (int b = 0; b < blocks; b++) begin
      if (b % llcp_period == 0) begin
        header = SYNC_CTRL;
        plain = {4{32'hC3C3_C3C3}};
        payload = plain;
        tx_state = SEED;
        sent_control[b] = 1'b1;
      end else begin
        header = SYNC_DATA;
        plain = {$urandom, $urandom, $urandom, $urandom};
        payload = scramble(plain, tx_state);
        sent_control[b] = 1'b0;
      end
      sent_plain[b] = plain;
      for (int i = 0; i < 4; i++) begin
        stream[position] = header[i];
        position++;
      end
      for (int i = 0; i < 128; i++) begin
        stream[position] = payload[i];
        position++;
      end
    end
    stream_bits = position;
  endtask

  // Header error: flips the given number of distinct header bits of block b
  task automatic flip_header(input int b, input int count);
    int flipped;
    int bit_index;
    int position;
    position = junk_bits + 132 * b;
    flipped = 0;
    while (flipped < count) begin
      bit_index = $urandom_range(3, 0);
      if (stream[position + bit_index] == (sent_control[b] ? SYNC_CTRL[bit_index] : SYNC_DATA[bit_index])) begin
        stream[position + bit_index] = !stream[position + bit_index];
        flipped++;
      end
    end
  endtask

  // Places the words on cycles, valid with the given probability in percent
  task automatic schedule(input int duty);
    int w;
    int words;
    words = stream_bits / 33;
    w = 0;
    for (int c = 0; c < MAX_CYCLES; c++) begin
      valid_at[c] = 1'b0;
      word_at[c] = 0;
      if (w < words && (duty >= 100 || $urandom_range(99, 0) < duty)) begin
        valid_at[c] = 1'b1;
        word_at[c] = w;
        word_cycle[w] = c;
        w++;
      end
    end
    if (w < words) begin
      $display("BENCH FAIL: stream does not fit in %0d cycles", MAX_CYCLES);
      $finish;
    end
    stream_bits = words * 33;
  endtask

  function automatic logic [32:0] word_bits(input int w);
    logic [32:0] value;
    for (int i = 0; i < 33; i++) begin
      value[i] = stream[33 * w + i];
    end
    return value;
  endfunction

  // Bit-serial receiver model of the specification
  task automatic run_model(output int model_blocks, output int plain_matches, output int lock_changes, output int lock_block);
    int position;
    bit model_locked;
    int good;
    int bad;
    logic [22:0] rx_state;
    logic [3:0] header;
    logic [127:0] payload;
    logic [127:0] plain;
    bit exact;
    bit control;
    int distance;
    int cycle;
    bit previous_locked;
    bit seen_llcp;

    for (int c = 0; c < MAX_CYCLES; c++) begin
      expect_valid[c] = 1'b0;
      expect_locked[c] = 1'b0;
    end
    position = 0;
    model_locked = 1'b0;
    good = 0;
    bad = 0;
    rx_state = SEED;
    model_blocks = 0;
    plain_matches = 0;
    lock_changes = 0;
    lock_block = -1;
    seen_llcp = 1'b0;

    while (position + 132 <= stream_bits) begin
      cycle = word_cycle[(position + 131) / 33] + 2;
      for (int i = 0; i < 4; i++) begin
        header[i] = stream[position + i];
      end
      for (int i = 0; i < 128; i++) begin
        payload[i] = stream[position + 4 + i];
      end
      exact = header == SYNC_DATA || header == SYNC_CTRL;
      distance = $countones(header ^ SYNC_DATA);
      control = distance >= 3;

      if (control) begin
        plain = payload;
        rx_state = SEED;
      end else begin
        plain = scramble(payload, rx_state);
      end

      if (model_locked) begin
        for (int k = 0; k < 4 && cycle + k < MAX_CYCLES; k++) begin
          expect_valid[cycle + k] = 1'b1;
          expect_data[cycle + k] = plain[32 * k +: 32];
          expect_start[cycle + k] = k == 0;
          expect_control[cycle + k] = control;
        end
        model_blocks++;
        if (exact && control) begin
          seen_llcp = 1'b1;
        end
        if (seen_llcp && (position - junk_bits) % 132 == 0 && plain == sent_plain[(position - junk_bits) / 132]) begin
          plain_matches++;
        end
      end

      previous_locked = model_locked;
      if (!model_locked) begin
        if (!exact) begin
          good = 0;
          position++;
        end else if (good == 15) begin
          model_locked = 1'b1;
          good = 0;
        end else begin
          good++;
        end
      end else begin
        if (exact) begin
          bad = 0;
        end else if (bad == 3) begin
          model_locked = 1'b0;
          bad = 0;
        end else begin
          bad++;
        end
      end
      if (model_locked != previous_locked) begin
        if (lock_changes == 0) begin
          lock_block = (position - junk_bits) / 132;
        end
        lock_changes++;
        for (int c = cycle; c < MAX_CYCLES; c++) begin
          expect_locked[c] = model_locked;
        end
      end
      position += 132;
    end
  endtask

  // Runs one stream through the front end and compares every cycle
  // Runs the stream through the front end and compares every cycle. Results come back
  // through output arguments, because with timing enabled some writes to module variables
  // made inside these tasks were not seen by the caller.
  task automatic run_episode(input int duty, output int model_blocks, output int plain_matches, output int lock_changes,
                             output int lock_block, output int symbols, output int mismatches);
    schedule(duty);
    run_model(model_blocks, plain_matches, lock_changes, lock_block);
    symbols = 0;
    mismatches = 0;

    reset = 1'b1;
    word_valid = 1'b0;
    word = '0;
    repeat (3) @(negedge clk);
    reset = 1'b0;
    for (int c = 0; c < MAX_CYCLES; c++) begin
      if (sym_valid !== expect_valid[c] || locked !== expect_locked[c]) begin
        mismatches++;
        if (mismatches < 4) begin
          $display("mismatch at cycle %0d (junk %0d): valid %b expected %b, locked %b expected %b", c, junk_bits, sym_valid,
                   expect_valid[c], locked, expect_locked[c]);
        end
      end else if (sym_valid) begin
        symbols++;
        if (sym_data !== expect_data[c] || sym_block_start !== expect_start[c] || sym_control !== expect_control[c]) begin
          mismatches++;
          if (mismatches < 4) begin
            $display("symbol mismatch at cycle %0d (junk %0d): %h %b %b expected %h %b %b", c, junk_bits, sym_data,
                     sym_block_start, sym_control, expect_data[c], expect_start[c], expect_control[c]);
          end
        end
      end
      word_valid = valid_at[c];
      word = valid_at[c] ? word_bits(word_at[c]) : 33'($urandom);
      @(negedge clk);
    end
  endtask

  initial begin
    string test;
    int seed;
    int model_blocks;
    int plain_matches;
    int lock_changes;
    int symbols;
    int mismatches;
    int lock_block;

    errors = 0;
    checked_symbols = 0;
    if (!$value$plusargs("test=%s", test)) begin
      test = "offsets";
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end

    if (test == "offsets" || test == "gaps") begin
      int junk_list [$];
      junk_list = '{0, 1, 32, 33, 34, 65, 98, 99, 131};
      repeat (7) begin
        junk_list.push_back($urandom_range(131, 0));
      end
      // Hunting needs one slip per bit of offset, and some exact headers come by chance
      foreach (junk_list[i]) begin
        build_stream(junk_list[i], junk_list[i] + junk_list[i] / 4 + 70, 12);
        run_episode(test == "gaps" ? 55 + 5 * (i % 8) : 100, model_blocks, plain_matches, lock_changes, lock_block, symbols,
                    mismatches);
        errors += mismatches;
        checked_symbols += symbols;
        $display("offset %0d: %0d blocks sent on, %0d match the transmitted data, %0d symbols checked so far", junk_list[i],
                 model_blocks, plain_matches, checked_symbols);
        if (plain_matches < 20 || lock_changes != 1) begin
          errors++;
          $display("offset %0d: expected one lock and at least 20 blocks of transmitted data", junk_list[i]);
        end
      end
    end else if (test == "errors") begin
      for (int episode = 0; episode < 8; episode++) begin
        int junk;
        int relock_block;
        int base;
        junk = $urandom_range(131, 0);
        build_stream(junk, junk + junk / 4 + 240, 10);
        run_model(model_blocks, plain_matches, lock_changes, lock_block);
        base = lock_block + 4;
        if (episode % 2 == 0) begin
          // Three bad headers keep the lock, four lose it, and the lane locks again in place
          flip_header(base, 1);
          flip_header(base + 1, 2);
          flip_header(base + 2, 1);
          flip_header(base + 12, 1);
          flip_header(base + 13, 1);
          flip_header(base + 14, 2);
          flip_header(base + 15, 1);
        end else begin
          // A bad header in the run of good ones slips the lane off the right offset
          flip_header(lock_block - 5, 1 + episode % 3);
          base = lock_block + 170;
        end
        // Scattered errors later on, LL-CP headers included
        for (int b = base + 40; b < junk + junk / 4 + 240; b++) begin
          if ($urandom_range(9, 0) == 0) begin
            flip_header(b, $urandom_range(2, 1));
          end
        end
        run_episode(episode < 4 ? 100 : 70, model_blocks, plain_matches, lock_changes, relock_block, symbols, mismatches);
        errors += mismatches;
        checked_symbols += symbols;
        $display("offset %0d: %0d lock changes, first lock at block %0d, %0d symbols checked so far", junk, lock_changes,
                 relock_block, checked_symbols);
        if (episode % 2 == 0 && lock_changes < 3) begin
          errors++;
          $display("expected a lock, a loss of lock and a relock");
        end
        if (episode % 2 == 1 && (lock_changes < 1 || relock_block < lock_block + 100)) begin
          errors++;
          $display("expected the lane to slip off and lock much later than block %0d", lock_block);
        end
      end
    end else begin
      $display("BENCH FAIL: unknown test %s", test);
      $finish;
    end

    $display("checked %0d symbols", checked_symbols);
    if (errors == 0 && checked_symbols > 0) begin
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

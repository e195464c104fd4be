// Unit testbench of dprx_fec_decoder with its own RS(198,194) encoder and reference decoder
`timescale 1ns / 1ps

module dprx_fec_decoder_tb;

  localparam int FRAME_BITS = 3968;
  localparam int CODE_LENGTH = 198;
  localparam int DATA_SYMBOLS = 192;
  localparam int MESSAGE_SYMBOLS = 194;
  localparam int DATA_BEATS = 30;
  localparam int LATENCY = 8;
  localparam int MAX_CYCLES = 400000;

  typedef logic [FRAME_BITS-1:0] frame_t;

  logic         clk = 1'b0;
  logic         reset;
  logic         beat_valid;
  logic [127:0] beat_data;
  logic         beat_control;
  logic         beat_block_start;
  logic         data_valid;
  logic [127:0] data;
  logic         data_first;
  logic [1:0]   corrected_event;
  logic [1:0]   failed_event;

  // Marks the parity beat of a frame that must come out; the decoder never sees it
  logic         parity_marker;

  always #0.4444 clk = ~clk;

  dprx_fec_decoder dut (
    .clk              (clk),
    .reset            (reset),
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

  // Field arithmetic over GF(2^10), x^10 + x^3 + 1

  int field_exp [2046];
  int field_log [1024];
  int generator [5];

  function automatic int field_mul(int left, int right);
    if (left == 0 || right == 0) begin
      return 0;
    end
    return field_exp[field_log[left] + field_log[right]];
  endfunction

  function automatic int field_div(int left, int right);
    if (left == 0) begin
      return 0;
    end
    return field_exp[(field_log[left] - field_log[right] + 1023) % 1023];
  endfunction

  function automatic int alpha_power(int exponent);
    return field_exp[exponent % 1023];
  endfunction

  task automatic build_field();
    int value;
    value = 1;
    for (int exponent = 0; exponent < 1023; exponent++) begin
      field_exp[exponent] = value;
      field_exp[exponent + 1023] = value;
      field_log[value] = exponent;
      value = value << 1;
      if (value & 1024) begin
        value = value ^ 'h409;
      end
    end
    if (value != 1) begin
      $fatal(1, "field polynomial is not primitive");
    end

    // generator (x + 1)(x + alpha)(x + alpha^2)(x + alpha^3), highest term first in generator[4]
    generator = '{1, 0, 0, 0, 0};
    for (int root = 0; root < 4; root++) begin
      for (int term = root + 1; term > 0; term--) begin
        generator[term] = generator[term - 1] ^ field_mul(generator[term], alpha_power(root));
      end
      generator[0] = field_mul(generator[0], alpha_power(root));
    end
  endtask

  // Frames

  function automatic int get_symbol(frame_t frame, int codeword, int position);
    return int'(frame[10 * (2 * position + codeword) +: 10]);
  endfunction

  function automatic frame_t put_symbol(frame_t frame, int codeword, int position, int value);
    frame[10 * (2 * position + codeword) +: 10] = 10'(value);
    return frame;
  endfunction

  function automatic frame_t encode(frame_t frame);
    int remainder [4];
    int feedback;
    for (int codeword = 0; codeword < 2; codeword++) begin
      remainder = '{0, 0, 0, 0};
      for (int position = 0; position < MESSAGE_SYMBOLS; position++) begin
        feedback = get_symbol(frame, codeword, position) ^ remainder[3];
        remainder[3] = remainder[2] ^ field_mul(generator[3], feedback);
        remainder[2] = remainder[1] ^ field_mul(generator[2], feedback);
        remainder[1] = remainder[0] ^ field_mul(generator[1], feedback);
        remainder[0] = field_mul(generator[0], feedback);
      end
      for (int parity = 0; parity < 4; parity++) begin
        frame = put_symbol(frame, codeword, MESSAGE_SYMBOLS + parity, remainder[3 - parity]);
      end
    end
    return frame;
  endfunction

  function automatic int syndrome(frame_t frame, int codeword, int j);
    int sum;
    sum = 0;
    for (int position = 0; position < CODE_LENGTH; position++) begin
      sum ^= field_mul(get_symbol(frame, codeword, position), alpha_power(j * (CODE_LENGTH - 1 - position)));
    end
    return sum;
  endfunction

  function automatic frame_t random_frame(int index);
    frame_t frame;
    for (int word = 0; word < FRAME_BITS / 32; word++) begin
      frame[32 * word +: 32] = $urandom;
    end
    frame[3840 +: 40] = 40'(index % 2048);
    return encode(frame);
  endfunction

  // Reference decoder, written from the decision rules with a search for the roots

  class decision_t;
    int status;
    int count;
    int position [2];
    int value [2];
  endclass

  localparam int STATUS_CLEAN = 0;
  localparam int STATUS_CORRECTED = 1;
  localparam int STATUS_FAILED = 2;

  function automatic int locator_position(int locator);
    if (locator == 0 || field_log[locator] > CODE_LENGTH - 1) begin
      return -1;
    end
    return CODE_LENGTH - 1 - field_log[locator];
  endfunction

  function automatic decision_t reference_decode(frame_t frame, int codeword);
    decision_t decision;
    int s [4];
    int d;
    int l1;
    int l2;
    int roots [$];
    int x;
    int y1;
    decision = new;
    decision.status = STATUS_FAILED;
    decision.count = 0;
    for (int j = 0; j < 4; j++) begin
      s[j] = syndrome(frame, codeword, j);
    end
    if (s[0] == 0 && s[1] == 0 && s[2] == 0 && s[3] == 0) begin
      decision.status = STATUS_CLEAN;
      return decision;
    end
    d = field_mul(s[0], s[2]) ^ field_mul(s[1], s[1]);
    if (d == 0) begin
      if (s[0] != 0 && s[1] != 0) begin
        x = field_div(s[1], s[0]);
        if (s[2] == field_mul(s[1], x) && s[3] == field_mul(s[2], x) && locator_position(x) >= 0) begin
          decision.status = STATUS_CORRECTED;
          decision.count = 1;
          decision.position[0] = locator_position(x);
          decision.value[0] = s[0];
        end
      end
      return decision;
    end
    l1 = field_div(field_mul(s[0], s[3]) ^ field_mul(s[1], s[2]), d);
    l2 = field_div(field_mul(s[1], s[3]) ^ field_mul(s[2], s[2]), d);
    if (l1 == 0) begin
      return decision;
    end
    for (int candidate = 1; candidate < 1024; candidate++) begin
      if ((field_mul(candidate, candidate) ^ field_mul(l1, candidate) ^ l2) == 0) begin
        roots.push_back(candidate);
      end
    end
    if (roots.size() != 2 || locator_position(roots[0]) < 0 || locator_position(roots[1]) < 0) begin
      return decision;
    end
    y1 = field_div(s[1] ^ field_mul(s[0], roots[1]), l1);
    decision.status = STATUS_CORRECTED;
    decision.count = 2;
    decision.position[0] = locator_position(roots[0]);
    decision.position[1] = locator_position(roots[1]);
    decision.value[0] = y1;
    decision.value[1] = s[0] ^ y1;
    return decision;
  endfunction

  // Expected frames and statistics

  class expected_frame;
    logic [127:0] beats [DATA_BEATS];
    bit first;
    int corrected;
    int failed;
  endclass

  expected_frame expected [$];
  int parity_cycles [$];
  int first_beat_cycles [$];
  int errors_checked [4];
  int three_failed;
  int three_miscorrected;
  int frames_out;
  int mismatches;
  int worst_latency;
  int cycle;
  int output_beat;
  int frame_index;
  bit first_pending;
  int duty;

  task automatic fail(string message);
    mismatches++;
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
    if (mismatches > 10) begin
      $finish;
    end
  endtask

  // Output monitor
  // Outputs are judged from the first edge after reset has acted, since the flip-flops
  // may start at any value.

  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!reset_seen) begin
      reset_seen = reset;
    end else if (data_valid) begin
      if (expected.size() == 0) begin
        fail("data beat with no frame expected");
      end else begin
        if (data !== expected[0].beats[output_beat]) begin
          fail($sformatf("beat %0d: %h, expected %h", output_beat, data, expected[0].beats[output_beat]));
        end
        if (data_first !== (output_beat == 0 && expected[0].first)) begin
          fail($sformatf("beat %0d: data_first %b", output_beat, data_first));
        end
        if (output_beat == 0) begin
          if (corrected_event !== 2'(expected[0].corrected) || failed_event !== 2'(expected[0].failed)) begin
            fail($sformatf("events corrected %0d failed %0d, expected %0d and %0d", corrected_event, failed_event,
                           expected[0].corrected, expected[0].failed));
          end
          if (cycle - parity_cycles[0] != LATENCY) begin
            fail($sformatf("latency %0d cycles", cycle - parity_cycles[0]));
          end
          if (cycle - parity_cycles[0] > worst_latency) begin
            worst_latency = cycle - parity_cycles[0];
          end
          void'(parity_cycles.pop_front());
          first_beat_cycles.push_back(cycle);
        end else if (corrected_event !== 2'd0 || failed_event !== 2'd0) begin
          fail("events outside the first beat of a frame");
        end
        output_beat++;
        if (output_beat == DATA_BEATS) begin
          void'(expected.pop_front());
          output_beat = 0;
          frames_out++;
        end
      end
    end else if (data_first !== 1'b0 || corrected_event !== 2'd0 || failed_event !== 2'd0) begin
      fail("data_first or an event without a data beat");
    end
    if (reset) begin
      expected.delete();
      parity_cycles.delete();
      output_beat = 0;
    end else if (beat_valid && parity_marker) begin
      parity_cycles.push_back(cycle);
    end
  end

  // Stimulus

  task automatic idle(int cycles);
    repeat (cycles) begin
      beat_valid <= 1'b0;
      beat_data <= {4{$urandom}};
      beat_control <= 1'($urandom);
      beat_block_start <= 1'($urandom);
      parity_marker <= 1'b0;
      @(posedge clk);
    end
    beat_valid <= 1'b0;
  endtask

  task automatic send_beat(logic [127:0] beat, bit control, bit block_start, bit parity);
    while (($urandom % 100) >= duty) begin
      idle(1);
    end
    beat_valid <= 1'b1;
    beat_data <= beat;
    beat_control <= control;
    beat_block_start <= block_start;
    parity_marker <= parity;
    @(posedge clk);
    beat_valid <= 1'b0;
    parity_marker <= 1'b0;
  endtask

  task automatic send_llcp();
    for (int symbol = 0; symbol < 4; symbol++) begin
      send_beat({4{32'hC3C3_C3C3}}, 1'b1, symbol == 0, 1'b0);
    end
    first_pending = 1'b1;
    frame_index = 0;
  endtask

  // The first beats of a frame, cut short by the LL-CP that follows
  task automatic send_cut_frame(int beats);
    frame_t frame;
    frame = random_frame(frame_index);
    for (int beat = 0; beat < beats; beat++) begin
      send_beat(frame[128 * beat +: 128], 1'b0, beat == 0, 1'b0);
    end
  endtask

  // Decide and queue what the decoder must give for a received frame, then send it
  task automatic send_frame(frame_t sent, frame_t received, int injected [2]);
    expected_frame item;
    decision_t decision;
    frame_t corrected;
    item = new;
    corrected = received;
    item.first = first_pending;
    item.corrected = 0;
    item.failed = 0;
    for (int codeword = 0; codeword < 2; codeword++) begin
      decision = reference_decode(received, codeword);
      for (int error = 0; error < decision.count; error++) begin
        corrected = put_symbol(corrected, codeword, decision.position[error],
                               get_symbol(corrected, codeword, decision.position[error]) ^ decision.value[error]);
      end
      if (decision.status == STATUS_CORRECTED) begin
        item.corrected++;
      end else if (decision.status == STATUS_FAILED) begin
        item.failed++;
      end
      if (injected[codeword] <= 2) begin
        errors_checked[injected[codeword]]++;
        for (int position = 0; position < CODE_LENGTH; position++) begin
          if (get_symbol(corrected, codeword, position) != get_symbol(sent, codeword, position)) begin
            fail($sformatf("reference decoder misses %0d errors in codeword %0d", injected[codeword], codeword));
            break;
          end
        end
      end else begin
        errors_checked[3]++;
        if (decision.status == STATUS_FAILED) begin
          three_failed++;
        end else begin
          three_miscorrected++;
          for (int j = 0; j < 4; j++) begin
            if (syndrome(corrected, codeword, j) != 0) begin
              fail("a miscorrection that is not a codeword");
            end
          end
        end
      end
    end
    for (int beat = 0; beat < DATA_BEATS; beat++) begin
      item.beats[beat] = corrected[128 * beat +: 128];
    end
    for (int beat = 0; beat < DATA_BEATS; beat++) begin
      send_beat(received[128 * beat +: 128], 1'b0, beat == 0, 1'b0);
    end
    expected.push_back(item);
    send_beat(received[128 * DATA_BEATS +: 128], 1'b0, 1'b0, 1'b1);
    first_pending = 1'b0;
    frame_index++;
  endtask

  // Error patterns

  function automatic frame_t add_symbol_errors(frame_t frame, int codeword, int count);
    bit taken [CODE_LENGTH];
    int position;
    int value;
    for (int added = 0; added < count; added++) begin
      do begin
        position = $urandom % CODE_LENGTH;
      end while (taken[position]);
      taken[position] = 1'b1;
      value = 1 + $urandom % 1023;
      frame = put_symbol(frame, codeword, position, get_symbol(frame, codeword, position) ^ value);
    end
    return frame;
  endfunction

  function automatic int count_errors(frame_t sent, frame_t received, int codeword);
    int count;
    count = 0;
    for (int position = 0; position < CODE_LENGTH; position++) begin
      if (get_symbol(sent, codeword, position) != get_symbol(received, codeword, position)) begin
        count++;
      end
    end
    return count;
  endfunction

  task automatic send_with_errors(int count_a, int count_b);
    frame_t sent;
    frame_t received;
    sent = random_frame(frame_index);
    received = add_symbol_errors(add_symbol_errors(sent, 0, count_a), 1, count_b);
    send_frame(sent, received, '{count_a, count_b});
  endtask

  task automatic send_with_burst(int length);
    frame_t sent;
    frame_t received;
    logic [FRAME_BITS-1:0] pattern;
    int start;
    int count [2];
    sent = random_frame(frame_index);
    pattern = '0;
    start = $urandom % (3960 - length + 1);
    for (int offset = 0; offset < length; offset++) begin
      pattern[start + offset] = (offset == 0 || offset == length - 1) ? 1'b1 : 1'($urandom);
    end
    received = sent ^ pattern;
    count[0] = count_errors(sent, received, 0);
    count[1] = count_errors(sent, received, 1);
    send_frame(sent, received, count);
  endtask

  task automatic send_at_positions(int position_a, int position_b, int other_a, int other_b);
    frame_t sent;
    frame_t received;
    int count [2];
    sent = random_frame(frame_index);
    received = sent;
    count = '{0, 0};
    if (position_a >= 0) begin
      received = put_symbol(received, 0, position_a, get_symbol(received, 0, position_a) ^ (1 + $urandom % 1023));
      count[0]++;
    end
    if (other_a >= 0) begin
      received = put_symbol(received, 0, other_a, get_symbol(received, 0, other_a) ^ (1 + $urandom % 1023));
      count[0]++;
    end
    if (position_b >= 0) begin
      received = put_symbol(received, 1, position_b, get_symbol(received, 1, position_b) ^ (1 + $urandom % 1023));
      count[1]++;
    end
    if (other_b >= 0) begin
      received = put_symbol(received, 1, other_b, get_symbol(received, 1, other_b) ^ (1 + $urandom % 1023));
      count[1]++;
    end
    send_frame(sent, received, count);
  endtask

  // Errors at four positions chosen so that a codeword gets the given syndromes, by
  // Gauss-Jordan elimination of the Vandermonde system

  function automatic frame_t force_syndromes(frame_t frame, int codeword, int target [4]);
    int matrix [4][5];
    int positions [4];
    bit taken [CODE_LENGTH];
    int pivot;
    int factor;
    for (int column = 0; column < 4; column++) begin
      do begin
        positions[column] = $urandom % CODE_LENGTH;
      end while (taken[positions[column]]);
      taken[positions[column]] = 1'b1;
    end
    for (int j = 0; j < 4; j++) begin
      for (int column = 0; column < 4; column++) begin
        matrix[j][column] = alpha_power(j * (CODE_LENGTH - 1 - positions[column]));
      end
      matrix[j][4] = target[j];
    end
    for (int column = 0; column < 4; column++) begin
      pivot = column;
      while (matrix[pivot][column] == 0) begin
        pivot++;
      end
      for (int entry = 0; entry < 5; entry++) begin
        factor = matrix[column][entry];
        matrix[column][entry] = matrix[pivot][entry];
        matrix[pivot][entry] = factor;
      end
      factor = matrix[column][column];
      for (int entry = 0; entry < 5; entry++) begin
        matrix[column][entry] = field_div(matrix[column][entry], factor);
      end
      for (int row = 0; row < 4; row++) begin
        if (row != column && matrix[row][column] != 0) begin
          factor = matrix[row][column];
          for (int entry = 0; entry < 5; entry++) begin
            matrix[row][entry] ^= field_mul(factor, matrix[column][entry]);
          end
        end
      end
    end
    for (int column = 0; column < 4; column++) begin
      frame = put_symbol(frame, codeword, positions[column],
                         get_symbol(frame, codeword, positions[column]) ^ matrix[column][4]);
    end
    return frame;
  endfunction

  function automatic int random_nonzero();
    return 1 + $urandom % 1023;
  endfunction

  // Syndromes of one class of the decision rules
  function automatic void pick_syndromes(int kind, output int target [4]);
    int x;
    int y;
    int x2;
    int y2;
    case (kind)
      // a single error whose locator is no symbol position
      0: begin
        x = alpha_power(CODE_LENGTH + $urandom % (1023 - CODE_LENGTH));
        y = random_nonzero();
        for (int j = 0; j < 4; j++) begin
          target[j] = y;
          y = field_mul(y, x);
        end
      end
      // D = 0 and S0, S1 non-zero, but S3 is not S2 X
      1: begin
        target[0] = random_nonzero();
        target[1] = random_nonzero();
        x = field_div(target[1], target[0]);
        target[2] = field_mul(target[1], x);
        do begin
          target[3] = $urandom % 1024;
        end while (target[3] == field_mul(target[2], x));
      end
      // D = 0 with S1 zero
      2: begin
        target[1] = 0;
        if ($urandom % 2 == 0) begin
          target[0] = 0;
          target[2] = random_nonzero();
        end else begin
          target[0] = random_nonzero();
          target[2] = 0;
        end
        target[3] = $urandom % 1024;
      end
      // D non-zero and L1 zero
      3: begin
        do begin
          target[0] = random_nonzero();
          target[1] = $urandom % 1024;
          target[2] = $urandom % 1024;
        end while ((field_mul(target[0], target[2]) ^ field_mul(target[1], target[1])) == 0);
        target[3] = field_div(field_mul(target[1], target[2]), target[0]);
      end
      // L2 zero, so one root is zero
      4: begin
        do begin
          target[0] = $urandom % 1024;
          target[1] = random_nonzero();
          target[2] = $urandom % 1024;
          target[3] = field_div(field_mul(target[2], target[2]), target[1]);
        end while ((field_mul(target[0], target[2]) ^ field_mul(target[1], target[1])) == 0
                   || (field_mul(target[0], target[3]) ^ field_mul(target[1], target[2])) == 0);
      end
      // two errors, one of them at no symbol position
      5: begin
        x = alpha_power($urandom % CODE_LENGTH);
        x2 = alpha_power(CODE_LENGTH + $urandom % (1023 - CODE_LENGTH));
        y = random_nonzero();
        y2 = random_nonzero();
        for (int j = 0; j < 4; j++) begin
          target[j] = y ^ y2;
          y = field_mul(y, x);
          y2 = field_mul(y2, x2);
        end
      end
      // anything: mostly no root or roots at no symbol position
      default: begin
        for (int j = 0; j < 4; j++) begin
          target[j] = $urandom % 1024;
        end
      end
    endcase
  endfunction

  task automatic send_with_syndromes(int kind_a, int kind_b);
    frame_t sent;
    frame_t received;
    int target [4];
    int count [2];
    sent = random_frame(frame_index);
    pick_syndromes(kind_a, target);
    received = force_syndromes(sent, 0, target);
    pick_syndromes(kind_b, target);
    received = force_syndromes(received, 1, target);
    count[0] = count_errors(sent, received, 0);
    count[1] = count_errors(sent, received, 1);
    send_frame(sent, received, count);
  endtask

  // Runs

  task automatic run_clean();
    duty = 100;
    send_llcp();
    repeat (20) begin
      send_with_errors(0, 0);
    end
  endtask

  task automatic run_errors(int frames, int max_errors);
    send_llcp();
    repeat (frames) begin
      if ($urandom % 40 == 0) begin
        send_llcp();
      end
      send_with_errors($urandom % (max_errors + 1), $urandom % (max_errors + 1));
    end
  endtask

  task automatic run_three();
    duty = 100;
    send_llcp();
    repeat (300) begin
      send_with_errors(3, $urandom % 4);
      send_with_errors($urandom % 4, 3);
    end
  endtask

  // Every way of failing the decision rules, next to a correctable codeword
  task automatic run_rules();
    duty = 100;
    send_llcp();
    for (int kind = 0; kind < 7; kind++) begin
      repeat (40) begin
        send_with_syndromes(kind, $urandom % 7);
        send_with_errors($urandom % 3, 0);
      end
    end
  endtask

  task automatic run_bursts();
    duty = 100;
    send_llcp();
    repeat (300) begin
      send_with_burst(1 + $urandom % 30);
    end
  endtask

  // Every symbol position alone, then neighbours and the last data symbol with the
  // tag and parity symbols
  task automatic run_positions();
    duty = 100;
    send_llcp();
    for (int position = 0; position < CODE_LENGTH; position++) begin
      send_at_positions(position, CODE_LENGTH - 1 - position, -1, -1);
    end
    for (int position = 0; position < CODE_LENGTH - 1; position++) begin
      send_at_positions(position, position, position + 1, position + 1);
    end
    for (int position = DATA_SYMBOLS - 2; position < CODE_LENGTH; position++) begin
      send_at_positions(position, DATA_SYMBOLS - 1, CODE_LENGTH - 1, position);
    end
  endtask

  task automatic run_cuts();
    int cut_lengths [] = '{1, 2, 5, 12, 29, 30};
    duty = 100;
    send_llcp();
    send_with_errors(1, 2);
    foreach (cut_lengths[index]) begin
      send_cut_frame(cut_lengths[index]);
      send_llcp();
      send_with_errors(2, 1);
      send_with_errors(0, 2);
    end
    duty = 54;
    repeat (100) begin
      if ($urandom % 3 == 0) begin
        send_cut_frame(1 + $urandom % 30);
      end
      send_llcp();
      if ($urandom % 4 == 0) begin
        send_llcp();
      end
      repeat ($urandom % 3) begin
        send_with_errors($urandom % 3, $urandom % 3);
      end
    end
  endtask

  // Resets right after a parity beat, during the read-back and during the next frame,
  // each with an LL-CP beat in the first cycle after the reset ends. Beats sent during a
  // reset, and a whole frame before the next LL-CP, must not come out.
  task automatic run_reset();
    int beats_before [] = '{0, 2, 5, 12, 25, 30};
    frame_t frame;
    duty = 100;
    foreach (beats_before[index]) begin
      send_llcp();
      send_with_errors(1, 1);
      frame = random_frame(frame_index);
      for (int beat = 0; beat < beats_before[index]; beat++) begin
        send_beat(frame[128 * beat +: 128], 1'b0, beat == 0, 1'b0);
      end
      reset <= 1'b1;
      send_beat({4{32'hC3C3_C3C3}}, 1'b1, 1'b1, 1'b0);
      send_beat(frame[0 +: 128], 1'b0, 1'b1, 1'b0);
      send_beat(frame[128 +: 128], 1'b0, 1'b0, 1'b0);
      reset <= 1'b0;
      if (index % 2 == 1) begin
        send_cut_frame(31);
      end
      send_llcp();
      // symbol 12 (A6) straddles beats 0 and 1, symbol 25 (B12) beats 1 and 2
      send_at_positions(6, 12, -1, -1);
      send_with_errors(2, 2);
      send_with_errors(0, 1);
    end
  endtask

  // Back-to-back frames for the sustained rate: every frame must leave 31 cycles after
  // the one before, as fast as frames arrive
  task automatic run_throughput();
    duty = 100;
    send_llcp();
    repeat (200) begin
      send_with_errors($urandom % 3, $urandom % 3);
    end
    idle(40);
    if (first_beat_cycles.size() != 200) begin
      fail($sformatf("%0d frames out of 200", first_beat_cycles.size()));
    end else begin
      $display("FIGURE fec_cycles_per_frame %0.2f", real'(first_beat_cycles[199] - first_beat_cycles[0]) / 199.0);
      if (first_beat_cycles[199] - first_beat_cycles[0] != 31 * 199) begin
        fail("frames leave slower than they arrive");
      end
    end
  endtask

  initial begin
    string test;
    int seed;
    if (!$value$plusargs("test=%s", test)) begin
      test = "errors";
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    build_field();
    mismatches = 0;
    worst_latency = 0;
    frames_out = 0;
    output_beat = 0;
    cycle = 0;
    three_failed = 0;
    three_miscorrected = 0;
    errors_checked = '{0, 0, 0, 0};
    duty = 100;
    first_pending = 1'b0;
    frame_index = 0;
    reset = 1'b1;
    parity_marker = 1'b0;
    idle(4);
    reset <= 1'b0;
    idle(2);

    // The bench's own encoder must give codewords
    for (int trial = 0; trial < 4; trial++) begin
      frame_t frame;
      frame = random_frame(trial);
      for (int codeword = 0; codeword < 2; codeword++) begin
        for (int j = 0; j < 4; j++) begin
          if (syndrome(frame, codeword, j) != 0) begin
            fail("encoder output is not a codeword");
          end
        end
      end
    end

    case (test)
      "clean": run_clean();
      "errors": begin
        duty = 100;
        run_errors(400, 2);
      end
      "gaps": begin
        duty = 54;
        run_errors(300, 2);
      end
      "three": run_three();
      "bursts": run_bursts();
      "rules": run_rules();
      "positions": run_positions();
      "cuts": run_cuts();
      "reset": run_reset();
      "throughput": run_throughput();
      default: fail({"unknown test ", test});
    endcase
    idle(60);

    if (expected.size() != 0) begin
      fail($sformatf("%0d frames never came out", expected.size()));
    end
    $display("codewords with 0, 1, 2 errors: %0d %0d %0d; with 3 or more: %0d (%0d failed, %0d miscorrected)",
             errors_checked[0], errors_checked[1], errors_checked[2], errors_checked[3], three_failed, three_miscorrected);
    $display("frames out %0d, latency %0d cycles from parity beat in to first data beat out", frames_out, worst_latency);
    if (mismatches == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d mismatches", mismatches);
    end
    $finish;
  end

  initial begin
    #(MAX_CYCLES * 0.8888);
    $display("BENCH FAIL watchdog at cycle %0d", cycle);
    $finish;
  end

endmodule

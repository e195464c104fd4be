// FEC decoder for both RS(198,194) codewords of every FEC frame. Beats are counted from
// each LL-CP into frames of 31, and the 30 data beats go into one half of a two-frame
// buffer while their syndromes accumulate. The parity beat closes the syndromes, the
// solvers take five cycles, and the frame is then read back one beat a cycle with its
// correction mask applied. A frame cut short by an LL-CP is never read back, and the
// next frame writes over its half.

module dprx_fec_decoder
  import dprx_fec_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         beat_valid,
  input  logic [127:0] beat_data,
  input  logic         beat_control,
  // LL-CP beats are recognised by beat_control alone
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         beat_block_start,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         data_valid,
  output logic [127:0] data,
  output logic         data_first,
  output logic [1:0]   corrected_event,
  output logic [1:0]   failed_event
);

  localparam logic [4:0] PARITY_BEAT = 5'd30;
  localparam logic [4:0] LAST_DATA_BEAT = 5'd29;

  // Input station
  // The station also decodes a beat as it arrives, so that the parity beat's enables
  // and the buffer write come straight from flip-flops.

  logic         station_valid;
  logic         station_control;
  logic         station_parity;
  logic         station_write;
  logic [5:0]   station_address;
  logic [127:0] station_data;
  logic         synced;
  logic         synced_next;
  logic [4:0]   write_beat;
  logic [4:0]   write_beat_next;
  logic         write_half;
  logic         write_half_next;
  logic         arriving;

  assign arriving = beat_valid && !beat_control && synced_next;

  always_ff @(posedge clk) begin
    if (reset) begin
      station_valid <= 1'b0;
      station_control <= 1'b0;
      station_parity <= 1'b0;
      station_write <= 1'b0;
    end else begin
      station_valid <= beat_valid;
      station_control <= beat_control;
      station_parity <= arriving && (write_beat_next == PARITY_BEAT);
      station_write <= arriving && (write_beat_next != PARITY_BEAT);
    end
  end

  always_ff @(posedge clk) begin
    station_data <= beat_data;
    station_address <= write_half_next ? 6'(write_beat_next) + 6'd30 : 6'(write_beat_next);
  end

  // Frame counting

  logic first_pending;
  logic data_beat;
  logic frame_first;
  logic frame_half;

  assign data_beat = station_valid && !station_control && synced;

  always_comb begin
    synced_next = synced;
    write_beat_next = write_beat;
    write_half_next = write_half;
    if (station_valid && station_control) begin
      synced_next = 1'b1;
      write_beat_next = '0;
    end else if (station_parity) begin
      write_beat_next = '0;
      write_half_next = !write_half;
    end else if (data_beat) begin
      write_beat_next = write_beat + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      synced <= 1'b0;
      write_beat <= '0;
      write_half <= 1'b0;
    end else begin
      synced <= synced_next;
      write_beat <= write_beat_next;
      write_half <= write_half_next;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      first_pending <= 1'b0;
      frame_first <= 1'b0;
      frame_half <= 1'b0;
    end else if (station_valid && station_control) begin
      first_pending <= 1'b1;
    end else if (station_parity) begin
      first_pending <= 1'b0;
      frame_first <= first_pending;
      frame_half <= write_half;
    end
  end

  // Syndromes and solvers

  logic [3:0][9:0] syndrome_a;
  logic [3:0][9:0] syndrome_b;
  logic [3:0]      solve_stage;
  logic            corrected_a;
  logic            corrected_b;
  logic            failed_a;
  logic            failed_b;
  error_t [1:0]    error_a;
  error_t [1:0]    error_b;

  dprx_fec_syndrome u_syndrome (
    .clk           (clk),
    .reset         (reset),
    .beat_arriving (beat_valid),
    .restart       (station_valid && station_control),
    .beat_advance  (data_beat),
    .beat_close    (station_parity),
    .beat_data     (station_data),
    .syndrome_a    (syndrome_a),
    .syndrome_b    (syndrome_b)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      solve_stage <= '0;
    end else begin
      solve_stage <= {solve_stage[2:0], station_parity};
    end
  end

  dprx_fec_solver #(.CODEWORD(0)) u_solver_a (
    .clk       (clk),
    .syndrome  (syndrome_a),
    .corrected (corrected_a),
    .failed    (failed_a),
    .error     (error_a)
  );

  dprx_fec_solver #(.CODEWORD(1)) u_solver_b (
    .clk       (clk),
    .syndrome  (syndrome_b),
    .corrected (corrected_b),
    .failed    (failed_b),
    .error     (error_b)
  );

  // Read-back
  // The first read is issued while the solvers' last stage works, so the mask and
  // the read data meet in the next cycle.

  logic       reading;
  logic [4:0] read_beat;
  logic       read_half;

  always_ff @(posedge clk) begin
    if (reset) begin
      reading <= 1'b0;
      read_beat <= '0;
      read_half <= 1'b0;
    end else if (solve_stage[3]) begin
      reading <= 1'b1;
      read_beat <= '0;
      read_half <= frame_half;
    end else if (reading) begin
      reading <= (read_beat != LAST_DATA_BEAT);
      read_beat <= read_beat + 5'd1;
    end
  end

  // Frame buffer

  logic [5:0]   read_address;
  logic [127:0] read_data;

  assign read_address = read_half ? 6'(read_beat) + 6'd30 : 6'(read_beat);

  dprx_rf_64x64 u_buffer_low (
    .wclk  (clk),
    .rclk  (clk),
    .we    (station_write),
    .waddr (station_address),
    .wdata (station_data[63:0]),
    .re    (reading),
    .raddr (read_address),
    .rdata (read_data[63:0])
  );

  dprx_rf_64x64 u_buffer_high (
    .wclk  (clk),
    .rclk  (clk),
    .we    (station_write),
    .waddr (station_address),
    .wdata (station_data[127:64]),
    .re    (reading),
    .raddr (read_address),
    .rdata (read_data[127:64])
  );

  // Correction

  logic           correct_valid;
  logic           correct_first;
  logic [4:0]     correct_beat;
  logic [4:0]     correct_previous;
  logic [19:0]    correct_phase;
  logic [127:0]   corrected_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      correct_valid <= 1'b0;
      correct_first <= 1'b0;
    end else begin
      correct_valid <= reading;
      correct_first <= reading && (read_beat == '0);
    end
  end

  // Beat 31 never occurs, so it keeps straddling symbols out of the first beat.
  always_ff @(posedge clk) begin
    correct_beat <= read_beat;
    correct_previous <= (read_beat == '0) ? 5'd31 : correct_beat;
  end

  // The beat phase is kept in four identical rings, one for each quarter of the mask,
  // to keep the fanout of each near 32.
  always_ff @(posedge clk) begin
    if (reset) begin
      correct_phase <= {4{5'b00001}};
    end else if (reading) begin
      for (int copy = 0; copy < 4; copy++) begin
        correct_phase[5*copy +: 5] <= (read_beat == '0) ? 5'b00001 : {correct_phase[5*copy +: 4], correct_phase[5*copy+4]};
      end
    end
  end

  dprx_fec_correct u_correct (
    .error_a       (error_a),
    .error_b       (error_b),
    .beat          (correct_beat),
    .previous_beat (correct_previous),
    .beat_phase    (correct_phase),
    .data_in       (read_data),
    .data_out      (corrected_data)
  );

  // Output register

  always_ff @(posedge clk) begin
    if (reset) begin
      data_valid <= 1'b0;
      data_first <= 1'b0;
      corrected_event <= '0;
      failed_event <= '0;
    end else begin
      data_valid <= correct_valid;
      data_first <= correct_first && frame_first;
      corrected_event <= correct_first ? {corrected_a && corrected_b, corrected_a ^ corrected_b} : 2'd0;
      failed_event <= correct_first ? {failed_a && failed_b, failed_a ^ failed_b} : 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    data <= corrected_data;
  end

endmodule

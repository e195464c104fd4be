// One lane's deskew FIFO: 512 entries in two single-port macros (even entries in one, odd in the other) and a write holding register.
// A write that meets a read in the same macro goes into the holding register and is written in the next cycle, when the read
// has moved to the other macro, so each macro takes at most one access a cycle. A read of the held entry is served from the
// holding register. The fill counts the held entry, and a write at fill 511 with no read in the same cycle is an overflow.

module dprx_deskew_lane (
  input  logic        clk,
  input  logic        reset,
  input  logic        clear,
  input  logic        sym_valid,
  input  logic [31:0] sym_data,
  input  logic        sym_block_start,
  input  logic        sym_control,
  input  logic        read,
  output logic        holds_entry_next,
  output logic        overflow,
  output logic [33:0] entry
);

  logic started_q;
  logic [8:0] write_pointer_q;
  logic [8:0] read_pointer_q;
  logic [8:0] fill_q;
  logic hold_valid_q;
  logic [8:0] hold_index;
  logic [33:0] hold_data;

  // Emptying. A clear in one cycle makes the lane count as empty in the next, through two
  // registered copies (one for the macro side, one for the counters), so the loss decision
  // reaches no pointer directly. No read is issued in that cycle.
  logic [1:0] emptied;

  for (genvar copy = 0; copy < 2; copy++) begin : g_emptied
    (* keep *)
    always_ff @(posedge clk) begin
      if (reset) begin
        emptied[copy] <= 1'b0;
      end else begin
        emptied[copy] <= clear;
      end
    end
  end

  logic started;
  logic [8:0] write_pointer;
  logic [8:0] read_pointer;
  logic [8:0] fill;
  logic hold_valid;

  assign started = started_q && !emptied[0];
  assign write_pointer = emptied[0] ? 9'd0 : write_pointer_q;
  assign hold_valid = hold_valid_q && !emptied[0];
  assign read_pointer = emptied[1] ? 9'd0 : read_pointer_q;
  assign fill = emptied[1] ? 9'd0 : fill_q;

  // Write request. Out of alignment the lane waits for the first symbol of an LL-CP.
  logic write;
  logic [33:0] write_data;

  assign write = sym_valid && (started || (sym_control && sym_block_start));
  assign write_data = {sym_control, sym_block_start, sym_data};
  assign holds_entry_next = write || fill > 9'd1 || (fill == 9'd1 && !read);
  assign overflow = write && fill == 9'd511 && !read;

  // Macro accesses
  logic read_held;
  logic macro_read;
  logic write_direct;
  logic write_to_hold;
  logic [1:0] read_access;
  logic [1:0] hold_access;
  logic [1:0] direct_access;

  assign read_held = read && hold_valid_q && fill_q == 9'd1;
  assign macro_read = read && !read_held;
  assign write_to_hold = write && macro_read && read_pointer_q[0] == write_pointer_q[0];
  assign write_direct = write && !write_to_hold;

  for (genvar m = 0; m < 2; m++) begin : g_access
    assign read_access[m] = macro_read && read_pointer_q[0] == m;
    assign hold_access[m] = hold_valid && hold_index[0] == m;
    assign direct_access[m] = write_direct && write_pointer[0] == m;
  end

  // The held write always finds its macro free, because the read that held it has moved on
  for (genvar m = 0; m < 2; m++) begin : g_one_access
    assert property (@(posedge clk) disable iff (reset)
      2'(read_access[m]) + 2'(hold_access[m]) + 2'(direct_access[m]) <= 2'd1);
  end

  // Macros
  logic [1:0][33:0] read_data;

  for (genvar m = 0; m < 2; m++) begin : g_ram
    logic ce;
    logic we;
    logic [7:0] addr;
    logic [33:0] wdata;

    assign ce = read_access[m] || hold_access[m] || direct_access[m];
    assign we = !read_access[m];
    assign addr = read_access[m] ? read_pointer_q[8:1] : hold_access[m] ? hold_index[8:1] : write_pointer[8:1];
    assign wdata = hold_access[m] ? hold_data : write_data;

    dprx_ram_256x34 u_ram (
      .clk   (clk),
      .ce    (ce),
      .we    (we),
      .addr  (addr),
      .wdata (wdata),
      .rdata (read_data[m])
    );
  end

  // Pointers and fill
  always_ff @(posedge clk) begin
    if (reset) begin
      started_q <= 1'b0;
      write_pointer_q <= 9'd0;
      read_pointer_q <= 9'd0;
      fill_q <= 9'd0;
      hold_valid_q <= 1'b0;
    end else begin
      started_q <= started || write;
      write_pointer_q <= write_pointer + 9'(write);
      read_pointer_q <= read_pointer + 9'(read);
      fill_q <= fill + 9'(write) - 9'(read);
      hold_valid_q <= write_to_hold;
    end
  end

  // The holding register takes every write, so it needs no enable. It only counts while
  // hold_valid is set, that is in the cycle after a held write.
  always_ff @(posedge clk) begin
    hold_index <= write_pointer;
    hold_data <= write_data;
  end

  // Read data, in the cycle after the read
  logic from_hold;
  logic from_odd;
  logic [33:0] held_copy;

  always_ff @(posedge clk) begin
    from_hold <= read_held;
    from_odd <= read_pointer_q[0];
    held_copy <= hold_data;
  end

  assign entry = from_hold ? held_copy : read_data[from_odd];

endmodule

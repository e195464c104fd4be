// Latency from the lane pins to the stream FIFO macros' write pins, on a netlist or the RTL

`ifndef DPRX_TOP
`define DPRX_TOP dprx
`endif

module dprx_netlist_latency_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import dprx_tb_pkg::*;

  parameter int NUM_PIPES = 2;

  localparam int STIMULUS_DEPTH = 1 << 16;
  localparam int SLOT_DEPTH = 1 << 16;
  localparam int LATENCY_CAP = 56;
  localparam int DRAIN_CYCLES = 400;
  localparam int FIFO_ENTRIES = 128;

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

  logic [131:0]             lane_data = '0;
  logic [3:0]               lane_valid = '0;
  logic [144*NUM_PIPES-1:0] pix_data;
  logic [NUM_PIPES-1:0]     pix_valid;
  logic [NUM_PIPES-1:0]     pix_sof;
  logic [NUM_PIPES-1:0]     pix_eol;
  logic [11:0]              axi_awaddr;
  logic                     axi_awvalid;
  logic                     axi_awready;
  logic [31:0]              axi_wdata;
  logic [3:0]               axi_wstrb;
  logic                     axi_wvalid;
  logic                     axi_wready;
  logic [1:0]               axi_bresp;
  logic                     axi_bvalid;
  logic                     axi_bready;
  logic [11:0]              axi_araddr;
  logic                     axi_arvalid;
  logic                     axi_arready;
  logic [31:0]              axi_rdata;
  logic [1:0]               axi_rresp;
  logic                     axi_rvalid;
  logic                     axi_rready;
  logic                     irq;
  logic [7:0]               scan_out;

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

  bit failed = 0;

  task automatic fail(input string reason);
    if (failed || axi.failed) return;
    failed = 1;
    $display("BENCH FAIL %s (core cycle %0d)", reason, stim_line);
    $finish;
  endtask

  // Case data
  string        case_root = "tests/cases";
  string        slot_file = "";
  dprx_case     test_case;
  int           stimulus_cycles = 0;
  logic [135:0] stimulus [STIMULUS_DEPTH];

  int slot_pipe [SLOT_DEPTH];
  int slot_byte_start [SLOT_DEPTH];
  int slot_first_cycle [SLOT_DEPTH];
  int slot_count = 0;

  task automatic load_case();
    string problem;
    int    fd;
    int    fields;
    int    pipe;
    int    byte_start;
    int    byte_count;
    int    first_cycle;
    string root;

    // A function call as an argument of new breaks the C++ that the simulator writes
    root = pipe_case_root(case_root, NUM_PIPES);
    test_case = new("latency", root);
    problem = test_case.load();
    if (problem != "") fail({"case latency: ", problem});
    if (test_case.events.size() != 0) fail("the latency case must not have events");
    stimulus_cycles = test_case.cycles;
    if (stimulus_cycles > STIMULUS_DEPTH) fail("stimulus longer than the bench holds");
    $readmemh({test_case.folder, "/stim.hex"}, stimulus, 0, stimulus_cycles - 1);

    if (slot_file == "") slot_file = {test_case.folder, "/latency.txt"};
    fd = $fopen(slot_file, "r");
    if (fd == 0) fail({"cannot open ", slot_file});
    while (!$feof(fd)) begin
      fields = $fscanf(fd, "%d %d %d %d\n", pipe, byte_start, byte_count, first_cycle);
      if (fields == 4) begin
        if (slot_count == SLOT_DEPTH) fail("the slot list is longer than the bench holds");
        if (pipe < 0 || pipe >= NUM_PIPES) fail($sformatf("the slot list names pipe %0d", pipe));
        slot_pipe[slot_count] = pipe;
        slot_byte_start[slot_count] = byte_start;
        slot_first_cycle[slot_count] = first_cycle;
        slot_count++;
      end else if (fields > 0) begin
        fail("the slot list has a line that is not four numbers");
      end else begin
        break;
      end
    end
    $fclose(fd);
    if (slot_count == 0) fail("the slot list is empty");
  endtask

  // Stimulus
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

  // FIFO writes, as the probes in the macros report them
  // Every write must open the entry after the last one. A second write to one address is a
  // partial entry being completed, whose byte count the pins do not show, so it fails the
  // run; the latency case has none.
  int probes [NUM_PIPES];
  int last_address [NUM_PIPES];
  int written_bytes [NUM_PIPES];
  int next_slot [NUM_PIPES];
  int writes [NUM_PIPES];
  int worst = -1;
  int worst_slot = -1;

  function automatic int find_slot(int pipe, int from_slot);
    for (int i = from_slot; i < slot_count; i++)
      if (slot_pipe[i] == pipe) return i;
    return slot_count;
  endfunction

  function automatic void register_probe(input string path, input int pipe);
    if (pipe < 0 || pipe >= NUM_PIPES) begin
      $display("BENCH FAIL no pipe of this design holds the FIFO macro %s", path);
      failed = 1;
      return;
    end
    $display("pipe %0d: FIFO writes watched at %s", pipe, path);
    probes[pipe]++;
  endfunction

  function automatic void note_macro_write(input int pipe, input int address, input int line);
    int latency;
    if (!stimulus_on || failed) return;
    writes[pipe]++;
    if (address == last_address[pipe]) begin
      $display("BENCH FAIL pipe %0d: entry %0d written twice in a row (a partial entry)", pipe, address);
      failed = 1;
      return;
    end
    if (last_address[pipe] >= 0 && address != (last_address[pipe] + 1) % FIFO_ENTRIES) begin
      $display("BENCH FAIL pipe %0d: entry %0d written after entry %0d", pipe, address, last_address[pipe]);
      failed = 1;
      return;
    end
    last_address[pipe] = address;
    written_bytes[pipe] += 16;
    while (next_slot[pipe] < slot_count && written_bytes[pipe] > slot_byte_start[next_slot[pipe]]) begin
      latency = line - slot_first_cycle[next_slot[pipe]];
      if (latency > worst) begin
        worst = latency;
        worst_slot = next_slot[pipe];
      end
      next_slot[pipe] = find_slot(pipe, next_slot[pipe] + 1);
    end
  endfunction

  task automatic report();
    for (int p = 0; p < NUM_PIPES; p++) begin
      $display("pipe %0d: %0d FIFO writes, %0d bytes", p, writes[p], written_bytes[p]);
      if (next_slot[p] < slot_count) begin
        fail($sformatf("pipe %0d: slot %0d (byte %0d) never reached the FIFO", p, next_slot[p], slot_byte_start[next_slot[p]]));
        return;
      end
    end
    $display("worst slot %0d: pipe %0d, byte %0d, first lane word at cycle %0d",
             worst_slot, slot_pipe[worst_slot], slot_byte_start[worst_slot], slot_first_cycle[worst_slot]);
    $display("FIGURE latency_cycles %0d", worst);
    if (worst > LATENCY_CAP) fail($sformatf("latency %0d cycles exceeds the cap of %0d", worst, LATENCY_CAP));
    else $display("BENCH PASS");
  endtask

  // Watchdog
  initial begin : watchdog
    wait (stimulus_cycles > 0);
    #((stimulus_cycles + 20000) * clocks.core_period_ns);
    fail("watchdog: the run did not finish");
  end

  initial begin : run
    void'($value$plusargs("cases=%s", case_root));
    void'($value$plusargs("slots=%s", slot_file));
    for (int p = 0; p < NUM_PIPES; p++) begin
      probes[p] = 0;
      last_address[p] = -1;
      written_bytes[p] = 0;
      writes[p] = 0;
    end
    load_case();
    clocks.set_pix_period_ps(test_case.pix_period_ps);
    for (int p = 0; p < NUM_PIPES; p++) next_slot[p] = find_slot(p, 0);

    #0.1;
    if (failed) $finish;
    for (int p = 0; p < NUM_PIPES; p++)
      if (probes[p] != 1) fail($sformatf("pipe %0d: %0d FIFO macros watched, expected 1", p, probes[p]));
    rst_core_n = 1'b0;
    rst_axi_n = 1'b0;
    rst_pix_n = 1'b0;
    repeat (20) @(negedge clk_core);
    rst_pix_n = 1'b1;
    rst_core_n = 1'b1;
    rst_axi_n = 1'b1;
    repeat (3) @(posedge clk_axi);
    foreach (test_case.writes[i])
      if (test_case.writes[i].cycle == 0) axi.write(test_case.writes[i].address, test_case.writes[i].data);

    @(negedge clk_core);
    stimulus_on = 1;
    foreach (test_case.writes[i]) begin
      if (test_case.writes[i].cycle == 0) continue;
      wait_cycle(test_case.writes[i].cycle);
      axi.write(test_case.writes[i].address, test_case.writes[i].data);
    end
    wait_cycle(stimulus_cycles + DRAIN_CYCLES);
    if (!failed && !axi.failed) report();
    $finish;
  end

endmodule

// Write probe, bound into every stream FIFO macro
// The write pins are copied at each clk_core falling edge, half a cycle before the edge
// that takes them, and a write is counted when the macro's own clock rises. Sampling at the
// rising edge itself would race the netlist's flops, which update in the same time step.
module dprx_fifo_write_probe (
  input logic       wclk,
  input logic       wen_in,
  input logic [6:0] waddr_in
);

  int   pipe = -1;
  bit   low_half = 0;
  logic write_next = 1'b0;
  logic [6:0] address_next;
  int   line_next;

  initial begin
    string path;
    int    at;
    path = $sformatf("%m");
    for (int i = 0; i + 7 < path.len(); i++) begin
      if (path.substr(i, i + 6) == "g_pipe[") pipe = path.getc(i + 7) - "0";
      if (path.substr(i, i + 8) == "u_ram_low") low_half = 1;
    end
    #0.05;
    if (low_half) dprx_netlist_latency_tb.register_probe(path, pipe);
  end

  always @(negedge dprx_netlist_latency_tb.clk_core) begin
    write_next = wen_in;
    address_next = waddr_in;
    line_next = dprx_netlist_latency_tb.stim_line;
  end

  always @(posedge wclk) begin
    if (low_half && write_next === 1'b1) dprx_netlist_latency_tb.note_macro_write(pipe, int'(address_next), line_next);
  end

endmodule

bind fakeregfile_128x64 dprx_fifo_write_probe u_write_probe (
  .wclk     (wclk),
  .wen_in   (wen_in),
  .waddr_in (waddr_in)
);

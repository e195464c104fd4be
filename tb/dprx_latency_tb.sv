// Latency from the lane pins to the stream FIFO write ports, on the latency case

`ifndef DPRX_TOP
`define DPRX_TOP dprx
`endif

module dprx_latency_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import dprx_tb_pkg::*;

  localparam int STIMULUS_DEPTH = 1 << 16;
  localparam int SLOT_DEPTH = 1 << 16;
  localparam int LATENCY_CAP = 56;
  localparam int DRAIN_CYCLES = 400;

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
  logic [144*MAX_PIPES-1:0] pix_data;
  logic [MAX_PIPES-1:0]     pix_valid;
  logic [MAX_PIPES-1:0]     pix_sof;
  logic [MAX_PIPES-1:0]     pix_eol;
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
  int           pipes = 0;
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
    root = pipe_case_root(case_root, pipes);
    test_case = new("latency", root);
    problem = test_case.load();
    if (problem != "") fail({"case latency: ", problem});
    if (test_case.events.size() != 0) fail("the latency case must not have events");
    stimulus_cycles = test_case.cycles;
    if (stimulus_cycles > STIMULUS_DEPTH) fail("stimulus longer than the bench holds");
    $readmemh({test_case.folder, "/stim.hex"}, stimulus, 0, stimulus_cycles - 1);

    fd = $fopen({test_case.folder, "/latency.txt"}, "r");
    if (fd == 0) fail({"cannot open ", test_case.folder, "/latency.txt"});
    while (!$feof(fd)) begin
      fields = $fscanf(fd, "%d %d %d %d\n", pipe, byte_start, byte_count, first_cycle);
      if (fields == 4) begin
        if (slot_count == SLOT_DEPTH) fail("latency.txt longer than the bench holds");
        if (pipe < 0 || pipe >= pipes) fail($sformatf("latency.txt names pipe %0d", pipe));
        slot_pipe[slot_count] = pipe;
        slot_byte_start[slot_count] = byte_start;
        slot_first_cycle[slot_count] = first_cycle;
        slot_count++;
      end else if (fields > 0) begin
        fail("latency.txt has a line that is not four numbers");
      end else begin
        break;
      end
    end
    $fclose(fd);
    if (slot_count == 0) fail("latency.txt lists no slots");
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

  // FIFO write monitor
  // A probe bound into each stream pipe reports its writes (dprx_latency_write_probe below).
  // Read on the rising edge, stim_line still names the line that this edge samples, so the
  // difference between a write edge and the edge that sampled a lane word is taken directly.
  int probes [MAX_PIPES] = '{default: 0};
  int written_bytes [MAX_PIPES];
  int entry_base [MAX_PIPES];
  int next_slot [MAX_PIPES];
  int worst = -1;
  int worst_slot = -1;

  function automatic int find_slot(int pipe, int from_slot);
    for (int i = from_slot; i < slot_count; i++)
      if (slot_pipe[i] == pipe) return i;
    return slot_count;
  endfunction

  function automatic void register_probe(input string path, input int pipe);
    if (pipe < 0 || pipe >= MAX_PIPES) begin
      $display("BENCH FAIL no pipe number in the probe path %s", path);
      failed = 1;
      return;
    end
    probes[pipe]++;
  endfunction

  task automatic note_write(input int pipe, input int fill);
    int latency;
    if (fill < 1 || fill > 16) fail($sformatf("pipe %0d: fifo_write_fill %0d", pipe, fill));
    written_bytes[pipe] = entry_base[pipe] + fill;
    if (fill == 16) entry_base[pipe] += 16;
    while (next_slot[pipe] < slot_count && written_bytes[pipe] > slot_byte_start[next_slot[pipe]]) begin
      latency = stim_line - slot_first_cycle[next_slot[pipe]];
      if (latency > worst) begin
        worst = latency;
        worst_slot = next_slot[pipe];
      end
      next_slot[pipe] = find_slot(pipe, next_slot[pipe] + 1);
    end
  endtask

  // Watchdog
  initial begin : watchdog
    wait (stimulus_cycles > 0);
    #((stimulus_cycles + 20000) * clocks.core_period_ns);
    fail("watchdog: the run did not finish");
  end

  initial begin : run
    logic [31:0] id;

    void'($value$plusargs("cases=%s", case_root));
    #0.1;
    if (failed) $finish;
    rst_core_n = 1'b0;
    rst_axi_n = 1'b0;
    rst_pix_n = 1'b0;
    repeat (20) @(negedge clk_core);
    rst_pix_n = 1'b1;
    rst_core_n = 1'b1;
    rst_axi_n = 1'b1;
    repeat (3) @(posedge clk_axi);

    // The number of pipes picks the case folder, and every pipe must have its probe
    axi.read(12'h000, id);
    pipes = int'(id[7:0]);
    if (id[31:16] !== 16'hD921 || pipes < 2 || pipes > MAX_PIPES) fail($sformatf("ID reads 0x%08h", id));
    for (int p = 0; p < MAX_PIPES; p++)
      if (probes[p] != int'(p < pipes)) fail($sformatf("pipe %0d: %0d FIFO write probes", p, probes[p]));
    load_case();
    clocks.set_pix_period_ps(test_case.pix_period_ps);
    for (int p = 0; p < MAX_PIPES; p++) begin
      written_bytes[p] = 0;
      entry_base[p] = 0;
      next_slot[p] = find_slot(p, 0);
    end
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

    for (int p = 0; p < MAX_PIPES; p++)
      if (next_slot[p] < slot_count)
        fail($sformatf("pipe %0d: slot %0d (byte %0d) never reached the FIFO", p, next_slot[p], slot_byte_start[next_slot[p]]));
    $display("worst slot %0d: pipe %0d, byte %0d, first lane word at cycle %0d",
             worst_slot, slot_pipe[worst_slot], slot_byte_start[worst_slot], slot_first_cycle[worst_slot]);
    if (worst >= 0) $display("FIGURE latency_cycles %0d", worst);
    if (worst > LATENCY_CAP) fail($sformatf("latency %0d cycles exceeds the cap of %0d", worst, LATENCY_CAP));
    if (!failed && !axi.failed) $display("BENCH PASS");
    $finish;
  end

endmodule

// FIFO write probe, bound into every stream pipe
// It takes its pipe's number from its own instance path, so the bench names no path inside
// the design, whichever top holds the pipes.
module dprx_latency_write_probe (
  input logic       fifo_write,
  input logic [4:0] fifo_write_fill
);

  int pipe = -1;

  initial begin
    string path;
    path = $sformatf("%m");
    for (int i = 0; i + 7 < path.len(); i++)
      if (path.substr(i, i + 6) == "g_pipe[") pipe = path.getc(i + 7) - "0";
    dprx_latency_tb.register_probe(path, pipe);
  end

  always @(posedge dprx_latency_tb.clk_core)
    if (dprx_latency_tb.stimulus_on && fifo_write) dprx_latency_tb.note_write(pipe, int'(fifo_write_fill));

endmodule

bind dprx_stream_pipe dprx_latency_write_probe u_latency_probe (
  .fifo_write      (fifo_write),
  .fifo_write_fill (fifo_write_fill)
);

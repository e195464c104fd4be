// Four-state reset check of dprx under Icarus, on the RTL or a netlist

`timescale 1ns/1ps

`ifndef DPRX_TOP
`define DPRX_TOP dprx
`endif

module dprx_fourstate_tb;

  parameter int NUM_PIPES = 2;

  localparam real CORE_HALF_NS = 0.444;
  localparam real PIX_HALF_NS = 0.833;
  localparam real PIX_OFFSET_NS = 0.372;
  localparam int  PHY_QUIET = 8;
  localparam int  CHECK_FROM = 32;
  localparam int  AXI_RELEASE = 64;
  localparam int  CORE_RELEASE = 72;
  localparam int  PIX_RELEASE = 81;
  localparam int  IDLE_UNTIL = 300;
  localparam int  DRAIN_CYCLES = 600;
  localparam int  STIMULUS_DEPTH = 1 << 14;
  localparam int  HANDSHAKE_LIMIT = 2000;

  // Clocks
  // clk_axi toggles on every clk_core rising edge, so their rising edges coincide. The
  // pixel clock has its own period and phase, and its edges never meet a clk_core falling
  // edge, where the checks sample.
  logic clk_core = 1'b0;
  logic clk_axi = 1'b0;
  logic clk_pix = 1'b0;
  int   core_cycle = 0;

  always #(CORE_HALF_NS) clk_core = !clk_core;

  always @(posedge clk_core) begin
    clk_axi <= !clk_axi;
    core_cycle <= core_cycle + 1;
  end

  initial begin
    #(PIX_OFFSET_NS);
    forever #(PIX_HALF_NS) clk_pix = !clk_pix;
  end

  // Pins
  // At power-up the SoC holds every reset asserted, the AXI valids low (as AXI requires in
  // reset), scan_en and test_mode low, and nothing else. Lane valids are unknown until the
  // PHY leaves its own reset and low from then on, lane data is unknown whenever its valid
  // is low, and the AXI ready inputs are unknown until rst_axi_n is released.
  logic                     rst_core_n = 1'b0;
  logic                     rst_axi_n = 1'b0;
  logic                     rst_pix_n = 1'b0;
  logic [131:0]             lane_data = 'x;
  logic [3:0]               lane_valid = 'x;
  wire  [144*NUM_PIPES-1:0] pix_data;
  wire  [NUM_PIPES-1:0]     pix_valid;
  wire  [NUM_PIPES-1:0]     pix_sof;
  wire  [NUM_PIPES-1:0]     pix_eol;
  logic [11:0]              axi_awaddr = 'x;
  logic                     axi_awvalid = 1'b0;
  wire                      axi_awready;
  logic [31:0]              axi_wdata = 'x;
  logic [3:0]               axi_wstrb = 'x;
  logic                     axi_wvalid = 1'b0;
  wire                      axi_wready;
  wire  [1:0]               axi_bresp;
  wire                      axi_bvalid;
  logic                     axi_bready = 1'bx;
  logic [11:0]              axi_araddr = 'x;
  logic                     axi_arvalid = 1'b0;
  wire                      axi_arready;
  wire  [31:0]              axi_rdata;
  wire  [1:0]               axi_rresp;
  wire                      axi_rvalid;
  logic                     axi_rready = 1'bx;
  wire                      irq;
  logic                     scan_en = 1'b0;
  logic                     test_mode = 1'b0;
  logic [7:0]               scan_in = 'x;
  wire  [7:0]               scan_out;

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
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Failure report
  int failures = 0;

  task automatic fail(input string reason);
    failures++;
    if (failures <= 10) $display("FAIL %s (core cycle %0d, %0.3f ns)", reason, core_cycle, $realtime);
    if (failures == 10) $display("further failures are counted, not listed");
  endtask

  // Unknown outputs
  // Core and AXI side outputs are sampled at clk_core falling edges, the pixel port at
  // clk_pix falling edges, both half a cycle away from any edge that moves them.
  bit checking = 0;
  int core_checks = 0;
  int pix_checks = 0;

  always @(negedge clk_core) begin
    if (checking) begin
      core_checks++;
      if ($isunknown(axi_awready)) fail($sformatf("axi_awready is %b", axi_awready));
      if ($isunknown(axi_wready)) fail($sformatf("axi_wready is %b", axi_wready));
      if ($isunknown(axi_arready)) fail($sformatf("axi_arready is %b", axi_arready));
      if ($isunknown(axi_bvalid)) fail($sformatf("axi_bvalid is %b", axi_bvalid));
      if ($isunknown(axi_rvalid)) fail($sformatf("axi_rvalid is %b", axi_rvalid));
      if ($isunknown(irq)) fail($sformatf("irq is %b", irq));
      if ($isunknown(scan_out)) fail($sformatf("scan_out is %b", scan_out));
      if (axi_bvalid === 1'b1 && $isunknown(axi_bresp)) fail($sformatf("axi_bresp is %b with axi_bvalid", axi_bresp));
      if (axi_rvalid === 1'b1 && $isunknown({axi_rresp, axi_rdata}))
        fail($sformatf("axi_rresp and axi_rdata are %b %h with axi_rvalid", axi_rresp, axi_rdata));
    end
  end

  int groups [NUM_PIPES];
  int frame_starts [NUM_PIPES];

  // Each pipe's pins are copied first, because Icarus gets $isunknown wrong on a select with
  // a variable index.
  always @(negedge clk_pix) begin
    logic [2:0]   flags;
    logic [143:0] group;
    if (checking) begin
      pix_checks++;
      for (int p = 0; p < NUM_PIPES; p++) begin
        flags = {pix_valid[p], pix_sof[p], pix_eol[p]};
        group = pix_data[144*p +: 144];
        if ($isunknown(flags)) fail($sformatf("pipe %0d: pix_valid, pix_sof, pix_eol are %b", p, flags));
        if ($isunknown(group)) fail($sformatf("pipe %0d: pix_data is %h", p, group));
        if (flags[2] === 1'b1) groups[p]++;
        if (flags[2:1] === 2'b11) frame_starts[p]++;
      end
    end
  end

  // AXI master
  // Inputs change just after a clk_axi rising edge and the handshake is read at the falling
  // edge before the next one. A gate netlist updates its flops in the same time step as the
  // edge, so outputs read at the rising edge itself would race.
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    int waited;
    @(posedge clk_axi);
    #0.05;
    axi_awaddr = address;
    axi_wdata = data;
    axi_wstrb = 4'hF;
    axi_awvalid = 1'b1;
    axi_wvalid = 1'b1;
    waited = 0;
    do begin
      @(negedge clk_axi);
      waited++;
    end while (!(axi_awready === 1'b1 && axi_wready === 1'b1) && waited < HANDSHAKE_LIMIT);
    if (waited == HANDSHAKE_LIMIT) fail($sformatf("AXI write to 0x%03h never accepted", address));
    @(posedge clk_axi);
    #0.05;
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_awaddr = 'x;
    axi_wdata = 'x;
    axi_wstrb = 'x;
    waited = 0;
    do begin
      @(negedge clk_axi);
      waited++;
    end while (axi_bvalid !== 1'b1 && waited < HANDSHAKE_LIMIT);
    if (waited == HANDSHAKE_LIMIT) fail($sformatf("AXI write to 0x%03h got no response", address));
    @(posedge clk_axi);
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
    int waited;
    @(posedge clk_axi);
    #0.05;
    axi_araddr = address;
    axi_arvalid = 1'b1;
    waited = 0;
    do begin
      @(negedge clk_axi);
      waited++;
    end while (axi_arready !== 1'b1 && waited < HANDSHAKE_LIMIT);
    if (waited == HANDSHAKE_LIMIT) fail($sformatf("AXI read of 0x%03h never accepted", address));
    @(posedge clk_axi);
    #0.05;
    axi_arvalid = 1'b0;
    axi_araddr = 'x;
    waited = 0;
    do begin
      @(negedge clk_axi);
      waited++;
    end while (axi_rvalid !== 1'b1 && waited < HANDSHAKE_LIMIT);
    if (waited == HANDSHAKE_LIMIT) fail($sformatf("AXI read of 0x%03h got no response", address));
    data = axi_rdata;
    @(posedge clk_axi);
  endtask

  // Case
  // The configuration writes and lane words of one testbench case, by default the latency
  // case of this number of pipes, which runs every pipe at full valid duty.
  string        case_folder = "tests/cases/latency";
  int           stimulus_cycles = 0;
  int           stimulus_limit = STIMULUS_DEPTH;
  int           minimum_groups = 1;
  logic [135:0] stimulus [STIMULUS_DEPTH];
  logic [11:0]  write_address [64];
  logic [31:0]  write_data [64];
  int           write_count = 0;

  task automatic load_case();
    int    fd;
    string token;
    int    number;
    int    cycle;
    logic [31:0] address;
    logic [31:0] data;

    fd = $fopen({case_folder, "/case.txt"}, "r");
    if (fd == 0) begin
      fail({"cannot open ", case_folder, "/case.txt"});
      return;
    end
    while ($fscanf(fd, "%s", token) == 1) begin
      if (token == "cycles") begin
        if ($fscanf(fd, "%d", number) != 1) fail("case.txt: bad cycles line");
        stimulus_cycles = number;
      end else if (token == "write") begin
        if ($fscanf(fd, "%d %h %h", cycle, address, data) != 3) fail("case.txt: bad write line");
        if (cycle != 0) fail("case.txt: this bench applies only writes at cycle 0");
        if (write_count == 64) fail("case.txt: more writes than the bench holds");
        else begin
          write_address[write_count] = address[11:0];
          write_data[write_count] = data;
          write_count++;
        end
      end else if (token == "event") begin
        fail("case.txt: this bench applies no events");
      end
    end
    $fclose(fd);
    if (stimulus_cycles <= 0 || stimulus_cycles > STIMULUS_DEPTH) fail($sformatf("case.txt gives %0d cycles", stimulus_cycles));
    if (stimulus_limit < 0) stimulus_limit = 0;
    if (stimulus_cycles > stimulus_limit) stimulus_cycles = stimulus_limit;
    for (int i = 0; i < STIMULUS_DEPTH; i++) stimulus[i] = 'x;
    if (stimulus_cycles > 0) $readmemh({case_folder, "/stim.hex"}, stimulus, 0, stimulus_cycles - 1);
    for (int i = 0; i < stimulus_cycles; i++)
      if ($isunknown(stimulus[i])) begin
        fail($sformatf("stim.hex line %0d is missing or unreadable", i));
        break;
      end
  endtask

  // Lane words
  // A lane word whose valid is low is driven as unknown, since the receiver must ignore it.
  task automatic drive_lanes(input logic [135:0] line);
    lane_valid = line[135:132];
    for (int lane = 0; lane < 4; lane++)
      lane_data[33*lane +: 33] = line[132 + lane] ? line[33*lane +: 33] : 33'bx;
  endtask

  task automatic wait_core(input int cycle);
    while (core_cycle < cycle) @(posedge clk_core);
  endtask

  // Watchdog
  initial begin
    #200000;
    fail("watchdog: the run did not finish");
    $display("BENCH FAIL");
    $finish;
  end

  logic [31:0] id_value;

  initial begin
    if (NUM_PIPES != 2) case_folder = $sformatf("tests/cases/p%0d/latency", NUM_PIPES);
    void'($value$plusargs("case=%s", case_folder));
    void'($value$plusargs("stimulus_limit=%d", stimulus_limit));
    void'($value$plusargs("minimum_groups=%d", minimum_groups));
    for (int p = 0; p < NUM_PIPES; p++) begin
      groups[p] = 0;
      frame_starts[p] = 0;
    end
    load_case();

    // Power-up: every reset asserted from time zero, the PHY still unknown
    wait_core(PHY_QUIET);
    #0.1;
    lane_valid = 4'b0000;
    wait_core(CHECK_FROM);
    checking = 1;

    // Releases, one domain at a time and off the clock edges
    wait_core(AXI_RELEASE);
    #0.2;
    rst_axi_n = 1'b1;
    axi_bready = 1'b1;
    axi_rready = 1'b1;
    wait_core(CORE_RELEASE);
    #0.2;
    rst_core_n = 1'b1;
    wait_core(PIX_RELEASE);
    #0.3;
    rst_pix_n = 1'b1;

    // Idle, then the case's configuration
    wait_core(IDLE_UNTIL);
    axi_read(12'h000, id_value);
    if (id_value !== {16'hD921, 8'd1, 8'(NUM_PIPES)}) fail($sformatf("ID reads %h", id_value));
    for (int i = 0; i < write_count; i++) axi_write(write_address[i], write_data[i]);

    // Lane words
    for (int line = 0; line < stimulus_cycles; line++) begin
      @(posedge clk_core);
      #0.1;
      drive_lanes(stimulus[line]);
    end
    @(posedge clk_core);
    #0.1;
    lane_valid = 4'b0000;
    lane_data = 'x;
    repeat (DRAIN_CYCLES) @(posedge clk_core);

    axi_read(12'h000, id_value);
    if (id_value !== {16'hD921, 8'd1, 8'(NUM_PIPES)}) fail($sformatf("ID reads %h after the stimulus", id_value));
    checking = 0;

    $display("checked %0d clk_core and %0d clk_pix falling edges, %0d lane words", core_checks, pix_checks, stimulus_cycles);
    for (int p = 0; p < NUM_PIPES; p++) begin
      $display("pipe %0d: %0d pixel groups, %0d frame starts", p, groups[p], frame_starts[p]);
      if (groups[p] < minimum_groups) fail($sformatf("pipe %0d output %0d pixel groups, fewer than %0d", p, groups[p], minimum_groups));
    end
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d failures", failures);
    $finish;
  end

endmodule

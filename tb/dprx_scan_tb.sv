// Scan shift through every chain of a dprx netlist under Icarus

`timescale 1ns/1ps

`ifndef DPRX_TOP
`define DPRX_TOP dprx
`endif

module dprx_scan_tb;

  parameter int NUM_PIPES = 2;

  localparam int          CHAINS = 8;
  localparam real         HALF_PERIOD_NS = 5.0;
  localparam int          ZEROS = 32;
  localparam int          ONES = 32;
  localparam logic [63:0] PATTERN = 64'hF0E1_D2C3_B4A5_9687;
  localparam int          TAIL = 32;
  localparam int          DATA_BITS = ZEROS + ONES + 64 + TAIL;

  // Shift mode
  // Every clock port carries the one scan clock and every reset is released. In test mode
  // the reset synchronisers pass the reset pins straight through.
  logic scan_clock = 1'b0;

  always #(HALF_PERIOD_NS) scan_clock = !scan_clock;

  logic [CHAINS-1:0] scan_in = 'x;
  wire  [CHAINS-1:0] scan_out;

  wire  [144*NUM_PIPES-1:0] pix_data;
  wire  [NUM_PIPES-1:0]     pix_valid;
  wire  [NUM_PIPES-1:0]     pix_sof;
  wire  [NUM_PIPES-1:0]     pix_eol;
  wire                      axi_awready;
  wire                      axi_wready;
  wire  [1:0]               axi_bresp;
  wire                      axi_bvalid;
  wire                      axi_arready;
  wire  [31:0]              axi_rdata;
  wire  [1:0]               axi_rresp;
  wire                      axi_rvalid;
  wire                      irq;

  `DPRX_TOP dut (
    .clk_core    (scan_clock),
    .clk_axi     (scan_clock),
    .clk_pix     (scan_clock),
    .rst_core_n  (1'b1),
    .rst_axi_n   (1'b1),
    .rst_pix_n   (1'b1),
    .lane_data   (132'd0),
    .lane_valid  (4'd0),
    .pix_data    (pix_data),
    .pix_valid   (pix_valid),
    .pix_sof     (pix_sof),
    .pix_eol     (pix_eol),
    .axi_awaddr  (12'd0),
    .axi_awvalid (1'b0),
    .axi_awready (axi_awready),
    .axi_wdata   (32'd0),
    .axi_wstrb   (4'd0),
    .axi_wvalid  (1'b0),
    .axi_wready  (axi_wready),
    .axi_bresp   (axi_bresp),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (1'b0),
    .axi_araddr  (12'd0),
    .axi_arvalid (1'b0),
    .axi_arready (axi_arready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (1'b0),
    .irq         (irq),
    .scan_en     (1'b1),
    .test_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Chain list
  // One line per chain from the netlist: chain, flops and inversions, -1 where the chain
  // could not be traced.
  string chains_file = "build/checks/scan/chains.txt";
  int    length [CHAINS];
  int    inversions [CHAINS];
  int    longest = 0;
  int    failures = 0;

  task automatic load_chains();
    int fd;
    int chain;
    int flops;
    int inverted;
    int seen;
    for (int k = 0; k < CHAINS; k++) length[k] = -2;
    fd = $fopen(chains_file, "r");
    if (fd == 0) begin
      $display("FAIL cannot open %s", chains_file);
      failures++;
      return;
    end
    seen = 0;
    while ($fscanf(fd, "%d %d %d", chain, flops, inverted) == 3) begin
      if (chain < 0 || chain >= CHAINS) begin
        $display("FAIL %s names chain %0d", chains_file, chain);
        failures++;
      end else begin
        length[chain] = flops;
        inversions[chain] = inverted;
        seen++;
        if (flops > longest) longest = flops;
      end
    end
    $fclose(fd);
    for (int k = 0; k < CHAINS; k++)
      if (length[k] == -2) begin
        $display("FAIL %s has no line for chain %0d", chains_file, k);
        failures++;
      end
  endtask

  // Stream into each chain: zeros, ones, a pattern rotated per chain so that no two chains
  // carry the same bits, then zeros. Bits before the stream and after it are zero too.
  function automatic logic stream_bit(input int chain, input int index);
    if (index < ZEROS) return 1'b0;
    if (index < ZEROS + ONES) return 1'b1;
    if (index < ZEROS + ONES + 64) return PATTERN[(index - ZEROS - ONES + 8 * chain) % 64];
    return 1'b0;
  endfunction

  // Each bit is driven after a falling edge, shifted in by the next rising edge, and the
  // output is read at the falling edge, so bit i of the stream leaves a chain of L flops
  // at the falling edge of cycle i + L.
  int first_known [CHAINS];
  int checked [CHAINS];
  int mismatches [CHAINS];
  int limit;
  int cycle;
  logic [CHAINS-1:0] outputs;

  initial begin
    void'($value$plusargs("chains=%s", chains_file));
    load_chains();
    if (longest < 1) longest = 4096;
    for (int k = 0; k < CHAINS; k++) begin
      first_known[k] = -1;
      checked[k] = 0;
      mismatches[k] = 0;
    end
    limit = longest + DATA_BITS + 8;

    for (cycle = 0; cycle < limit; cycle++) begin
      @(negedge scan_clock);
      outputs = scan_out;
      for (int k = 0; k < CHAINS; k++) begin
        if (first_known[k] < 0 && outputs[k] !== 1'bx && outputs[k] !== 1'bz) first_known[k] = cycle;
        if (length[k] >= 0 && cycle >= length[k] && cycle < length[k] + DATA_BITS) begin
          checked[k]++;
          if (outputs[k] !== (stream_bit(k, cycle - length[k]) ^ (inversions[k] % 2 == 1))) begin
            mismatches[k]++;
            if (mismatches[k] <= 3)
              $display("FAIL chain %0d: bit %0d of the stream leaves as %b, expected %b", k, cycle - length[k],
                       outputs[k], stream_bit(k, cycle - length[k]) ^ (inversions[k] % 2 == 1));
          end
        end
      end
      #1;
      for (int k = 0; k < CHAINS; k++) scan_in[k] = stream_bit(k, cycle);
    end

    for (int k = 0; k < CHAINS; k++) begin
      $display("chain %0d: %0d flops, %0d inversions, first known output at cycle %0d, %0d bits checked, %0d wrong",
               k, length[k], inversions[k], first_known[k], checked[k], mismatches[k]);
      if (length[k] < 0) begin
        if (first_known[k] < 0) $display("FAIL chain %0d: not traced in the netlist, and its output is never known", k);
        else $display("FAIL chain %0d: not traced in the netlist, and its first known bit leaves after %0d cycles", k, first_known[k]);
        failures++;
      end else if (first_known[k] != length[k]) begin
        $display("FAIL chain %0d: the first known bit leaves after %0d cycles, not %0d", k, first_known[k], length[k]);
        failures++;
      end
      if (mismatches[k] > 0 || (length[k] >= 0 && checked[k] != DATA_BITS)) failures++;
    end
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule

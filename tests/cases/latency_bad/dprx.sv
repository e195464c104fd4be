// Bad input of make latency-netlist-bad: the level's top with eight more registers on the lane
// pins in front of its netlist (top renamed LEVEL_inner), so every slot reaches its FIFO eight
// cycles later. The make file names the level and its pipe count.

`ifndef DPRX_TOP
`define DPRX_TOP dprx
`define DPRX_INNER dprx_inner
`define DPRX_PIPES 2
`endif

module `DPRX_TOP (
  input  logic         clk_core,
  input  logic         clk_axi,
  input  logic         clk_pix,
  input  logic         rst_core_n,
  input  logic         rst_axi_n,
  input  logic         rst_pix_n,
  input  logic [131:0] lane_data,
  input  logic [3:0]   lane_valid,
  output logic [144*`DPRX_PIPES-1:0] pix_data,
  output logic [`DPRX_PIPES-1:0] pix_valid,
  output logic [`DPRX_PIPES-1:0] pix_sof,
  output logic [`DPRX_PIPES-1:0] pix_eol,
  input  logic [11:0]  axi_awaddr,
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  output logic [1:0]   axi_bresp,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  input  logic [11:0]  axi_araddr,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic         irq,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  logic [7:0][135:0] lane_delay;

  always_ff @(posedge clk_core) begin
    lane_delay <= {lane_delay[6:0], {lane_valid, lane_data}};
  end

  `DPRX_INNER u_inner (
    .clk_core    (clk_core),
    .clk_axi     (clk_axi),
    .clk_pix     (clk_pix),
    .rst_core_n  (rst_core_n),
    .rst_axi_n   (rst_axi_n),
    .rst_pix_n   (rst_pix_n),
    .lane_data   (lane_delay[7][131:0]),
    .lane_valid  (lane_delay[7][135:132]),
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

endmodule

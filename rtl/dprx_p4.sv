// Antthrush-DPRX at four stream pipes, the second configuration of the receiver. The module
// fixes NUM_PIPES, so the SoC netlist can hold it beside the two-pipe dprx.

module dprx_p4 (
  input  logic         clk_core,
  input  logic         clk_axi,
  input  logic         clk_pix,
  input  logic         rst_core_n,
  input  logic         rst_axi_n,
  input  logic         rst_pix_n,

  input  logic [131:0] lane_data,
  input  logic [3:0]   lane_valid,

  output logic [575:0] pix_data,
  output logic [3:0]   pix_valid,
  output logic [3:0]   pix_sof,
  output logic [3:0]   pix_eol,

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

  dprx #(
    .NUM_PIPES (4)
  ) u_dprx (
    .*
  );

endmodule

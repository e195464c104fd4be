// Reset synchroniser, asserted at once and released on the second clock edge

module dprx_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic reset
);

  logic stage1;
  logic stage2;

  // These are the only flops with an asynchronous reset, and they stay off the scan chains.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= 1'b1;
      stage2 <= 1'b1;
    end else begin
      stage1 <= 1'b0;
      stage2 <= stage1;
    end
  end

  // The tester drives every reset straight through in test mode.
  assign reset = test_mode ? !rst_n : stage2;

endmodule

// Bad input of make fourstate-bad: a reset synchroniser without its asynchronous set, which
// never asserts its reset, so the registers behind it keep their unknown power-up state

module dprx_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic reset
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= 1'b0;
    stage2 <= stage1;
  end

  assign reset = test_mode ? !rst_n : stage2;

endmodule

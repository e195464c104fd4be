// Clocks of the testbenches

module dprx_tb_clocks (
  output logic clk_core,
  output logic clk_axi,
  output logic clk_pix
);

  timeunit 1ns;
  timeprecision 1ps;

  // The pixel period starts at the cases' 1666 ps, since a bench may read its case only
  // once the design is out of reset.
  real core_period_ns = 0.8888;
  real pix_period_ns = 1.666;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns)) core_period_ns = 0.8888;
  end

  task automatic set_pix_period_ps(input int period_ps);
    pix_period_ns = period_ps / 1000.0;
  endtask

  // Core and register clocks
  // Both come from this one process, so every clk_axi rising edge falls in the same time
  // step as a clk_core rising edge. Edge times are absolute to keep 1 ps rounding from drifting.
  initial begin
    longint half_cycles;
    real    target_ns;

    clk_core = 1'b0;
    clk_axi = 1'b0;
    half_cycles = 0;
    #0;
    forever begin
      half_cycles++;
      target_ns = half_cycles * core_period_ns / 2.0;
      #(target_ns - $realtime);
      if (half_cycles % 2 == 0) begin
        clk_core = 1'b1;
        clk_axi = (half_cycles % 4 == 0);
      end else begin
        clk_core = 1'b0;
      end
    end
  end

  // Pixel clock
  // It starts at an offset that is no multiple of the core period and keeps its own phase.
  initial begin
    clk_pix = 1'b0;
    #0.3719;
    forever begin
      #(pix_period_ns / 2.0);
      clk_pix = !clk_pix;
    end
  end

endmodule

# Antthrush-DPRX scan shift mode (ps, fF)

# Clocks
# The tester drives the same 100 MHz scan clock into all three clock pins. Chains never mix
# domains, so the clocks keep their functional names and are timed as one family.
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_axi -period 10000 [get_ports clk_axi]
create_clock -name clk_pix -period 10000 [get_ports clk_pix]

set_clock_uncertainty -setup 50 [get_clocks {clk_core clk_axi clk_pix}]
set_clock_uncertainty -hold 8 [get_clocks {clk_core clk_axi clk_pix}]

# Test pins held on
# Shift moves data along the chains with every clock gate open and the reset synchronisers
# bypassed.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Drivers, loads, derates
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM views are typical only, so their delays get twice the OCV margin of the cells.
foreach macro {fakeram7_256x34 fakeregfile_64x64 fakeregfile_128x64} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
}

# Port budgets count from the mean clock arrival at the port registers.
source /opt/signoff/sdc.tcl

# Core domain ports and chains 0 to 4
set core_edge [at_mean_arrival clk_core]
set core_inputs [get_ports {lane_data[*] lane_valid[*] rst_core_n scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]}]
set core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]}]
set_input_delay {*}$core_edge -max 3000 $core_inputs
set_input_delay {*}$core_edge -min 0 $core_inputs
set_output_delay {*}$core_edge -max 3000 $core_outputs
set_output_delay {*}$core_edge -min 0 $core_outputs

# AXI domain ports and chain 5
set axi_edge [at_mean_arrival clk_axi]
set axi_inputs [concat [get_ports -filter "direction == input" axi_*] [get_ports {rst_axi_n scan_in[5]}]]
set axi_outputs [get_ports {axi_awready axi_wready axi_bresp[*] axi_bvalid axi_arready axi_rdata[*] axi_rresp[*] axi_rvalid irq scan_out[5]}]
set_input_delay {*}$axi_edge -max 3000 $axi_inputs
set_input_delay {*}$axi_edge -min 0 $axi_inputs
set_output_delay {*}$axi_edge -max 3000 $axi_outputs
set_output_delay {*}$axi_edge -min 0 $axi_outputs

# Pixel domain ports and chains 6 and 7
set pix_edge [at_mean_arrival clk_pix]
set pix_inputs [get_ports {rst_pix_n scan_in[6] scan_in[7]}]
set pix_outputs [get_ports {pix_data[*] pix_valid[*] pix_sof[*] pix_eol[*] scan_out[6] scan_out[7]}]
set_input_delay {*}$pix_edge -max 3000 $pix_inputs
set_input_delay {*}$pix_edge -min 0 $pix_inputs
set_output_delay {*}$pix_edge -max 3000 $pix_outputs
set_output_delay {*}$pix_edge -min 0 $pix_outputs

# Antthrush-DPRX functional mode (ps, fF)

# Clocks
create_clock -name clk_core -period 888.8 [get_ports clk_core]

# clk_axi is divided from clk_core outside the block and arrives on its own pin with the
# rising edges aligned, so we declare it at the port and keep core-to-AXI paths timed.
create_generated_clock -name clk_axi -source [get_ports clk_core] -divide_by 2 [get_ports clk_axi]

create_clock -name clk_pix -period 1666.6 [get_ports clk_pix]

set_clock_uncertainty -setup 25 [get_clocks clk_core]
set_clock_uncertainty -setup 50 [get_clocks {clk_axi clk_pix}]
set_clock_uncertainty -hold 8 [get_clocks {clk_core clk_axi clk_pix}]

# clk_axi comes from the SoC's divider on its own pin, so integration may deliver it up to
# 20 ps apart from clk_core. Paths between the two carry that skew on top of their own
# uncertainty, in both directions.
set_clock_uncertainty -setup 70 -from [get_clocks clk_core] -to [get_clocks clk_axi]
set_clock_uncertainty -setup 45 -from [get_clocks clk_axi] -to [get_clocks clk_core]
set_clock_uncertainty -hold 28 -from [get_clocks clk_core] -to [get_clocks clk_axi]
set_clock_uncertainty -hold 28 -from [get_clocks clk_axi] -to [get_clocks clk_core]

# Test pins held off
# Scan shift is a separate mode, so scan_en and test_mode are 0 for every functional path,
# and the scan inputs, which are test pins, are held low outside scan.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports {scan_in[*]}]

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

# Lane inputs
set core_edge [at_mean_arrival clk_core]
set lane_inputs [get_ports {lane_data[*] lane_valid[*]}]
set_input_delay {*}$core_edge -max 310 $lane_inputs
set_input_delay {*}$core_edge -min 0 $lane_inputs

# AXI4-Lite port and interrupt
set axi_edge [at_mean_arrival clk_axi]
set axi_inputs [get_ports -filter "direction == input" axi_*]
set axi_outputs [get_ports {axi_awready axi_wready axi_bresp[*] axi_bvalid axi_arready axi_rdata[*] axi_rresp[*] axi_rvalid irq}]
set_input_delay {*}$axi_edge -max 980 $axi_inputs
set_input_delay {*}$axi_edge -min 0 $axi_inputs
set_output_delay {*}$axi_edge -max 980 $axi_outputs
set_output_delay {*}$axi_edge -min 0 $axi_outputs

# Pixel ports
set pix_edge [at_mean_arrival clk_pix]
set pix_outputs [get_ports {pix_data[*] pix_valid[*] pix_sof[*] pix_eol[*]}]
set_output_delay {*}$pix_edge -max 830 $pix_outputs
set_output_delay {*}$pix_edge -min 0 $pix_outputs

# scan_out gets no budget here. The flow gates each chain's last stage with scan_en, so the
# port stays low in this mode.

# Resets
# Each reset port is asynchronous and only reaches its own reset synchroniser, whose first
# stage resolves the release. Bound it to one core period and drop the removal check.
set reset_ports [get_ports {rst_core_n rst_axi_n rst_pix_n}]
set_max_delay -ignore_clock_latency 888.8 -from $reset_ports
set_false_path -hold -from $reset_ports

# Pixel clock crossings
# clk_pix has no phase relation to the core clocks. Its crossings are Gray pointers, flags
# and handshakes into two-flop synchronisers, plus configuration held while the pipe is
# off, so each path only needs to settle within one core period and has no hold relation.
set core_clocks [get_clocks {clk_core clk_axi}]
set_max_delay -ignore_clock_latency 888.8 -from [get_clocks clk_pix] -to $core_clocks
set_max_delay -ignore_clock_latency 888.8 -from $core_clocks -to [get_clocks clk_pix]
set_false_path -hold -from [get_clocks clk_pix] -to $core_clocks
set_false_path -hold -from $core_clocks -to [get_clocks clk_pix]

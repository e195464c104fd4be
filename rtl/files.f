rtl/dprx_pkg.sv
rtl/dprx_fec_pkg.sv
rtl/dprx_fec_tables_pkg.sv
rtl/dprx_clock_gate.sv
rtl/dprx_core_status.sv
rtl/dprx_deskew.sv
rtl/dprx_deskew_lane.sv
rtl/dprx_fec_correct.sv
rtl/dprx_fec_decoder.sv
rtl/dprx_fec_solver.sv
rtl/dprx_fec_syndrome.sv
rtl/dprx_lane_descrambler.sv
rtl/dprx_lane_frontend.sv
rtl/dprx_lane_gearbox.sv
rtl/dprx_mtp_framer.sv
rtl/dprx_pipe_flush.sv
rtl/dprx_ram_256x34.sv
rtl/dprx_regs.sv
rtl/dprx_repacker.sv
rtl/dprx_reset_sync.sv
rtl/dprx_rf_128x64.sv
rtl/dprx_rf_64x64.sv
rtl/dprx_stream_fifo.sv
rtl/dprx_stream_pipe.sv
rtl/dprx_sync.sv
rtl/dprx_unpacker.sv
rtl/dprx.sv

# Antthrush-DPRX functional ECO 1 on dprx_p4 (dprx_p4_eco1): the base level's final database with the
# frame-start interrupt patched in
include = ["signoff/dprx_p4_eco1.limits.toml", "signoff/dprx_p4_eco1_frozen.toml"]
design = "designs/dprx_p4_eco1.json"

[files]
synth = "build/dprx_p4_eco1/eco/1_synth.v"
odb = "build/dprx_p4_eco1/backend/6_final.odb"
gds = "build/dprx_p4_eco1/backend/6_final.gds"

[[mode]]
name = "func"
sdc = ["build/dprx_p4_eco1/src/constraints/dprx_func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/dprx_p4_eco1/src/constraints/dprx_shift.sdc"]

# SRAMs: kit views, own behavioural models (the shipped register-file models have other ports)
[[macro]]
name = "fakeram7_256x34"
model = ["build/dprx_p4_eco1/src/tb/macros/fakeram7_256x34.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["build/dprx_p4_eco1/src/tb/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["build/dprx_p4_eco1/src/tb/macros/fakeregfile_128x64.sv"]

# scan is stitched after global placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and chains are stitched after global placement"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_axi_n", "rst_pix_n"]
modes = ["func"]
reason = "each reset port enters its own domain's reset synchroniser, and the core reset reaches the clk_axi register unit only through the two-flop synchroniser u_core_reset_at_axi"

# Pixel clock crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_dprx.g_pipe[*].u_pipe.u_repacker.write_pointer_gray", "u_dprx.g_pipe[*].u_pipe.u_unpacker.read_pointer_gray", "u_dprx.g_pipe[*].u_pipe.u_flush.flush_request", "u_dprx.g_pipe[*].u_pipe.u_flush.core_busy", "u_dprx.g_pipe[*].u_pipe.u_flush.pix_flush", "u_dprx.g_pipe[*].u_pipe.u_flush.pix_seen", "u_dprx.u_regs.pipe_enable"]
reason = "Gray-coded FIFO pointers, the flush request and handshake registers and the pipe enable, each from a flop into a two-flop synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_dprx.g_pipe[*].u_pipe.u_fifo.frame_start_bits"]
to = ["u_dprx.g_pipe[*].u_pipe.u_fifo.read_frame_start"]
reason = "frame-start bits of FIFO entries, read only at entries that the synchronised write pointer shows as written"

[[crossing]]
scheme = "qualified"
from = ["u_dprx.u_regs.pipe_height", "u_dprx.u_regs.pipe_width", "u_dprx.u_regs.pipe_bpc"]
reason = "pipe configuration, written only while the pipe is disabled and taken on the pixel side only while the unpacker is out of frame with nothing queued and the FIFO reads empty through the synchronised write pointer, which holds through every flush and ends with the first entry written after the enabling write"

# Ports with fixed or ignored bits
[[allow]]
what = "constant_output"
names = ["axi_bresp", "axi_rresp"]
reason = "every AXI response is OKAY"

[[allow]]
what = "unread_input"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]", "axi_wdata[15]", "axi_wdata[31]"]
reason = "address bits 1:0 are ignored, and no register has a field at data bit 15 or 31"

# Hand-off views: the copies committed in views/ against the ones that make views writes
[[rebuilt]]
committed = "views/dprx_p4_eco1.lef"
built = "build/dprx_p4_eco1/backend/views/dprx_p4.lef"

[[rebuilt]]
committed = "views/dprx_p4_eco1_slow.lib"
built = "build/dprx_p4_eco1/backend/views/dprx_p4_slow.lib"

[[rebuilt]]
committed = "views/dprx_p4_eco1_typ.lib"
built = "build/dprx_p4_eco1/backend/views/dprx_p4_typ.lib"

[[rebuilt]]
committed = "views/dprx_p4_eco1_fast.lib"
built = "build/dprx_p4_eco1/backend/views/dprx_p4_fast.lib"

[[rebuilt]]
committed = "views/dprx_p4_eco1_func.sdc"
built = "build/dprx_p4_eco1/backend/views/dprx_p4_func.sdc"

[[rebuilt]]
committed = "views/dprx_p4_eco1_shift.sdc"
built = "build/dprx_p4_eco1/backend/views/dprx_p4_shift.sdc"

[[rebuilt]]
committed = "views/dprx_p4_eco1_pins.csv"
built = "build/dprx_p4_eco1/backend/views/dprx_p4_pins.csv"

# Patch size against the plan (doc/plan.rst, Patch size): the netlist stage adds 1,393 cells
# and sweeps 657, and touches 2,254 nets. Repair and hold buffers may add half as many
# again, and the router may take up as many neighbours as there are touched nets.
[[goal]]
figure = "cells_added"
max = 2089

[[goal]]
figure = "cells_removed"
max = 657

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 4508

# Antthrush-DPRX sign-off configuration (the block is flat: one level)
include = "signoff/dprx.limits.toml"
design = "design.json"

[files]
synth = "build/flow/1_synth.v"
odb = "build/backend/6_final.odb"
gds = "build/backend/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dprx_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dprx_shift.sdc"]

# SRAMs: kit views, own behavioural models (the shipped register-file models have other ports)
[[macro]]
name = "fakeram7_256x34"
model = ["tb/macros/fakeram7_256x34.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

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
reason = "each reset port enters its own domain's reset synchroniser"

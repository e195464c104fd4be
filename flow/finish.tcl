# Stage: fill, final database, DEF and netlist
source [file dirname [info script]]/backend.tcl
open_backend_stage $backend_dir/5_4_clean.odb

# Fill
# Plain fillers close every gap in every row and leave the taps where they are. Each gap
# takes the flavour of its neighbours' implant, so all three flavours are offered. Decaps
# are left out because they carry M1 that can break spacing to wires routed beside them.
set fillers {}
foreach flavour {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fillers
check_placement -verbose
global_connect

save_backend_stage 6_final
write_def $backend_dir/6_final.def
write_verilog -remove_cells {FILLER* TAPCELL*} $backend_dir/6_final.v
report_design_area

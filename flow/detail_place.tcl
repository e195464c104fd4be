# Stage: port buffers, electrical repair, legalisation and setup repair
source [file dirname [info script]]/load.tcl
open_stage scan_stitch.odb

estimate_parasitics -placement
buffer_ports
repair_design
detailed_placement

estimate_parasitics -placement
repair_timing -setup -skip_last_gasp
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

functional_mode
estimate_parasitics -placement
source $root_dir/scripts/report_timing.tcl
save_stage detail_place

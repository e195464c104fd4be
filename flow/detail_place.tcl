# Stage: port buffers, electrical repair, legalisation and setup repair
source [file dirname [info script]]/load.tcl
open_stage scan_stitch.odb

# test_mode is 0 in the functional constraints, and the repair commands leave a constant net
# alone. Free it for the electrical repair only, so that its net to the clock gates and
# reset bypasses is buffered, and hold it again before timing repair.
estimate_parasitics -placement
unset_case_analysis [get_ports test_mode]
buffer_ports
repair_design
set_case_analysis 0 [get_ports test_mode]
detailed_placement

estimate_parasitics -placement
repair_timing -setup -skip_last_gasp
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# Every legal cell must now sit on rails that reach the grid.
check_power_grid -net VDD
check_power_grid -net VSS

functional_mode
estimate_parasitics -placement
source $root_dir/scripts/report_timing.tcl
save_stage detail_place

# Stage: timing- and routability-driven global placement
source [file dirname [info script]]/load.tcl
open_stage scan_swap.odb

set_global_routing_layer_adjustment [join $signal_layers -] 0.25
remove_buffers

global_placement -density $place_density -timing_driven -routability_driven

global_connect
estimate_parasitics -placement
report_design_area
report_worst_slack -max
save_stage global_place

# Stage: global route on M2 to M7, congestion, repair at global-route parasitics
source [file dirname [info script]]/backend.tcl
open_backend_stage $backend_dir/4_cts.odb

# Routing resources
# Every layer keeps a quarter of its tracks back for the detailed router, as in placement.
# M2 and M3 keep more, because they carry the pin escapes: the r05 route spent its time
# on M2 end-of-line keep-outs and M3 spacing in the cell rows.
set_global_routing_layer_adjustment [join $signal_layers -] 0.25
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.35

global_route -congestion_iterations 50 -congestion_report_file $report_dir/congestion_5_1_grt.rpt -verbose

# Repair at global-route parasitics
estimate_parasitics -global_routing
report_corner_slack 5_1_grt_before_repair

repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/congestion_5_1_grt_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin 10 -repair_tns 100
repair_timing -hold -hold_margin 5
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/congestion_5_1_grt_timing.rpt

check_placement -verbose
global_connect

estimate_parasitics -global_routing
report_corner_slack $::env(FLOW_STAGE)
source $root_dir/scripts/clock_report.tcl
save_backend_stage 5_1_grt

# Stage: detailed route
source [file dirname [info script]]/backend.tcl
open_backend_stage $backend_dir/5_1_grt.odb

# The router's result depends on its thread count, so the count is fixed here and not left
# to the machine.
set_thread_count 8

detailed_route -output_drc $report_dir/drc_5_2_route.rpt -output_maze $report_dir/maze_5_2_route.log \
  -drc_report_iter_step 10 -verbose 1

puts "router DRC markers: [count_drc_markers $report_dir/drc_5_2_route.rpt]"

report_design_area
save_backend_stage 5_2_route

extract_parasitics_to $backend_dir/5_2_route.spef
report_corner_slack $::env(FLOW_STAGE)
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/electrical_5_2_route.txt
source $root_dir/scripts/clock_report.tcl

# Stage: reroute the nets of any marker the ECO route left
source [file dirname [info script]]/backend.tcl
open_backend_stage $backend_dir/5_3_eco.odb
set_thread_count 8

set block [ord::get_db_block]

# Nets named by the markers
# A router that stopped and started again in one session can leave markers it no longer
# works on, so their nets are taken up and routed afresh in a new session.
set marker_nets {}
set report [open $report_dir/drc_5_3_eco.rpt]
foreach line [split [read $report] \n] {
  if {![regexp {^\s*srcs:} $line]} {
    continue
  }
  foreach source [regexp -all -inline {net:\S+} $line] {
    set name [string range $source 4 end]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "marker names net $name, which the database does not have"
    }
    if {![$net isSpecial]} {
      dict set marker_nets $name $net
    }
  }
}
close $report
puts "[dict size $marker_nets] nets named by the ECO route's markers"

if {[dict size $marker_nets]} {
  global_route -start_incremental
  dict for {name net} $marker_nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -congestion_report_file $report_dir/congestion_5_4_clean.rpt
  detailed_route -output_drc $report_dir/drc_5_4_clean.rpt -verbose 1
} else {
  close [open $report_dir/drc_5_4_clean.rpt w]
}
puts "router DRC markers: [count_drc_markers $report_dir/drc_5_4_clean.rpt]"

check_placement -verbose
global_connect
save_backend_stage 5_4_clean
extract_parasitics_to $backend_dir/5_4_clean.spef

report_corner_slack $::env(FLOW_STAGE)
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/electrical_5_4_clean.txt
source $root_dir/scripts/clock_report.tcl

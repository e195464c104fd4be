# Stage: last setup, hold and slew repair on extracted parasitics, incremental route
source [file dirname [info script]]/backend.tcl
open_backend_stage $backend_dir/5_2_route.odb
set_thread_count 8

set block [ord::get_db_block]

read_corner_parasitics $backend_dir/5_2_route.spef

# Placement before repair
set placed {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Repair
# Buffer removal is left out, so every change adds or resizes a cell and the nets to
# reroute are exactly those of new, resized or moved cells.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5 -repair_tns 100 -skip_buffer_removal
repair_timing -hold -hold_margin 3

# Shift-mode hold
# The shift SDC times the scan inputs and the reset ports from each domain's mean clock
# arrival with no minimum delay, and the reset ports then have a removal check at their
# synchronisers. The functional SDC leaves both out, so they are added here as the shift
# SDC states them, and hold is repaired again.
set reset_ports [get_ports {rst_core_n rst_axi_n rst_pix_n}]
unset_path_exceptions -hold -from $reset_ports
foreach {clock ports} {
  clk_core {rst_core_n scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]}
  clk_axi {rst_axi_n scan_in[5]}
  clk_pix {rst_pix_n scan_in[6] scan_in[7]}
} {
  set_input_delay {*}[at_mean_arrival $clock] -min 0 [get_ports $ports]
}
report_checks -path_delay min -from [concat $reset_ports [get_ports {scan_in[*]}]] -format end -group_path_count 5
repair_timing -hold -hold_margin 3
report_checks -path_delay min -from [concat $reset_ports [get_ports {scan_in[*]}]] -format end -group_path_count 5

# Only new and resized cells are legalised. The others are locked meanwhile, so their
# routed pins keep the access they had.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $placed $name] &&
      [lindex [dict get $placed $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

set changed_nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed $name] &&
      [dict get $placed $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed_nets [$net getName] $net
    }
  }
}
puts "[dict size $changed_nets] nets touched by the repair"

if {![dict size $changed_nets]} {
  global_route -end_incremental
  save_backend_stage 5_3_eco
  file copy -force $backend_dir/5_2_route.spef $backend_dir/5_3_eco.spef
} else {
  dict for {name net} $changed_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental -congestion_report_file $report_dir/congestion_5_3_eco.rpt

  # The router can stop on a pin without an access point (DRT-1231) on a net that the
  # repair did not touch. We then take that net's wire up too and route again.
  for {set attempt 1} {1} {incr attempt} {
    if {![catch {detailed_route -output_drc $report_dir/drc_5_3_eco.rpt -verbose 1} message]} {
      break
    }
    # The error carries only its number, and the pin is named in the stage's log
    set pin ""
    if {[string match *DRT-1231* $message]} {
      flush stdout
      after 2000
      set log [open $backend_dir/logs/$::env(FLOW_STAGE).log]
      foreach line [split [read $log] \n] {
        regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin
      }
      close $log
    }
    if {$attempt > 5 || $pin eq ""} {
      error $message
    }
    set iterm [$block findITerm $pin]
    set net [expr {$iterm ne "NULL" ? [$iterm getNet] : [[$block findBTerm $pin] getNet]}]
    puts "attempt $attempt stopped at pin $pin, rerouting net [$net getName]"
    global_route -start_incremental
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    global_route -end_incremental
  }
  puts "router DRC markers: [count_drc_markers $report_dir/drc_5_3_eco.rpt]"
  check_placement -verbose
  global_connect
  save_backend_stage 5_3_eco
  extract_parasitics_to $backend_dir/5_3_eco.spef
}

report_corner_slack $::env(FLOW_STAGE)
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/electrical_5_3_eco.txt
source $root_dir/scripts/clock_report.tcl

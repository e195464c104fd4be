# Worst setup slack and routed layers of each long bus of the bus plan
# (openroad: BUS_DB=<database> [BUS_SPEF=<spef>] openroad -exit scripts/bus_slack.tcl)

source $::env(ROOT)/flow/load.tcl

read_slow_libraries
read_db $::env(BUS_DB)
set ::clock_tree_built 1
read_sdc $root_dir/constraints/dprx_func.sdc
set_propagated_clock [all_clocks]
set_wire_parasitics
if {[info exists ::env(BUS_SPEF)]} {
  read_spef $::env(BUS_SPEF)
} else {
  estimate_parasitics -global_routing
}

# Register pins of a unit, by the instance path that synthesis keeps
set registers [all_registers -cells]

proc unit_pins {pattern direction} {
  global registers
  set pins {}
  foreach inst $registers {
    if {[string match $pattern [get_full_name $inst]]} {
      lappend pins {*}[get_pins -of_objects $inst -filter "direction == $direction"]
    }
  }
  return $pins
}

set front_ends [unit_pins {g_lane\[*\].u_frontend*} output]
set deskew_in [unit_pins {u_deskew*} input]
set deskew_out [unit_pins {u_deskew*} output]
set fec_in [unit_pins {u_fec_decoder*} input]
set framer_out [unit_pins {u_mtp_framer*} output]
set pipes_in [unit_pins {g_pipe\[*\].u_pipe*} input]
set regs_out [unit_pins {u_regs*} output]
set others_in [concat $deskew_in $fec_in $pipes_in [unit_pins {g_lane\[*\].u_frontend*} input] [unit_pins {u_mtp_framer*} input]]

set buses [list \
  "lane pins to front ends" [list -from [get_ports {lane_data[*] lane_valid[*]}]] \
  "front ends to deskew" [list -from $front_ends -to $deskew_in] \
  "deskew to FEC" [list -from $deskew_out -to $fec_in] \
  "framer to pipes" [list -from $framer_out -to $pipes_in] \
  "pixel outputs" [list -to [get_ports {pix_data[*] pix_valid[*] pix_sof[*] pix_eol[*]}]] \
  "AXI configuration fan-out" [list -from $regs_out -to $others_in]]

foreach {bus arguments} $buses {
  set paths [find_timing_paths {*}$arguments -path_delay max -group_path_count 1]
  if {![llength $paths]} {
    puts [format "%-28s no path found" $bus]
    exit 1
  }
  set path [lindex $paths 0]
  puts [format "%-28s worst slack %8.1f ps  %s -> %s" $bus [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

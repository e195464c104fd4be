# Worst setup and hold slack and routed layers of each long bus of the bus plan
# (openroad: BUS_DB=<database> [BUS_SPEF=<spef> | BUS_PLACED=1] openroad -exit scripts/bus_slack.tcl)

set ::env(BACKEND_DIR) [file dirname $::env(BUS_DB)]
source $::env(ROOT)/flow/backend.tcl
# A placed database has no clock tree yet, so its clocks are ideal.
open_backend_stage $::env(BUS_DB) [expr {![info exists ::env(BUS_PLACED)]}]
functional_mode
if {[info exists ::env(BUS_SPEF)]} {
  read_corner_parasitics $::env(BUS_SPEF)
} elseif {[info exists ::env(BUS_PLACED)]} {
  estimate_parasitics -placement
} else {
  estimate_parasitics -global_routing
}

# Register pins of a unit, by the instance path that synthesis keeps. A derivative's units
# sit inside its wrapper's instance of dprx.
set registers [all_registers -cells]
set unit_prefix [expr {$level eq "dprx" ? "" : "u_dprx/"}]

proc unit_pins {pattern direction} {
  global registers unit_prefix
  set pins {}
  foreach inst $registers {
    if {[string match $unit_prefix$pattern [get_full_name $inst]]} {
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

# Routed wire of a net by layer, in um
proc layer_lengths {net} {
  set lengths {}
  if {[$net getWire] eq "NULL"} {
    return $lengths
  }
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set previous {}
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    set layer [[$decoder getLayer] getName]
    if {$opcode == $odb::dbWireDecoder_PATH || $opcode == $odb::dbWireDecoder_JUNCTION ||
        $opcode == $odb::dbWireDecoder_SHORT || $opcode == $odb::dbWireDecoder_VWIRE} {
      set previous {}
    } elseif {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
      set point [$decoder getPoint]
      if {[llength $previous] && [lindex $previous 0] eq $layer} {
        set length [expr {(abs([lindex $point 0] - [lindex $previous 1]) +
                           abs([lindex $point 1] - [lindex $previous 2])) / double($units)}]
        if {![dict exists $lengths $layer]} {
          dict set lengths $layer 0.0
        }
        dict set lengths $layer [expr {[dict get $lengths $layer] + $length}]
      }
      set previous [list $layer {*}[lrange $point 0 1]]
    } elseif {$opcode == $odb::dbWireDecoder_VIA || $opcode == $odb::dbWireDecoder_TECH_VIA} {
      # The path goes on from the via's point on the layer the via leads to
      if {[llength $previous]} {
        set previous [list $layer {*}[lrange $previous 1 2]]
      }
    }
  }
  return $lengths
}

# The layers of a bus are summed over the nets of its twenty worst paths.
set routed [expr {[info exists ::env(BUS_SPEF)]}]
foreach {bus arguments} $buses {
  set paths [find_timing_paths {*}$arguments -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1]
  if {![llength $paths]} {
    puts [format "%-28s no path found" $bus]
    exit 1
  }
  set path [lindex $paths 0]
  puts [format "%-28s worst setup slack %8.1f ps  %s -> %s" $bus [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]

  # Pins first, then nets: a net query between two path reads can free the path ends
  set pins {}
  foreach path $paths {
    foreach point [get_property $path points] {
      lappend pins [get_property $point pin]
    }
  }

  # Hold after the setup paths are read, since a new query frees them
  foreach corner {slow fast} {
    set hold [lindex [find_timing_paths {*}$arguments -path_delay min -scenes $corner -group_path_count 1] 0]
    if {$hold eq ""} {
      puts [format "%-28s no hold path found at %s" $bus $corner]
      exit 1
    }
    puts [format "%-28s worst hold slack at %s %8.1f ps  %s -> %s" $bus $corner [get_property $hold slack] \
      [get_full_name [get_property $hold startpoint]] [get_full_name [get_property $hold endpoint]]]
  }
  if {!$routed} {
    continue
  }
  set nets {}
  foreach pin [lsort -unique $pins] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && $net ne "NULL"} {
      dict set nets [get_full_name $net] [sta::sta_to_db_net $net]
    }
  }
  set totals {}
  set unrouted 0
  dict for {net_name net} $nets {
    set lengths [layer_lengths $net]
    if {![dict size $lengths]} {
      incr unrouted
    }
    dict for {layer length} $lengths {
      if {![dict exists $totals $layer]} {
        dict set totals $layer 0.0
      }
      dict set totals $layer [expr {[dict get $totals $layer] + $length}]
    }
  }
  if {![dict size $totals]} {
    puts "  $bus: no routed wire found on [dict size $nets] nets"
    exit 1
  }
  set text {}
  foreach layer [lsort [dict keys $totals]] {
    lappend text [format "%s %.0f" $layer [dict get $totals $layer]]
  }
  puts [format "  routed on (um over %d nets of its %d worst paths, %d with no wire): %s" \
    [dict size $nets] [llength $paths] $unrouted [join $text ", "]]
}

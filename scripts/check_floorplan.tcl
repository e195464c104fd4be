# Floorplan and scan targets, held against a database (or DEF) and the flow's settings

set root_dir $::env(ROOT)
set settings [expr {[info exists ::env(CHECK_SETTINGS)] ? $::env(CHECK_SETTINGS) : "$root_dir/flow/settings.tcl"}]
set design $::env(CHECK_DB)
set stage $::env(CHECK_STAGE)
source $settings

set failures {}
proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL $message"
}

# Targets of the specification
set die_ratio 1.6
set utilisation_target 48.0
set utilisation_band 2.0
set signal_top M7
set supply_top {M8 M9}
set pin_layer_choice {M5 M7}
set orientation_choice {R0 MX MY}
set tap_reach 30.0
set chain_domains {0 clk_core 1 clk_core 2 clk_core 3 clk_core 4 clk_core 5 clk_axi 6 clk_pix 7 clk_pix}

# Settings
set layer_order {M1 M2 M3 M4 M5 M6 M7 M8 M9}
foreach layer [concat $signal_layers $clock_layers] {
  if {[lsearch $layer_order $layer] > [lsearch $layer_order $signal_top]} {
    fail "settings route signals on $layer, above $signal_top"
  }
}
if {[lsort $supply_layers] ne $supply_top || $supply_pin_layer ne "M9"} {
  fail "settings put the mesh on $supply_layers and the supply pins on $supply_pin_layer, not M8/M9 and M9"
}
foreach layer $pin_layers {
  if {$layer ni $pin_layer_choice} {
    fail "settings place pins on $layer, which is not a vertical signal layer (M5, M7)"
  }
}
foreach orientation $allowed_orientations {
  if {$orientation ni $orientation_choice} {
    fail "settings allow macro orientation $orientation"
  }
}
if {$target_utilisation != $utilisation_target || $utilisation_tolerance > $utilisation_band} {
  fail "settings aim at $target_utilisation% +- $utilisation_tolerance, not $utilisation_target% +- $utilisation_band"
}
if {$tap_distance > $tap_reach} {
  fail "settings space taps $tap_distance um apart, beyond the kit's $tap_reach um"
}
if {abs($die_width / $die_height - $die_ratio) > 0.01 * $die_ratio} {
  fail "settings give a die of $die_width x $die_height um, not $die_ratio:1"
}
if {$macro_halo_x <= 0 || $macro_halo_y <= 0} {
  fail "settings give no macro halo"
}

# Design
set platform_dir $::env(FLOW_HOME)/platforms/asap7
if {[file extension $design] eq ".def"} {
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach flavour {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  foreach macro $macro_masters {
    read_lef $platform_dir/lef/$macro.lef
  }
  read_def $design
} else {
  read_db $design
}
set block [ord::get_db_block]
set unit [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]

proc microns {value} {
  global unit
  return [expr {$value / $unit}]
}

# Outline: 1.6:1 with the north edge long
set width [microns [$die dx]]
set height [microns [$die dy]]
if {abs($width / $height - $die_ratio) > 0.01 * $die_ratio} {
  fail [format "die is %.2f x %.2f um, ratio %.3f, not %.1f:1 with the north edge long" $width $height [expr {$width / $height}] $die_ratio]
}

# Utilisation at the floorplan: synthesised cells and macros over the core
set cell_area 0.0
set macro_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
    lappend cells $inst
  }
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilisation [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "cells %.0f um2, macros %.0f um2, core %.0f um2, utilisation %.1f%%" $cell_area $macro_area $core_area $utilisation]
if {$stage eq "floorplan" && abs($utilisation - $utilisation_target) > $utilisation_band} {
  fail [format "utilisation at the floorplan is %.1f%%, not %.0f%% +- %.0f" $utilisation $utilisation_target $utilisation_band]
}

if {$stage eq "floorplan"} {
  if {[llength $failures]} {
    puts "check_floorplan: [llength $failures] failures on $design"
    exit 1
  }
  puts "check_floorplan: $stage targets hold on $design"
  exit 0
}

# Macros: inside the core, mirrored but never rotated, fixed, apart from each other
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getOrient] ni $orientation_choice} {
    fail "macro $name is [$inst getOrient], not R0, MX or MY"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name leaves the core"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
}
for {set first 0} {$first < [llength $macros]} {incr first} {
  set box [[lindex $macros $first] getBBox]
  foreach other [lrange $macros [expr {$first + 1}] end] {
    set that [$other getBBox]
    if {[$box xMin] < [$that xMax] && [$that xMin] < [$box xMax] && [$box yMin] < [$that yMax] && [$that yMin] < [$box yMax]} {
      fail "macros [[lindex $macros $first] getName] and [$other getName] overlap"
    }
  }
}

# Keep-outs: no standard cell inside a macro's halo, once the cells are placed
set halo_x [expr {round($macro_halo_x * $unit)}]
set halo_y [expr {round($macro_halo_y * $unit)}]
set intruders 0
foreach inst $macros {
  set box [$inst getBBox]
  set left [expr {[$box xMin] - $halo_x}]
  set right [expr {[$box xMax] + $halo_x}]
  set bottom [expr {[$box yMin] - $halo_y}]
  set top [expr {[$box yMax] + $halo_y}]
  foreach cell $cells {
    if {$stage ne "placed" || ![$cell isPlaced]} {
      continue
    }
    set that [$cell getBBox]
    if {[$that xMin] < $right && $left < [$that xMax] && [$that yMin] < $top && $bottom < [$that yMax]} {
      incr intruders
      if {$intruders <= 5} {
        fail "cell [$cell getName] lies in the halo of [$inst getName]"
      }
    }
  }
}
if {$intruders > 5} {
  fail "[expr {$intruders - 5}] more cells lie in macro halos"
}

# Pins: signals on the north edge on M5 or M7, supplies on M9
set die_top [$die yMax]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set supply [expr {[[$bterm getNet] getSigType] in {POWER GROUND}}]
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$supply} {
        if {$layer ne "M9"} {
          fail "supply pin $name is on $layer, not M9"
        }
      } elseif {$layer ni $pin_layer_choice || [$box yMax] != $die_top} {
        fail "pin $name is on $layer at y [microns [$box yMin]] to [microns [$box yMax]], not on the north edge on M5 or M7"
      }
    }
  }
  if {![llength [$bterm getBPins]]} {
    fail "pin $name is not placed"
  }
}

# Pixel pins: each pipe's pins within the span of its own FIFO pair
set pair_span {}
foreach inst $macros {
  if {[regexp {g_pipe\\?\[(\d+)\\?\]} [$inst getName] -> pipe]} {
    set box [$inst getBBox]
    if {[dict exists $pair_span $pipe]} {
      lassign [dict get $pair_span $pipe] west east
      dict set pair_span $pipe [list [expr {min($west, [$box xMin])}] [expr {max($east, [$box xMax])}]]
    } else {
      dict set pair_span $pipe [list [$box xMin] [$box xMax]]
    }
  }
}
set pixel_pins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[regexp {^pix_data\[(\d+)\]$} $name -> bit]} {
    set pipe [expr {$bit / 144}]
  } elseif {![regexp {^pix_(valid|sof|eol)\[(\d+)\]$} $name -> flag pipe]} {
    continue
  }
  incr pixel_pins
  if {![dict exists $pair_span $pipe]} {
    fail "pin $name belongs to pipe $pipe, which has no FIFO pair"
    continue
  }
  lassign [dict get $pair_span $pipe] west east
  foreach pin [$bterm getBPins] {
    set box [$pin getBBox]
    if {[$box xMin] < $west || [$box xMax] > $east} {
      fail [format "pin %s is at x %.3f, outside pipe %d's FIFO pair (%.3f to %.3f)" $name \
        [microns [$box xMin]] $pipe [microns $west] [microns $east]]
    }
  }
}
puts "pixel pins: $pixel_pins over [dict size $pair_span] FIFO pairs"
if {$pixel_pins == 0 || $pixel_pins != 147 * [dict size $pair_span]} {
  fail "$pixel_pins pixel pins for [dict size $pair_span] FIFO pairs, not 147 each"
}

# Routing layers: nothing but supply above M7, and a mesh on M8 and M9
set mesh {}
foreach net [$block getNets] {
  set supply [expr {[$net getSigType] in {POWER GROUND}}]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL"} {
        dict set mesh [$layer getName] 1
      }
    }
  }
  set wire [$net getWire]
  if {!$supply && $wire ne "NULL"} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set step [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$step in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
        set layer [[$decoder getLayer] getName]
        if {[lsearch $layer_order $layer] > [lsearch $layer_order $signal_top]} {
          fail "signal net [$net getName] is routed on $layer"
          break
        }
      }
    }
  }
}
foreach layer $supply_top {
  if {![dict exists $mesh $layer]} {
    fail "the supply has no straps on $layer"
  }
}

# The rest needs stitched chains.
if {$stage eq "planned"} {
  if {[llength $failures]} {
    puts "check_floorplan: [llength $failures] failures on $design"
    exit 1
  }
  puts "check_floorplan: $stage targets hold on $design"
  exit 0
}

# Scan: every flop but the reset synchronisers is a scan flop on one chain of its own domain
proc driver_of {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc buffer_input {inst} {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    return [$inst findITerm CLK]
  }
  if {[regexp {^(BUF|HB|INV)} $master]} {
    return [$inst findITerm A]
  }
  return NULL
}

# The port that a net comes from, through buffers and clock gates
proc source_port {net} {
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    if {[string match *dbBTerm* $driver]} {
      return [$driver getName]
    }
    set input [buffer_input [$driver getInst]]
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Input terms fed by a net, through buffers
proc sinks_of {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      lappend found {*}[sinks_of [[$inst findITerm Y] getNet]]
    } else {
      lappend found $iterm
    }
  }
  return $found
}

# Whether a net reaches a port, through buffers
proc reaches_port {net name} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $name} {
      return 1
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      if {[reaches_port [[$inst findITerm Y] getNet] $name]} {
        return 1
      }
    }
  }
  return 0
}

set scan_flops {}
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    dict set scan_flops [$inst getName] $inst
    if {[source_port [[$inst findITerm SE] getNet]] ne "scan_en"} {
      fail "scan flop [$inst getName] has SE off scan_en"
    }
  } elseif {[regexp {^(DFF|DHL|DLL)} $master] && ![string match DFFASRHQN* $master]} {
    fail "flop [$inst getName] ($master) is not a scan flop"
  }
}

set stitched 0
dict for {chain domain} $chain_domains {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
    fail "chain $chain has no scan_in"
    continue
  }
  set net [$scan_in getNet]
  set length 0
  set ended 0
  while {!$ended} {
    set scan_inputs {}
    set gates {}
    foreach iterm [sinks_of $net] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend scan_inputs $inst
      } elseif {[string match AND* [[$inst getMaster] getName]]} {
        lappend gates $inst
      }
    }
    if {[llength $scan_inputs] > 1} {
      fail "chain $chain forks after $length flops"
      break
    }
    if {![llength $scan_inputs]} {
      set ended [llength [lmap gate $gates {
        if {![reaches_port [[$gate findITerm Y] getNet] "scan_out\[$chain\]"]} continue
        set gate
      }]]
      if {!$ended} {
        fail "chain $chain stops after $length flops short of scan_out\[$chain\]"
      }
      break
    }
    set inst [lindex $scan_inputs 0]
    set clock [source_port [[$inst findITerm CLK] getNet]]
    if {$clock ne $domain} {
      fail "chain $chain ($domain) holds [$inst getName] on $clock"
      break
    }
    dict unset scan_flops [$inst getName]
    incr length
    set net [[$inst findITerm QN] getNet]
  }
  puts "chain $chain: $domain, $length flops"
  incr stitched $length
}
if {[dict size $scan_flops]} {
  fail "[dict size $scan_flops] scan flops are on no chain, such as [lindex [dict keys $scan_flops] 0]"
}

if {[llength $failures]} {
  puts "check_floorplan: [llength $failures] failures on $design"
  exit 1
}
puts "check_floorplan: $stage targets hold on $design"

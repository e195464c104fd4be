# Stage: stitch the scan flops into eight chains by placement
source [file dirname [info script]]/load.tcl
open_stage global_place.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set chains_of_clock {clk_core {0 1 2 3 4} clk_axi {5} clk_pix {6 7}}

# The output term that drives a net, or the port that feeds it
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

# The input of a buffer, inverter or clock gate that passes the signal on
proc pass_through {inst} {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    return [$inst findITerm CLK]
  }
  if {[regexp {^(BUF|INV|HB)} $master]} {
    return [$inst findITerm A]
  }
  return NULL
}

# The clock port behind a flop's clock pin
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    if {[string match *dbBTerm* $driver]} {
      return [$driver getName]
    }
    set input [pass_through [$driver getInst]]
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# The flop whose output reaches this net through buffers and inverters alone
proc source_flop {net} {
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || [string match *dbBTerm* $driver]} {
      return NULL
    }
    set inst [$driver getInst]
    if {[string match SDF* [[$inst getMaster] getName]] || [string match DFF* [[$inst getMaster] getName]]} {
      return $inst
    }
    set input [pass_through $inst]
    if {$input eq "NULL" || [string match ICG* [[$inst getMaster] getName]]} {
      return NULL
    }
    set net [$input getNet]
  }
  return NULL
}

proc location {inst} {
  lassign [$inst getLocation] x y
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# Flops by clock domain
set flops_of {}
set domain_of {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set port [clock_port $inst]
  if {![dict exists $chains_of_clock $port]} {
    error "scan flop [$inst getName] is clocked from '$port', which has no chain"
  }
  dict lappend flops_of $port $inst
  dict set domain_of [$inst getName] $port
}

# A first synchroniser stage takes its data from a flop of another domain. A chain may not
# end on one, because its output would then reach a port besides the second stage.
proc first_stage {inst} {
  global domain_of
  set flop [source_flop [[$inst findITerm D] getNet]]
  if {$flop eq "NULL" || ![dict exists $domain_of [$flop getName]]} {
    return 0
  }
  return [expr {[dict get $domain_of [$flop getName]] ne [dict get $domain_of [$inst getName]]}]
}

# Order within a chain: down the west half of its strip and back up the east half, in
# bands one row pair high, so that the chain starts and ends near the north pins.
proc chain_order {flops} {
  set placed [lmap inst $flops {concat $inst [location $inst]}]
  set placed [lsort -real -index 1 $placed]
  set middle [expr {[llength $placed] / 2}]
  set ordered {}
  foreach half [list [lrange $placed 0 [expr {$middle - 1}]] [lrange $placed $middle end]] direction {down up} {
    set banded [lmap entry $half {
      lassign $entry inst x y
      set band [expr {int($y / 0.54)}]
      list $inst [expr {$band % 2 ? -$x : $x}] [expr {$direction eq "down" ? -$band : $band}]
    }]
    foreach entry [lsort -integer -index 2 [lsort -real -index 1 $banded]] {
      lappend ordered [lindex $entry 0]
    }
  }
  return $ordered
}

set and_master [$db findMaster AND2x2_ASAP7_75t_L]

dict for {port chains} $chains_of_clock {
  set flops [lsort -real -index 1 [lmap inst [dict get $flops_of $port] {concat $inst [location $inst]}]]
  set flops [lmap entry $flops {lindex $entry 0}]
  set count [llength $chains]
  set total [llength $flops]

  foreach chain $chains {
    set position [lsearch $chains $chain]
    set first [expr {$position * $total / $count}]
    set last [expr {($position + 1) * $total / $count - 1}]
    set members [chain_order [lrange $flops $first $last]]

    # Keep a first stage off the end
    if {[first_stage [lindex $members end]]} {
      for {set index [expr {[llength $members] - 2}]} {$index >= 0} {incr index -1} {
        if {![first_stage [lindex $members $index]]} {
          set members [concat [lreplace $members $index $index] [list [lindex $members $index]]]
          break
        }
      }
    }
    if {[first_stage [lindex $members end]]} {
      error "chain $chain can only end on a synchroniser stage"
    }

    # scan_in[k] into the first flop
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in\[$chain\]"]
      $scan_in connect $net
    }
    [[lindex $members 0] findITerm SI] connect $net

    # Each QN into the next SI
    set previous [lindex $members 0]
    foreach inst [lrange $members 1 end] {
      set output [$previous findITerm QN]
      set net [$output getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$previous getName]_scan"]
        $output connect $net
      }
      [$inst findITerm SI] connect $net
      set previous $inst
    }

    # The last flop reaches scan_out[k] through an AND with scan_en, so the port stays low
    # in functional mode as the RTL ties it.
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set old [$scan_out getNet]
    if {$old ne "NULL"} {
      $scan_out disconnect
      set terms [$old getITerms]
      if {![llength [$old getBTerms]] && [llength $terms] == 1} {
        set tie [[lindex $terms 0] getInst]
        if {[string match TIE* [[$tie getMaster] getName]]} {
          odb::dbInst_destroy $tie
          odb::dbNet_destroy $old
        }
      }
    }
    set out_net [odb::dbNet_create $block "scan_out\[$chain\]"]
    $scan_out connect $out_net
    set gate [odb::dbInst_create $block $and_master "scan_out_gate_$chain"]
    set output [$previous findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "[$previous getName]_scan"]
    }
    [$gate findITerm A] connect [$output getNet]
    [$gate findITerm B] connect $scan_enable
    [$gate findITerm Y] connect $out_net
    $gate setLocation {*}[$previous getLocation]
    $gate setPlacementStatus PLACED

    puts [format "chain %d: %s, %d flops, from %s to %s" $chain $port [llength $members] \
      [[lindex $members 0] getName] [$previous getName]]
  }
}
global_connect

save_stage scan_stitch

# Scan chains of a netlist (SCAN_NETLIST), traced from its connections into SCAN_CHAINS
# With SCAN_CUT and SCAN_CUT_NETLIST set, it writes a copy with that chain cut instead.

source $::env(ROOT)/flow/settings.tcl

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform_dir/lef/$macro.lef
}
read_verilog $::env(SCAN_NETLIST)
link_design $level

set block [ord::get_db_block]
set chain_count 8
set clock_of_chain {0 clk_core 1 clk_core 2 clk_core 3 clk_core 4 clk_core 5 clk_axi 6 clk_pix 7 clk_pix}
set problems {}

proc problem {text} {
  global problems
  lappend problems $text
  puts "FAIL $text"
}

# The output term that drives a net, or the input port that feeds it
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

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# The input port behind a net, through buffers, inverters and clock gates
proc source_port {net} {
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    if {[string match *dbBTerm* $driver]} {
      return [$driver getName]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB|INV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Shift-path loads of a net: SI pins and scan_out ports, reached through buffers, inverters
# and the scan-out AND gates, whose other input is scan_en. Each comes with the inversions
# on its way.
proc scan_loads {net inversions} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found [list port [$bterm getName] $inversions]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDF* $master]} {
      if {$pin eq "SI"} {
        lappend found [list flop $inst $inversions]
      }
      continue
    }
    if {[regexp {^(BUF|HB)} $master]} {
      set step 0
    } elseif {[string match INV* $master]} {
      set step 1
    } elseif {[string match AND2* $master]} {
      set other [expr {$pin eq "A" ? "B" : "A"}]
      if {[source_port [[$inst findITerm $other] getNet]] ne "scan_en"} {
        continue
      }
      set step 0
    } else {
      continue
    }
    set next [output_net $inst]
    if {$next ne "NULL"} {
      lappend found {*}[scan_loads $next [expr {$inversions + $step}]]
    }
  }
  return $found
}

# Walk every chain
set on_chain {}
set chain_lines {}
set cut_pin NULL

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
  if {$net eq "NULL"} {
    problem "chain $chain: scan_in\[$chain\] is missing or unconnected"
  }
  set members {}
  set inversions 0
  set complete 0
  while {$net ne "NULL"} {
    set loads [scan_loads $net 0]
    set from [expr {[llength $members] ? "[[lindex $members end] getName]/QN" : "scan_in\[$chain\]"}]
    if {[llength $loads] == 0} {
      problem "chain $chain: cut after [llength $members] flops, $from reaches no SI pin and no scan_out"
      break
    }
    if {[llength $loads] > 1} {
      set names [lmap load $loads {expr {[lindex $load 0] eq "port" ? [lindex $load 1] : [[lindex $load 1] getName]}}]
      problem "chain $chain: forks after [llength $members] flops, $from reaches [join $names {, }]"
      break
    }
    lassign [lindex $loads 0] kind target steps
    incr inversions $steps
    if {$kind eq "port"} {
      if {$target ne "scan_out\[$chain\]"} {
        problem "chain $chain: ends at $target"
      } else {
        set complete 1
      }
      break
    }
    set name [$target getName]
    if {[dict exists $on_chain $name]} {
      problem "chain $chain: $name is already on chain [dict get $on_chain $name]"
      break
    }
    dict set on_chain $name $chain
    lappend members $target
    incr inversions
    set net [[$target findITerm QN] getNet]
    if {$net eq "NULL"} {
      problem "chain $chain: $name has no QN net"
    }
  }

  # One clock per chain, the one the specification gives it
  set clocks {}
  foreach inst $members {
    dict incr clocks [source_port [[$inst findITerm CLK] getNet]]
  }
  set clock_list [dict keys $clocks]
  if {[llength $members] > 0 && $clock_list ne [list [dict get $clock_of_chain $chain]]} {
    problem "chain $chain: clocked from [join [lmap {clock count} $clocks {format "%s (%d flops)" $clock $count}] {, }], expected [dict get $clock_of_chain $chain] alone"
  }

  if {$complete} {
    lappend chain_lines "$chain [llength $members] $inversions"
    puts [format "chain %d: %s, %d flops, %d inversions" $chain [join $clock_list] [llength $members] $inversions]
  } else {
    lappend chain_lines "$chain -1 -1"
  }

  # The cut copy disconnects the SI of the flop in the middle of the chosen chain.
  if {[info exists ::env(SCAN_CUT)] && $chain == $::env(SCAN_CUT) && [llength $members] > 2} {
    set cut_pin [[lindex $members [expr {[llength $members] / 2}]] findITerm SI]
  }
}

# Every scan flop on a chain
set scan_flops 0
set off_chain {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr scan_flops
    if {![dict exists $on_chain [$inst getName]]} {
      lappend off_chain [$inst getName]
    }
  }
}
if {[llength $off_chain] > 0} {
  problem "[llength $off_chain] of $scan_flops scan flops are on no chain, for example [lrange $off_chain 0 4]"
}
puts "$scan_flops scan flops, [dict size $on_chain] on the chains"

if {[info exists ::env(SCAN_CUT)]} {
  if {$cut_pin eq "NULL"} {
    puts "FAIL chain $::env(SCAN_CUT) has no flop to cut"
    exit 1
  }
  puts "cut chain $::env(SCAN_CUT) at [[$cut_pin getInst] getName]/SI"
  $cut_pin disconnect
  write_verilog $::env(SCAN_CUT_NETLIST)
  exit 0
}

set channel [open $::env(SCAN_CHAINS) w]
puts $channel [join $chain_lines \n]
close $channel

if {[llength $problems] > 0} {
  puts "scan chains: FAIL"
  exit 1
}
puts "scan chains: all $chain_count complete"

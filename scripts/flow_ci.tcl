# CI checks on the globally placed design in one mode: constraints, macros and supplies

source $::env(ROOT)/flow/load.tcl
set mode $::env(CHECK_MODE)
set report_dir $flow_dir/reports
file mkdir $report_dir

set failures 0
proc fail {message} {
  global failures
  incr failures
  puts "FAIL $message"
}

read_slow_libraries
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# Constraints: every object that the SDC names must exist.
utl::teeStringBegin
read_sdc $root_dir/constraints/dprx_$mode.sdc
set messages [utl::teeStringEnd]
foreach line [split $messages \n] {
  if {[regexp {^\[(WARNING|ERROR) STA-} $line]} {
    fail "$mode constraints: $line"
  }
}

# Unconstrained endpoints. Scan inputs are blocked in func and timed in shift, and the
# functional paths the other way round, so only an endpoint left open in both modes fails.
set_wire_parasitics
estimate_parasitics -placement
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -generated_clocks -no_clock -loops
set messages [utl::teeStringEnd]
# Scan inputs are not stitched until after global placement.
set loose_inputs {}
foreach pin [get_pins -quiet */SI] {
  if {[get_nets -quiet -of_objects $pin] in {"" NULL}} {
    dict set loose_inputs [get_full_name $pin] 1
  }
}
set open_here {}
set unstitched 0
set kind ""
foreach line [split $messages \n] {
  if {[regexp {^Warning:} $line]} {
    set kind ""
    regexp {(unconstrained endpoint|unclocked|generated clock|loop)} $line -> kind
    continue
  }
  if {$kind ne "" && [regexp {^  (\S+)$} $line -> name]} {
    if {$kind eq "unconstrained endpoint"} {
      if {[dict exists $loose_inputs $name]} {
        incr unstitched
      } else {
        lappend open_here $name
      }
    } else {
      fail "$mode: $kind at $name"
    }
  }
}
puts "$mode: $unstitched scan inputs are not stitched yet"
set list_file $report_dir/unconstrained_$mode.txt
set out [open $list_file w]
puts $out [join $open_here \n]
close $out
if {$mode eq "shift"} {
  set in [open $report_dir/unconstrained_func.txt]
  set open_in_func [split [string trim [read $in]] \n]
  close $in
  set both [lmap name $open_here {expr {$name in $open_in_func ? $name : [continue]}}]
  foreach name [lrange $both 0 19] {
    fail "endpoint $name is unconstrained in func and in shift"
  }
  if {[llength $both] > 20} {
    fail "[expr {[llength $both] - 20}] more endpoints are unconstrained in both modes"
  }
}

# Macros: inside the core, R0 or mirrored, fixed and apart
set core [$block getCoreArea]
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
foreach inst $macros {
  set box [$inst getBBox]
  if {[$inst getOrient] ni {R0 MX MY}} {
    fail "macro [$inst getName] is [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro [$inst getName] leaves the core"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    fail "macro [$inst getName] is not fixed"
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

# Supplies: every supply pin on its net, and each net's grid in one piece up to the macros
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr unconnected
      if {$unconnected <= 10} {
        fail "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    fail "grid of $net: $message"
  }
}

if {$failures} {
  puts "flow_ci $mode: $failures failures"
  exit 1
}
puts "flow_ci $mode: constraints, macros and supplies hold"

# Setup and hold by clock, worst paths and utilisation of the open design

set report_dir $flow_dir/reports
file mkdir $report_dir

# Slack by path group: worst and total negative, setup and hold
set summary {}
foreach group [list clk_core clk_axi clk_pix {path delay}] {
  foreach {side label} {max setup min hold} {
    set ends [find_timing_paths -path_group [list $group] -path_delay $side -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
      lappend summary [format "%-12s %-6s %10s %10s %7s" $group $label - - 0]
      continue
    }
    set worst [get_property [lindex $ends 0] slack]
    set total 0.0
    set failing 0
    foreach path_end $ends {
      set slack [get_property $path_end slack]
      if {$slack < 0} {
        set total [expr {$total + $slack}]
        incr failing
      }
    }
    lappend summary [format "%-12s %-6s %10.1f %10.1f %7d" $group $label $worst $total $failing]
  }
}

set block [ord::get_db_block]
set core_area [expr {[[$block getCoreArea] dx] * [[$block getCoreArea] dy] / pow([$block getDbUnitsPerMicron], 2)}]
set cell_area 0.0
set macro_area 0.0
set cells 0
set flavours {L 0 R 0 SL 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
    dict incr flavours $flavour
  }
  set area [expr {[$master getWidth] * [$master getHeight] / pow([$block getDbUnitsPerMicron], 2)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}

set out [open $report_dir/timing_$::env(FLOW_STAGE).txt w]
puts $out [format "%-12s %-6s %10s %10s %7s" group check "WNS (ps)" "TNS (ps)" failing]
puts $out [join $summary \n]
puts $out ""
puts $out [format "cells %d, cell area %.0f um2, macro area %.0f um2, core %.0f um2, utilisation %.1f%%" \
  $cells $cell_area $macro_area $core_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts $out [format "Vt mix: LVT %d, RVT %d, SLVT %d (%.1f%% of cells)" [dict get $flavours L] [dict get $flavours R] \
  [dict get $flavours SL] [expr {100.0 * [dict get $flavours SL] / $cells}]]
close $out
puts [exec cat $report_dir/timing_$::env(FLOW_STAGE).txt]

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
  -digits 1 > $report_dir/paths_setup_$::env(FLOW_STAGE).txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 \
  > $report_dir/paths_hold_$::env(FLOW_STAGE).txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/electrical_$::env(FLOW_STAGE).txt

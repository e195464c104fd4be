# SLVT share of the standard cells of a database, held to the specification's 28%

set limit_pct 28.0
set database $::env(VT_DB)

set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro {fakeram7_256x34 fakeregfile_64x64 fakeregfile_128x64} {
  read_lef $platform_dir/lef/$macro.lef
}
read_db $database

# Fill and taps are physical only and are not counted.
set counts {L 0 R 0 SL 0}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(FILLER|TAPCELL|DECAP)} $master]} {
    continue
  }
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavour]} {
    dict incr counts $flavour
  }
}

set cells [tcl::mathop::+ {*}[dict values $counts]]
set share [expr {100.0 * [dict get $counts SL] / $cells}]
puts [format "cells %d: LVT %d, RVT %d, SLVT %d, SLVT share %.2f%% (limit %.0f%%)" $cells \
  [dict get $counts L] [dict get $counts R] [dict get $counts SL] $share $limit_pct]
if {$share > $limit_pct} {
  puts "FAIL: SLVT share above the limit"
  exit 1
}
puts "PASS: SLVT share within the limit"

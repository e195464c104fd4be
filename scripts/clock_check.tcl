# Clock trees of a database against the plan: insertion delay and skew reported, and the
# clk_axi tree's mean arrival within 25 ps of clk_core's at each corner
# (CLOCK_DB=<database> [CLOCK_SPEF=<spef>] openroad -exit scripts/clock_check.tcl)

# The bound is the core clock's setup uncertainty. More imbalance than that takes from the
# paths between the two domains a margin that the constraints do not hold for them.
set balance_limit_ps 25.0

source $::env(ROOT)/flow/backend.tcl
open_backend_stage $::env(CLOCK_DB)
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  read_corner_parasitics $::env(CLOCK_SPEF)
} else {
  estimate_parasitics -placement
}
source $root_dir/scripts/clock_report.tcl

set failed 0
foreach corner [dict keys $corner_process] {
  if {![dict exists $means clk_axi $corner] || ![dict exists $means clk_core $corner]} {
    puts "FAIL: no mean arrival of clk_axi or clk_core at $corner"
    set failed 1
    continue
  }
  set difference [expr {[dict get $means clk_axi $corner] - [dict get $means clk_core $corner]}]
  if {abs($difference) > $balance_limit_ps} {
    puts [format "FAIL: clk_axi mean is %.1f ps from clk_core's at %s (limit %.0f ps)" $difference $corner $balance_limit_ps]
    set failed 1
  }
}
if {$failed} {
  exit 1
}
puts "PASS: clk_axi within $balance_limit_ps ps of clk_core at every corner"

# Insertion delay and skew of each clock at each corner, on an open design with its tree built

# Latencies come from the SDC helper's own measure (the mean of early and late at each
# register's active edge), so they match what the sign-off judges.
set all_latencies [::clock_arrival::latencies {}]

# Registers at the ports, which the sign-off holds close to the mean
set port_registers {}
foreach path_end [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -group_path_count 100000 \
    -endpoint_path_count 1] {
  dict set port_registers [get_full_name [get_cells -of_objects [get_property $path_end endpoint]]] 1
}
foreach path_end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 \
    -endpoint_path_count 1] {
  dict set port_registers [get_full_name [get_cells -of_objects [get_property $path_end startpoint]]] 1
}

proc is_macro_pin {pin} {
  return [[[ord::get_db] findMaster [get_property [get_cells -of_objects $pin] ref_name]] isBlock]
}

set lines [list [format "%-8s %-6s %-9s %6s %8s %8s %8s %8s %10s" clock corner sinks count \
  "min ps" "mean ps" "max ps" "skew ps" "port off"]]
set means {}
set slews {}
foreach clock [lsort [dict keys $all_latencies]] {
  set by_corner {}
  dict for {pin corners} [dict get $all_latencies $clock] {
    dict set slews $clock [expr {max([get_property $pin slew_max], \
      [dict exists $slews $clock] ? [dict get $slews $clock] : 0.0)}]
    set kind [expr {[is_macro_pin $pin] ? "macros" : "registers"}]
    set instance [get_full_name [get_cells -of_objects $pin]]
    dict for {corner seconds} $corners {
      dict lappend by_corner $corner,$kind [expr {$seconds * 1e12}]
      if {$kind eq "registers" && [dict exists $port_registers $instance]} {
        dict lappend by_corner $corner,port [expr {$seconds * 1e12}]
      }
    }
  }
  foreach corner [dict keys $corner_process] {
    foreach kind {registers macros} {
      if {![dict exists $by_corner $corner,$kind]} {
        continue
      }
      set values [dict get $by_corner $corner,$kind]
      set low [tcl::mathfunc::min {*}$values]
      set high [tcl::mathfunc::max {*}$values]
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      set port_offset -
      if {$kind eq "registers"} {
        dict set means $clock $corner $mean
        if {[dict exists $by_corner $corner,port]} {
          set offset 0.0
          foreach value [dict get $by_corner $corner,port] {
            set offset [expr {max($offset, abs($value - $mean))}]
          }
          set port_offset [format %.1f $offset]
        }
      }
      lappend lines [format "%-8s %-6s %-9s %6d %8.1f %8.1f %8.1f %8.1f %10s" $clock $corner $kind \
        [llength $values] $low $mean $high [expr {$high - $low}] $port_offset]
    }
  }
}

# Worst slew at a clock pin, over both corners
dict for {clock slew} $slews {
  lappend lines [format "%s clock pin slew at most %.1f ps" $clock $slew]
}

# clk_axi against clk_core
foreach corner [dict keys $corner_process] {
  if {[dict exists $means clk_axi $corner] && [dict exists $means clk_core $corner]} {
    lappend lines [format "clk_axi mean less clk_core mean at %s: %.1f ps" $corner \
      [expr {[dict get $means clk_axi $corner] - [dict get $means clk_core $corner]}]]
  }
}

set out [open $report_dir/clocks_$::env(FLOW_STAGE).txt w]
puts $out [join $lines \n]
close $out
puts [join $lines \n]

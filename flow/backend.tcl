# Session setup shared by the stages after placement

source [file dirname [info script]]/load.tcl

set backend_dir $::env(BACKEND_DIR)
set report_dir $backend_dir/reports
file mkdir $report_dir

# Corners
# The cells have SS and FF views. The SRAMs have only their typical view, which serves
# both corners (with the SDC's 10% derate on them).
set corner_process {slow SS fast FF}
set cell_libraries {
  AO_%s_%s_nldm_211120.lib.gz
  INVBUF_%s_%s_nldm_220122.lib.gz
  OA_%s_%s_nldm_211120.lib.gz
  SEQ_%s_%s_nldm_220123.lib
  SIMPLE_%s_%s_nldm_211120.lib.gz
}

proc read_corner_libraries {} {
  global platform_dir macro_masters threshold_flavours corner_process cell_libraries
  source $platform_dir/liberty_suppressions.tcl
  define_corners {*}[dict keys $corner_process]
  dict for {corner process} $corner_process {
    foreach flavour $threshold_flavours {
      foreach library $cell_libraries {
        read_liberty -corner $corner $platform_dir/lib/NLDM/asap7sc7p5t_[format $library $flavour $process]
      }
    }
    foreach macro $macro_masters {
      read_liberty -corner $corner $platform_dir/lib/NLDM/$macro.lib
    }
  }
}

# Clock wires are estimated on M5, where the tree runs. The platform's figure of
# 51 ohm/um is nearly three times M5's own.
proc open_backend_stage {odb {tree_built 1} {sdc ""}} {
  global root_dir dont_use_cells signal_layers clock_layers
  if {$sdc eq ""} {
    set sdc $root_dir/constraints/dprx_func.sdc
  }
  read_corner_libraries
  read_db $odb
  set ::clock_tree_built $tree_built
  read_sdc $sdc
  unset_case_analysis [get_ports {scan_en scan_in[*]}]
  if {$tree_built} {
    set_propagated_clock [all_clocks]
  }
  set_wire_parasitics
  set_wire_rc -clock -layer M5
  set_dont_use $dont_use_cells
  set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
}

proc save_backend_stage {name} {
  global backend_dir
  write_db $backend_dir/$name.odb
}

# Worst and total negative slack of every path group at every corner, setup and hold
proc report_corner_slack {stage} {
  global report_dir corner_process
  set lines [list [format "%-6s %-12s %-6s %10s %10s %7s" corner group check "WNS (ps)" "TNS (ps)" failing]]
  foreach corner [dict keys $corner_process] {
    foreach group {clk_core clk_axi clk_pix {path delay}} {
      foreach {side label} {max setup min hold} {
        set ends [find_timing_paths -scenes $corner -path_group [list $group] -path_delay $side \
          -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
        if {![llength $ends]} {
          continue
        }
        set total 0.0
        set failing 0
        foreach path_end $ends {
          set slack [get_property $path_end slack]
          if {$slack < 0} {
            set total [expr {$total + $slack}]
            incr failing
          }
        }
        lappend lines [format "%-6s %-12s %-6s %10.1f %10.1f %7d" $corner $group $label \
          [get_property [lindex $ends 0] slack] $total $failing]
      }
    }
  }
  set out [open $report_dir/slack_$stage.txt w]
  puts $out [join $lines \n]
  close $out
  puts [join $lines \n]
}

proc count_drc_markers {report} {
  set markers 0
  set file [open $report]
  foreach line [split [read $file] \n] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr markers
    }
  }
  close $file
  return $markers
}

# Extracted parasitics, one set for both corners (the kit has one set of rules). Extraction
# drops the router's patches from the open database, so a stage saves its database first.
proc extract_parasitics_to {spef} {
  global platform_dir
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  read_corner_parasitics $spef
}

proc read_corner_parasitics {spef} {
  global corner_process
  foreach corner [dict keys $corner_process] {
    read_spef -corner $corner $spef
  }
}

# Session setup shared by the flow stages

source [file dirname [info script]]/settings.tcl

set flow_dir $::env(FLOW_DIR)
set root_dir $::env(ROOT)
set_thread_count $thread_count

proc read_kit_lefs {} {
  global platform_dir macro_masters
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach flavour {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  foreach macro $macro_masters {
    read_lef $platform_dir/lef/$macro.lef
  }
}

# Slow corner only: placement is judged where setup closes.
proc read_slow_libraries {} {
  global platform_dir macro_masters threshold_flavours
  source $platform_dir/liberty_suppressions.tcl
  foreach flavour $threshold_flavours {
    foreach lib [glob $platform_dir/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_${flavour}_SS_nldm_*.lib*] {
      read_liberty $lib
    }
  }
  foreach macro $macro_masters {
    read_liberty $platform_dir/lib/NLDM/$macro.lib
  }
}

# Wire RC for estimates. M8 and M9 have no resistance in the platform, which stops the
# grid analysis, so they get the extraction rules' values.
proc set_wire_parasitics {} {
  global platform_dir
  source $platform_dir/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.4e-01
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.4e-01
}

# Repair runs with scan_en and scan_in free. Held at 0, the scan_en net would be left as one
# unbuffered tree to every SE pin, the scan inputs would get no port buffers, and the shift
# paths into SI would go untimed.
proc open_stage {odb} {
  global flow_dir root_dir dont_use_cells signal_layers clock_layers
  read_slow_libraries
  read_db $flow_dir/$odb
  read_sdc $root_dir/constraints/dprx_func.sdc
  unset_case_analysis [get_ports {scan_en scan_in[*]}]
  set_wire_parasitics
  set_dont_use $dont_use_cells
  set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
}

# Back to the functional constraints as written, for reports
proc functional_mode {} {
  set_case_analysis 0 [get_ports {scan_en scan_in[*]}]
}

proc save_stage {name} {
  global flow_dir
  write_db $flow_dir/$name.odb
}

# Hand-off views of the final database: abstract, netlist, SPEF and SDC, shift SDC, or one corner's Liberty
source [file dirname [info script]]/backend.tcl

set view $::env(VIEW)
set view_dir $backend_dir/views
file mkdir $view_dir

# The stages free scan_en and scan_in for repair, so each session puts the constraints
# back as written before it writes a view.
if {$view eq "abstract"} {
  open_backend_stage $backend_dir/6_final.odb
  functional_mode
  write_abstract_lef -bloat_occupied_layers $view_dir/dprx.lef
  write_verilog -remove_cells {FILLER* TAPCELL*} $view_dir/dprx.v
  extract_parasitics_to $view_dir/dprx.spef
  write_sdc -no_timestamp $view_dir/dprx_func.sdc

} elseif {$view eq "shift"} {
  open_backend_stage $backend_dir/6_final.odb 1 $root_dir/constraints/dprx_shift.sdc
  set_case_analysis 1 [get_ports scan_en]
  write_sdc -no_timestamp $view_dir/dprx_shift.sdc

} else {
  # One corner per session, because with both loaded the fast view gets the slow corner's
  # clock-to-output and hides hold misses at the top. The port driving cell would be
  # counted into every arc, so the model is written from a copy of the constraints
  # without it.
  set corner_process [list $view [dict get $corner_process $view]]
  set source [open $root_dir/constraints/dprx_func.sdc]
  set constraints [read $source]
  close $source
  regsub -all -line {^set_driving_cell .*$} $constraints "" constraints
  set copy [open $view_dir/dprx_undriven.sdc w]
  puts $copy $constraints
  close $copy

  open_backend_stage $backend_dir/6_final.odb 1 $view_dir/dprx_undriven.sdc
  functional_mode
  read_spef -corner $view $view_dir/dprx.spef
  write_timing_model -scene $view -library_name dprx_$view -cell_name dprx $view_dir/dprx_$view.lib
}

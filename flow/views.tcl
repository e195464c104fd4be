# Hand-off views of the final database: abstract, netlist, SPEF and SDC, shift SDC, or one corner's Liberty
source [file dirname [info script]]/backend.tcl

set view $::env(VIEW)
set view_dir $backend_dir/views
file mkdir $view_dir

# Views that are committed open with this line in their own comment syntax. None of them
# carries a date, so a rebuild from the same database gives the same bytes.
proc mark_generated {path comment {note ""}} {
  set source [open $path]
  set text [read $source]
  close $source
  set out [open $path w]
  puts $out [format $comment "Generated from the final database by make views, and copied into views/ by make handoff. Do not edit."]
  if {$note ne ""} {
    puts $out [format $comment $note]
  }
  puts -nonewline $out $text
  close $out
}

# The stages free scan_en and scan_in for repair, so each session puts the constraints
# back as written before it writes a view.
if {$view eq "abstract"} {
  open_backend_stage $backend_dir/6_final.odb
  functional_mode
  write_abstract_lef -bloat_occupied_layers $view_dir/$level.lef
  mark_generated $view_dir/$level.lef "# %s"
  write_verilog -remove_cells {FILLER* TAPCELL*} $view_dir/$level.v
  extract_parasitics_to $view_dir/$level.spef
  write_sdc -no_timestamp $view_dir/${level}_func.sdc
  mark_generated $view_dir/${level}_func.sdc "# %s"

} elseif {$view eq "shift"} {
  open_backend_stage $backend_dir/6_final.odb 1 $root_dir/constraints/dprx_shift.sdc
  set_case_analysis 1 [get_ports scan_en]
  write_sdc -no_timestamp $view_dir/${level}_shift.sdc
  mark_generated $view_dir/${level}_shift.sdc "# %s"

} else {
  # One corner per session, because with both loaded the fast view gets the slow corner's
  # clock-to-output and hides hold misses at the top. The port driving cell would be
  # counted into every arc, so the model is written from a copy of the constraints
  # without it. Each corner's session has its own copy, since make may run both at once.
  # The typical view reads the kit's TT cell views, at the conditions of the SRAMs' only
  # views (0.7 V, 25 C); it is for integration at nominal conditions and is not signed off.
  set corner_process [list $view [dict get [dict merge $corner_process {typ TT}] $view]]
  set source [open $root_dir/constraints/dprx_func.sdc]
  set constraints [read $source]
  close $source
  if {![regsub -all -line {^set_driving_cell .*$} $constraints "" constraints]} {
    error "constraints/dprx_func.sdc has no set_driving_cell line to take out"
  }
  set undriven $view_dir/undriven_$view.sdc
  set copy [open $undriven w]
  puts $copy $constraints
  close $copy

  open_backend_stage $backend_dir/6_final.odb 1 $undriven
  functional_mode
  read_spef -corner $view $view_dir/$level.spef

  # No timing report may run before the model is written. After a full timing update in
  # the same session, its clock-to-output arcs came out 5% (27 ps at SS) above the flat paths.
  write_timing_model -scene $view -library_name ${level}_$view -cell_name $level $view_dir/${level}_$view.lib
  set note ""
  if {$view eq "typ"} {
    set note "Typical corner (TT cell views and the SRAMs' typical views, 0.7 V, 25 C): for integration at nominal conditions; not signed off."
  }
  mark_generated $view_dir/${level}_$view.lib "/* %s */" $note
}

# Stage: die, core rows, tracks
source [file dirname [info script]]/load.tcl

read_kit_lefs
read_slow_libraries
read_verilog $flow_dir/1_synth.v
link_design $level
read_sdc $root_dir/constraints/dprx_func.sdc
set_wire_parasitics
set_dont_use $dont_use_cells

# Outline
set core_box [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
initialize_floorplan -site $site_name -die_area [list 0 0 $die_width $die_height] -core_area $core_box
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# Tie cells
# Synthesis leaves one tie cell per constant, so every tied pin is given its own.
foreach tie $tie_cells {
  repair_tie_fanout -separation 0.5 [get_lib_pins */$tie]
}

report_design_area
save_stage floorplan

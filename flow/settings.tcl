# Flow settings of dprx, by stage

# Kit
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set site_name asap7sc7p5t
set threshold_flavours {LVT RVT SLVT}
set macro_masters {fakeram7_256x34 fakeregfile_64x64 fakeregfile_128x64}
set tap_master TAPCELL_ASAP7_75t_R
set tie_cells {TIEHIx1_ASAP7_75t_L/H TIELOx1_ASAP7_75t_L/L}
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set thread_count 4

# Level: dprx at two pipes, or the four-pipe dprx_p4
set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : "dprx"}]

# Floorplan
# Each outline is fixed at RTL freeze. doc/floorplan.rst derives it from the level's synthesis.
switch $level {
  dprx {
    set die_width 217.296
    set die_height 135.81
  }
  dprx_p4 {
    set die_width 243.648
    set die_height 152.28
  }
  default {
    error "no settings for level $level"
  }
}
set core_margin 4.32
set target_utilisation 48.0
set utilisation_tolerance 2.0

# Macros
# Rows are cut this far around every macro. The x halo is wider because the pins are on a
# vertical edge and need room for their M4 escapes.
set macro_halo_x 3.24
set macro_halo_y 1.08
set allowed_orientations {R0 MX MY}
set deskew_channel 16.2
set fec_channel 16.2
set pipe_channel 16.2
set fec_offset 10.8
# Bottom of the FIFO row as a share of the core height. At four pipes the row spans the
# middle of the core, so it moves north and leaves the band below it to the FEC logic,
# framer and repackers.
set pipe_row_height [expr {$level eq "dprx_p4" ? 0.50 : 0.40}]

# Pins
set pin_layers {M5 M7}
set pin_depth 0.5
set pin_min_pitch 0.288

# Power grid
set rail_pitch 0.54
set m5_strap {0.12 2.16}
set m6_strap {0.288 4.32}
set m7_strap {0.544 10.8}
set m8_strap {1.6 10.8}
set m9_strap {1.6 10.8}
set macro_m5_strap {0.12 1.08}
set supply_pin_layer M9

# Routing
set signal_layers {M2 M7}
set clock_layers {M4 M7}
set supply_layers {M8 M9}

# Placement
set tap_distance 25
set place_density 0.62

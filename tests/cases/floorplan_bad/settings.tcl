# Deliberately bad flow settings for check_floorplan: signals on M9, a rotated macro allowed,
# supply pins on M8, taps 40 um apart and a 50% target.
set macro_masters {fakeram7_256x34 fakeregfile_64x64 fakeregfile_128x64}
set die_width 100.44
set die_height 100.44
set target_utilisation 50.0
set utilisation_tolerance 2.0
set macro_halo_x 3.24
set macro_halo_y 1.08
set allowed_orientations {R0 R90 MX MY}
set pin_layers {M5 M7}
set supply_layers {M8 M9}
set supply_pin_layer M8
set signal_layers {M2 M9}
set clock_layers {M4 M7}
set tap_distance 40

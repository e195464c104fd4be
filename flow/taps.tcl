# Stage: row cuts around the macros, end caps and well taps
source [file dirname [info script]]/load.tcl
open_stage pins.odb

# The kit's rule is 30 um from every cell to a tap along both wells. A 25 um checkerboard
# keeps the worst cell at half that.
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

save_stage taps

# Stage: power grid from the M1/M2 rails to the M8/M9 mesh
source [file dirname [info script]]/load.tcl
open_stage taps.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid, with the block's supply pins on the M9 straps
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_ring -grid core -layers {M5 M6} -widths {0.504 0.544} -spacings {0.096 0.096} -core_offsets {0.504 0.504}
foreach {layer strap spacing offset} [list M5 $m5_strap 0.072 0.3 M6 $m6_strap 0.096 0.513] {
  lassign $strap width pitch
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset -extend_to_core_ring
}
foreach {layer strap spacing offset} [list M7 $m7_strap 0.096 2.0 M8 $m8_strap 1.2 2.0 M9 $m9_strap 1.2 4.0] {
  lassign $strap width pitch
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M7 M8}

# The default cut arrays break the deck's V6 and V8 spacing, so these two get a wider pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM grid
# Each SRAM is taken at 11 mW (its view's own power plus the 4 mW that sign-off adds), drawn
# through a small footprint. Its M4 supply pins get M5 straps at twice the core density.
lassign $macro_m5_strap width pitch
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $macro_masters \
  -halo [list $macro_halo_x $macro_halo_y $macro_halo_x $macro_halo_y]
add_pdn_stripe -grid sram -layer M5 -width $width -spacing 0.072 -pitch $pitch -offset 0.3
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# The grid must be in one piece and reach every macro. Standard cells are checked once
# they are legal.
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

save_stage power

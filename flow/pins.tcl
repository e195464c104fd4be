# Stage: every port on the north edge, in the order of the interface
source [file dirname [info script]]/load.tcl
open_stage macros.odb

set block [ord::get_db_block]
set die_uy [ord::dbu_to_microns [[$block getDieArea] yMax]]
set core_lx [ord::dbu_to_microns [[$block getCoreArea] xMin]]

# A port's bits in ascending order, or the scalar itself
proc port_bits {name} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set bterm_name [$bterm getName]
    if {$bterm_name eq $name} {
      return [list $name]
    }
    if {[regexp "^$name\\\[(\\d+)\\\]$" $bterm_name -> bit]} {
      lappend found [list $bit $bterm_name]
    }
  }
  if {![llength $found]} {
    error "port $name not found"
  }
  return [lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}]
}

proc bit_range {name first last} {
  return [lrange [port_bits $name] $first $last]
}

# Lanes, in the PHY's order
set lane_pins {}
foreach lane {0 1 2 3} {
  lappend lane_pins {*}[bit_range lane_data [expr {33 * $lane}] [expr {33 * $lane + 32}]]
  lappend lane_pins [lindex [port_bits lane_valid] $lane]
}

# Clocks, resets and test
set control_pins {}
foreach name {clk_core clk_axi clk_pix rst_core_n rst_axi_n rst_pix_n scan_en test_mode scan_in scan_out} {
  lappend control_pins {*}[port_bits $name]
}

# Register port
foreach name {axi_awaddr axi_awvalid axi_awready axi_wdata axi_wstrb axi_wvalid axi_wready axi_bresp axi_bvalid \
              axi_bready axi_araddr axi_arvalid axi_arready axi_rdata axi_rresp axi_rvalid axi_rready irq} {
  lappend control_pins {*}[port_bits $name]
}

# Pixel ports, in the scaler's order, one group over each pipe's FIFO pair
set pipe_count [llength [port_bits pix_valid]]
set fifo_edges {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    set box [$inst getBBox]
    lappend fifo_edges [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]
  }
}
set fifo_edges [lsort -real $fifo_edges]
set pixel_groups {}
for {set pipe 0} {$pipe < $pipe_count} {incr pipe} {
  set names [bit_range pix_data [expr {144 * $pipe}] [expr {144 * $pipe + 143}]]
  foreach flag {pix_valid pix_sof pix_eol} {
    lappend names [lindex [port_bits $flag] $pipe]
  }
  set west [lindex $fifo_edges [expr {4 * $pipe}]]
  set east [lindex $fifo_edges [expr {4 * $pipe + 3}]]
  lappend pixel_groups [list $names $west $east]
}
set pixel_start [lindex $fifo_edges 0]

# Lane and control groups share the north-west span in proportion to their pin counts.
set pin_count [expr {[llength $lane_pins] + [llength $control_pins]}]
set lane_end [expr {$core_lx + ($pixel_start - $core_lx) * [llength $lane_pins] / $pin_count}]
set groups [concat [list [list $lane_pins $core_lx $lane_end] [list $control_pins $lane_end $pixel_start]] $pixel_groups]

# Spread each group evenly, on track. Dense groups alternate M5 and M7, so that each layer
# keeps at least the minimum pitch.
set track_offset {M5 0.012 M7 0.016}
set track_pitch {M5 0.048 M7 0.064}
set pin_width {M5 0.024 M7 0.032}
foreach group $groups {
  lassign $group names west east
  set pitch [expr {($east - $west) / [llength $names]}]
  set layers [expr {$pitch < $pin_min_pitch ? $pin_layers : [lindex $pin_layers 0]}]
  if {$pitch * [llength $layers] < $pin_min_pitch} {
    error "[llength $names] pins do not fit between $west and $east"
  }
  set index 0
  foreach name $names {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set offset [dict get $track_offset $layer]
    set step [dict get $track_pitch $layer]
    set x [expr {$west + ($index + 0.5) * $pitch}]
    set x [expr {$offset + round(($x - $offset) / $step) * $step}]
    place_pin -pin_name $name -layer $layer -location [list $x [expr {$die_uy - $pin_depth / 2}]] \
      -pin_size [list [dict get $pin_width $layer] $pin_depth] -force_to_die_boundary -placed_status
    incr index
  }
}

set placed 0
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] ne "NONE"} {
    incr placed
  }
}
puts "placed $placed of [llength [$block getBTerms]] pins"

save_stage pins

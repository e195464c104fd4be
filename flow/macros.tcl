# Stage: SRAM placement along the U of the data flow
source [file dirname [info script]]/load.tcl
open_stage floorplan.odb

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_lx [ord::dbu_to_microns [$core xMin]]
set core_ly [ord::dbu_to_microns [$core yMin]]
set core_ux [ord::dbu_to_microns [$core xMax]]
set core_uy [ord::dbu_to_microns [$core yMax]]

# Macro origins are rounded up onto the site grid in x and onto 2.16 um in y, which is both a row
# boundary (0.27) and an M4 track (0.048), so the M4 pins of every macro land on track.
proc snap {value step} {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}

# Instances of a master in name order, which is lane or pipe order with the two macros of
# a lane or pipe next to each other (g_lane[0]...g_ram[0], g_lane[0]...g_ram[1], ...).
proc macros_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [$inst getName]
    }
  }
  if {[llength $found] % 2} {
    error "$master has [llength $found] instances, which do not form pairs"
  }
  return [lsort -dictionary $found]
}

proc master_size {master} {
  set cell [[ord::get_db] findMaster $master]
  return [list [ord::dbu_to_microns [$cell getWidth]] [ord::dbu_to_microns [$cell getHeight]]]
}

# Each mirrored pair faces its channel: the west macro is MY so its pins look east, the
# east macro is R0 so its pins look west. Pairs stand back to back, two sites apart, because
# place_macro rounds each origin onto its own grid.
proc place_pair {west east x y width channel} {
  place_macro -macro_name $west -location [list $x $y] -orientation MY
  place_macro -macro_name $east -location [list [snap [expr {$x + $width + $channel}] 0.054] $y] -orientation R0
  return [snap [expr {$x + 2 * $width + $channel + 0.108}] 0.054]
}

# Deskew row, south-west, lane 0 first
lassign [master_size fakeram7_256x34] ram_width ram_height
set x $core_lx
foreach {west east} [macros_of fakeram7_256x34] {
  set x [place_pair $west $east $x $core_ly $ram_width $deskew_channel]
}
set deskew_end $x

# FEC buffers, south centre, east of the deskew row
lassign [master_size fakeregfile_64x64] fec_width fec_height
set x [snap [expr {$deskew_end + $fec_offset}] 0.054]
foreach {west east} [macros_of fakeregfile_64x64] {
  set x [place_pair $west $east $x $core_ly $fec_width $fec_channel]
}

# Stream FIFOs, east, pipe 0 westmost and the last pipe flush with the east core edge
lassign [master_size fakeregfile_128x64] fifo_width fifo_height
set fifos [macros_of fakeregfile_128x64]
set pipe_count [expr {[llength $fifos] / 2}]
set row_width [expr {$pipe_count * (2 * $fifo_width + $pipe_channel + 0.108)}]
set x [expr {floor(($core_ux - $row_width - 0.5) / 0.054) * 0.054}]
set y [expr {$core_ly + [snap [expr {$pipe_row_height * ($core_uy - $core_ly)}] 2.16]}]
foreach {west east} $fifos {
  set x [place_pair $west $east $x $y $fifo_width $pipe_channel]
}

# Fix them for the rest of the flow
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
    puts [format "%-60s %-20s %8.3f %8.3f %s" [$inst getName] [[$inst getMaster] getName] \
      [ord::dbu_to_microns [[$inst getBBox] xMin]] [ord::dbu_to_microns [[$inst getBBox] yMin]] [$inst getOrient]]
  }
}

save_stage macros

# Where each unit's cells sit in a placed database (PLACES_DB), and the cell density of the
# band between the south macros and the FIFO row, east of the deskew row
# (openroad: PLACES_DB=<database> openroad -exit scripts/unit_places.tcl)

read_db $::env(PLACES_DB)
set block [ord::get_db_block]
set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : "dprx"}]
set prefix [expr {$level eq "dprx" ? "" : "u_dprx/"}]

# Units by instance path
set units {
  "lane front ends" {g_lane*}
  "deskew" {u_deskew*}
  "FEC decoder" {u_fec_decoder*}
  "MTP framer" {u_mtp_framer*}
  "register unit" {u_regs* u_core_status*}
}
set pipes 0
while {[$block findBTerm "pix_valid\[$pipes\]"] ne "NULL"} {
  lappend units "repacker $pipes" [list "g_pipe?$pipes?.u_pipe/u_repacker*"]
  lappend units "unpacker $pipes" [list "g_pipe?$pipes?.u_pipe/u_unpacker*" "g_pipe?$pipes?.u_pipe/u_output*"]
  incr pipes
}

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

puts [format "%-16s %7s %9s %9s   %s" unit cells "x (um)" "y (um)" "box of the middle 90% (um)"]
dict for {unit patterns} $units {
  set xs {}
  set ys {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set name [string map {\\ ""} [$inst getName]]
    foreach pattern $patterns {
      if {[string match $prefix$pattern $name]} {
        lassign [$inst getLocation] x y
        lappend xs [microns $x]
        lappend ys [microns $y]
        break
      }
    }
  }
  set count [llength $xs]
  if {!$count} {
    puts [format "%-16s no cells" $unit]
    continue
  }
  set xs [lsort -real $xs]
  set ys [lsort -real $ys]
  set low [expr {int(0.05 * $count)}]
  set high [expr {int(0.95 * $count) - ($count > 1 ? 1 : 0)}]
  puts [format "%-16s %7d %9.1f %9.1f   x %.1f to %.1f, y %.1f to %.1f" $unit $count \
    [lindex $xs [expr {$count / 2}]] [lindex $ys [expr {$count / 2}]] \
    [lindex $xs $low] [lindex $xs $high] [lindex $ys $low] [lindex $ys $high]]
}

# Band south of the FIFO row: from the east end of the deskew row to the core's east edge,
# from the core's south edge to the row, less the macros in it
set core [$block getCoreArea]
set deskew_east 0
set row_south [$core yMax]
set macro_boxes {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set box [$inst getBBox]
  if {$master eq "fakeram7_256x34"} {
    set deskew_east [expr {max($deskew_east, [$box xMax])}]
  } elseif {$master eq "fakeregfile_128x64"} {
    set row_south [expr {min($row_south, [$box yMin])}]
  }
  if {[[$inst getMaster] isBlock]} {
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set band [list $deskew_east [$core yMin] [$core xMax] $row_south]
lassign $band band_lx band_ly band_ux band_uy
set area [expr {double($band_ux - $band_lx) * ($band_uy - $band_ly)}]
foreach box $macro_boxes {
  lassign $box lx ly ux uy
  set width [expr {min($ux, $band_ux) - max($lx, $band_lx)}]
  set height [expr {min($uy, $band_uy) - max($ly, $band_ly)}]
  if {$width > 0 && $height > 0} {
    set area [expr {$area - double($width) * $height}]
  }
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  if {$x >= $band_lx && $x < $band_ux && $y >= $band_ly && $y < $band_uy} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
}
set square [expr {double([$block getDbUnitsPerMicron]) ** 2}]
puts [format "band x %.1f to %.1f, y %.1f to %.1f: cells %.0f um2 over %.0f um2 of rows, density %.1f%%" \
  [microns $band_lx] [microns $band_ux] [microns $band_ly] [microns $band_uy] \
  [expr {$cell_area / $square}] [expr {$area / $square}] [expr {100.0 * $cell_area / $area}]]

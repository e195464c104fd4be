# Bad input for check_floorplan: a copy of a planned database (SWAP_DB) with the pixel pins of
# the first and the last pipe exchanged, written to SWAP_OUT. Every other target still holds.

read_db $::env(SWAP_DB)
set block [ord::get_db_block]

proc pin_place {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL" || ![llength [$bterm getBPins]]} {
    error "pin $name is missing or not placed"
  }
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  return [list [[$box getTechLayer] getName] [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

set pipes 0
while {[$block findBTerm "pix_valid\[$pipes\]"] ne "NULL"} {
  incr pipes
}
if {$pipes < 2} {
  error "the database has $pipes pixel ports, so no two can be exchanged"
}
set last [expr {$pipes - 1}]

set pairs {}
for {set bit 0} {$bit < 144} {incr bit} {
  lappend pairs "pix_data\[$bit\]" "pix_data\[[expr {144 * $last + $bit}]\]"
}
foreach flag {pix_valid pix_sof pix_eol} {
  lappend pairs "$flag\[0\]" "$flag\[$last\]"
}

set swapped 0
foreach {first second} $pairs {
  set places [list [pin_place $first] [pin_place $second]]
  foreach name [list $first $second] place [lreverse $places] {
    lassign $place layer lx ly ux uy
    place_pin -pin_name $name -layer $layer -location [list [expr {($lx + $ux) / 2}] [expr {($ly + $uy) / 2}]] \
      -pin_size [list [expr {$ux - $lx}] [expr {$uy - $ly}]] -force_to_die_boundary -placed_status
  }
  incr swapped
}
puts "exchanged $swapped pixel pins of pipe 0 with those of pipe $last"
write_db $::env(SWAP_OUT)

# Stage: swap every plain flop for its scan twin
source [file dirname [info script]]/load.tcl
open_stage power.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# DFFHQN and SDFH compute the same QN while SE is 0. The reset synchronisers' flops have an
# asynchronous set, have no scan twin in the kit, and stay off the chains.
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> edge drive flavour]} {
    continue
  }
  set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$flavour]
  set name [$inst getName]
  set nets {}
  foreach term {CLK D QN} {
    set net [[$inst findITerm $term] getNet]
    if {$net ne "NULL"} {
      dict set nets $term $net
    }
  }

  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {term net} $nets {
    [$scan_flop findITerm $term] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
global_connect

set left {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFF* $master] || [string match DH* $master] || [string match DLL* $master]} {
    lappend left "[$inst getName] ($master)"
  }
}
puts "swapped $swapped flops, [llength $left] stay non-scan"
puts [join $left \n]

save_stage scan_swap

# Bad input of the SLVT check: the final database with every RVT cell swapped to SLVT
# (VT_DB=<database> VT_BAD_DB=<output> openroad -exit scripts/vt_share_bad.tcl)

set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro {fakeram7_256x34 fakeregfile_64x64 fakeregfile_128x64} {
  read_lef $platform_dir/lef/$macro.lef
}
read_db $::env(VT_DB)

set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(.*)_ASAP7_75t_R$} $master -> base] && ![regexp {^(FILLER|TAPCELL|DECAP)} $master]} {
    set slvt [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
    if {$slvt ne "NULL" && [$inst swapMaster $slvt]} {
      incr swapped
    }
  }
}
puts "$swapped cells swapped to SLVT"
write_db $::env(VT_BAD_DB)

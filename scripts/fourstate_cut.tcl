# Bad netlist for the four-state check: the pixel reset synchroniser loses its reset pin
# Environment: FOURSTATE_NETLIST (Verilog in), FOURSTATE_CUT_NETLIST (Verilog out)

source $::env(ROOT)/flow/settings.tcl

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform_dir/lef/$macro.lef
}
read_verilog $::env(FOURSTATE_NETLIST)
link_design $level

# With SETN left floating, the synchroniser flops never assert the pixel reset.
set cut 0
foreach inst [[ord::get_db_block] getInsts] {
  set pin [$inst findITerm SETN]
  if {[string match *u_pix_reset* [$inst getName]] && $pin ne "NULL"} {
    puts "disconnected [$inst getName]/SETN"
    $pin disconnect
    incr cut
  }
}
if {$cut != 2} {
  puts "FAIL found $cut pixel reset synchroniser flops, expected 2"
  exit 1
}
write_verilog $::env(FOURSTATE_CUT_NETLIST)

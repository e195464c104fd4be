#!/usr/bin/env tclsh
# Simulation models of every ASAP7 cell flavour for the netlist checks
# Usage: fourstate_cells.tcl OUTPUT
#
# Combinational cells are the kit's RVT TT Verilog models with their timing removed, and
# sequential cells are written from the ff, latch and clock-gate groups of the kit's SEQ
# Liberty. The kit's flop models are UDPs that update in the active region, so a flop behind
# a zero-delay clock gate could see data from the same edge, and Verilator cannot run them.
# The models here update with nonblocking assignments and go to X when a clock, enable or
# asynchronous control is unknown.

if {[llength $argv] != 1} {
  puts stderr "usage: fourstate_cells.tcl OUTPUT"
  exit 1
}
set output [lindex $argv 0]
set platform_dir $::env(FLOW_HOME)/platforms/asap7

proc fail {text} {
  puts stderr "fourstate_cells: $text"
  exit 1
}

proc read_file {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

# Text from each line that starts with the opening keyword to the closing keyword's line
proc blocks {text opening closing} {
  set found {}
  set start 0
  while {[regexp -indices -start $start -line "^\\s*$opening\\M" $text begin]} {
    if {![regexp -indices -start [lindex $begin 1] -line "^\\s*$closing\\M.*$" $text end]} {
      fail "no $closing after offset [lindex $begin 0]"
    }
    lappend found [string range $text [lindex $begin 0] [lindex $end 1]]
    set start [expr {[lindex $end 1] + 1}]
  }
  return $found
}

# Liberty groups of one kind: name and body, matched by braces
proc groups {text kind} {
  set found {}
  set start 0
  set opening [format %c 123]
  set closing [format %c 125]
  while {[regexp -indices -start $start "\\m$kind \\(\[^)\]*\\) *\\x7b" $text header]} {
    regexp "$kind \\((\[^)\]*)\\)" [string range $text {*}$header] -> name
    set depth 0
    for {set index [lindex $header 1]} {$index < [string length $text]} {incr index} {
      set character [string index $text $index]
      if {$character eq $opening} {
        incr depth
      } elseif {$character eq $closing} {
        incr depth -1
        if {$depth == 0} {
          break
        }
      }
    }
    lappend found [string trim $name "\" "] [string range $text [lindex $header 1] $index]
    set start [expr {$index + 1}]
  }
  return $found
}

proc attribute {body name} {
  if {[regexp "\\m$name : \"?(\[^\";\]*)\"? *;" $body -> value]} {
    return [string trim $value]
  }
  return ""
}

# Liberty expression in Verilog
proc expression {text} {
  return [string map {! ~ * & + |} $text]
}

# Combinational cells
# Icarus rejects some of the kit's specify paths, so the specify blocks go.
set sources [lsort [glob -nocomplain $platform_dir/verilog/stdcell/asap7sc7p5t_{AO,OA,INVBUF,SIMPLE}_RVT_TT_*.v]]
if {[llength $sources] != 4} {
  fail "expected four combinational RVT TT model files, found [llength $sources]"
}
set cells {}
foreach source $sources {
  foreach module [blocks [read_file $source] module endmodule] {
    foreach block [blocks $module specify endspecify] {
      set module [string map [list $block ""] $module]
    }
    if {![regexp {module (\w+) \(} $module -> name]} {
      fail "cannot read the header of: [string range $module 0 80]"
    }
    if {[regexp {\mdelayed_} $module] || [regexp {\maltos_} $module]} {
      fail "$name is not purely combinational"
    }
    dict set cells $name $module
  }
}

# Sequential cells
set liberty [read_file $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib]
set sequential 0
foreach {name body} [groups $liberty cell] {
  set inputs {}
  set outputs {}
  foreach {pin pin_body} [groups $body pin] {
    switch [attribute $pin_body direction] {
      input {lappend inputs $pin}
      output {
        set function [attribute $pin_body function]
        if {$function eq ""} {
          set function [attribute $pin_body state_function]
        }
        lappend outputs $pin [expression $function]
      }
    }
  }
  set ports [concat [dict keys $outputs] $inputs]
  set model "module $name ([join $ports {, }]);\n"
  append model "\toutput [join [dict keys $outputs] {, }];\n\tinput [join $inputs {, }];\n"

  set ff [groups $body ff]
  set latch [groups $body latch]
  set gate [attribute $body clock_gating_integrated_cell]
  if {[llength $ff] == 2} {
    lassign $ff variables ff_body
    set state [lindex [split $variables ,] 0]
    set clock [attribute $ff_body clocked_on]
    set next [expression [attribute $ff_body next_state]]
    if {[regexp {^!?\w+$} $clock] == 0} {
      fail "$name: clocked_on \"$clock\""
    }
    set edge [expr {[string index $clock 0] eq "!" ? "negedge [string range $clock 1 end]" : "posedge $clock"}]
    set clear [attribute $ff_body clear]
    set preset [attribute $ff_body preset]
    append model "\treg $state;\n"
    if {$clear eq "" && $preset eq ""} {
      append model "\talways @($edge) $state <= $next;\n"
    } else {
      # Both controls active leave clear_preset_var1, which is L in this kit.
      if {[attribute $ff_body clear_preset_var1] ne "L"} {
        fail "$name: clear_preset_var1 is not L"
      }
      append model "\twire clear_on = [expression $clear];\n\twire preset_on = [expression $preset];\n"
      append model "\talways @($edge or posedge clear_on or posedge preset_on) begin\n"
      append model "\t\tif (clear_on === 1'b1) $state <= 1'b0;\n"
      append model "\t\telse if (preset_on === 1'b1) $state <= 1'b1;\n"
      append model "\t\telse if (clear_on !== 1'b0 || preset_on !== 1'b0) $state <= 1'bx;\n"
      append model "\t\telse $state <= $next;\n\tend\n"
    }
  } elseif {[llength $latch] == 2} {
    lassign $latch variables latch_body
    set state [lindex [split $variables ,] 0]
    set enable [expression [attribute $latch_body enable]]
    set data [expression [attribute $latch_body data_in]]
    append model "\treg $state;\n\twire open = $enable;\n"
    append model "\talways @* begin\n"
    append model "\t\tif (open === 1'b1) $state <= $data;\n"
    append model "\t\telse if (open !== 1'b0 && $state !== ($data)) $state <= 1'bx;\n\tend\n"
  } elseif {$gate eq "latch_posedge_precontrol"} {
    # The statetable of this kind: IQ follows ENA | SE while CLK is low and holds while it is high.
    if {![regexp {statetable \("CLK ENA SE", "IQ"\)} $body] || [dict get $outputs GCLK] ne "CLK & IQ"} {
      fail "$name: unexpected clock-gate table"
    }
    append model "\treg IQ;\n"
    append model "\talways @* begin\n"
    append model "\t\tif (CLK === 1'b0) IQ <= ENA | SE;\n"
    append model "\t\telse if (CLK !== 1'b1 && IQ !== (ENA | SE)) IQ <= 1'bx;\n\tend\n"
  } else {
    fail "$name has no ff, latch or clock-gate group"
  }
  dict for {pin function} $outputs {
    append model "\tassign $pin = $function;\n"
  }
  append model "endmodule"
  dict set cells $name $model
  incr sequential
}
if {$sequential < 30 || [dict size $cells] < 200} {
  fail "read only $sequential sequential and [dict size $cells] cells in all"
}

# Physical cells
# Taps, fillers and decaps have no model in the kit. A placed netlist lists them with no
# connections, so they get empty modules.
set physical {}
foreach lef [glob $platform_dir/lef/asap7sc7p5t_28_*_1x_*.lef] {
  foreach {-> name} [regexp -all -inline -line {^MACRO ((?:TAPCELL|FILLER|DECAP)\w*)} [read_file $lef]] {
    lappend physical $name
  }
}
set physical [lsort -unique $physical]
if {[llength $physical] == 0} {
  fail "found no tap, filler or decap cells in the kit's LEF"
}

# One copy of each cell per threshold flavour
set channel [open $output w]
puts $channel "// Generated by scripts/fourstate_cells.tcl from the ASAP7 kit's models and SEQ Liberty"
puts $channel "`timescale 1ns/1ps\n"
set count 0
foreach flavour {R L SL} {
  dict for {name module} $cells {
    if {![regsub {_ASAP7_75t_R$} $name "_ASAP7_75t_$flavour" renamed]} {
      fail "$name has no RVT suffix"
    }
    puts $channel [string map [list "module $name " "module $renamed "] $module]\n
    incr count
  }
}
foreach name $physical {
  puts $channel "module $name ();\nendmodule\n"
}
close $channel
puts "wrote $count cell models ($sequential sequential per flavour) and [llength $physical] physical cells to $output"

# Worst setup (slow corner) and hold (fast corner) slack at and from the SRAM pins, by macro
# type and pin group, in functional mode
# (openroad: SRAM_DB=<database> [SRAM_SPEF=<spef>] openroad -exit scripts/sram_slack.tcl)

set ::env(BACKEND_DIR) [file dirname $::env(SRAM_DB)]
source $::env(ROOT)/flow/backend.tcl
open_backend_stage $::env(SRAM_DB)
functional_mode
if {[info exists ::env(SRAM_SPEF)]} {
  read_corner_parasitics $::env(SRAM_SPEF)
} else {
  estimate_parasitics -global_routing
}

# Pin groups: inputs are path ends, read data are path starts
set groups {
  fakeram7_256x34 {
    "address, enables, write data" to {addr_in* ce_in we_in wd_in*}
    "read data" from {rd_out*}
  }
  fakeregfile_64x64 {
    "write address, data, enable" to {waddr_in* wdata_in* wen_in wmask_in*}
    "read address, enable" to {raddr_in* ren_in}
    "read data" from {rdata_out*}
  }
  fakeregfile_128x64 {
    "write address, data, enable" to {waddr_in* wdata_in* wen_in wmask_in*}
    "read address, enable" to {raddr_in* ren_in}
    "read data" from {rdata_out*}
  }
}

proc worst {side corner direction pins} {
  set paths [find_timing_paths -$direction $pins -path_delay $side -scenes $corner -group_path_count 1]
  if {![llength $paths]} {
    return "none"
  }
  return [format "%+.1f" [get_property [lindex $paths 0] slack]]
}

puts [format "%-20s %-30s %6s %12s %12s" macro pins count "setup (SS)" "hold (FF)"]
dict for {master pin_groups} $groups {
  set macros [get_cells -hierarchical -filter "ref_name == $master"]
  if {![llength $macros]} {
    puts "no $master in the design"
    exit 1
  }
  foreach {label direction patterns} $pin_groups {
    set pins {}
    foreach macro $macros {
      foreach pattern $patterns {
        lappend pins {*}[get_pins -quiet -of_objects $macro -filter "name =~ $pattern"]
      }
    }
    if {![llength $pins]} {
      puts "no $label pins on $master"
      exit 1
    }
    puts [format "%-20s %-30s %6d %12s %12s" $master $label [llength $macros] \
      [worst max slow $direction $pins] [worst min fast $direction $pins]]
  }
}

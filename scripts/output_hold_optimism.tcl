# How far hold at the block's outputs reads optimistic in a Liberty model with one
# clock-to-output arc per output, taken from its latest path: for each output, its latest
# less its earliest arrival, at each corner, by port group (ps)
# (openroad: OUT_DB=<database> OUT_SPEF=<spef> openroad -exit scripts/output_hold_optimism.tcl)

set ::env(BACKEND_DIR) [file dirname $::env(OUT_DB)]
source $::env(ROOT)/flow/backend.tcl
open_backend_stage $::env(OUT_DB)
functional_mode
read_corner_parasitics $::env(OUT_SPEF)

# The models are written without derates, so the spread is taken without them too.
unset_timing_derate

set groups {
  "pix_data, pix_valid, pix_sof, pix_eol" {pix_data[*] pix_valid[*] pix_sof[*] pix_eol[*]}
  "axi_rdata, irq" {axi_rdata[*] irq}
  "AXI ready and valid outputs" {axi_awready axi_wready axi_arready axi_bvalid axi_rvalid}
}

puts [format "%-40s %6s %-6s %10s %10s" outputs count corner "least" "most"]
foreach {label patterns} $groups {
  set ports [get_ports $patterns]
  foreach corner {slow fast} {
    set spreads {}
    foreach port $ports {
      # Each query frees the paths of the one before, so the arrival is read at once.
      set arrivals {}
      foreach side {max min} {
        set path [lindex [find_timing_paths -to $port -path_delay $side -scenes $corner] 0]
        if {$path eq ""} {
          puts "no $side path to [get_full_name $port] at $corner"
          exit 1
        }
        lappend arrivals [get_property [lindex [get_property $path points] end] arrival]
      }
      lappend spreads [expr {[lindex $arrivals 0] - [lindex $arrivals 1]}]
    }
    set spreads [lsort -real $spreads]
    puts [format "%-40s %6d %-6s %10.1f %10.1f" $label [llength $ports] $corner [lindex $spreads 0] [lindex $spreads end]]
  }
}

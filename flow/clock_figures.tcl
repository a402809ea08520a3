# Clock figures at the slow corner for the clock check: each clock's
# registers, their least, mean and greatest insertion delay, and each SRAM's
# clock lead against the mean clock arrival of the registers that drive its
# A_DIN and A_ADDR pins. Sourced by the final stage and the ECO with the
# built tree timed; writes the file given.

source $::env(SIGNOFF_SDC_DIR)/sdc.tcl

proc write_clock_figures {path} {
  set clock_figures [open $path w]
  foreach clock {clk rec_clk} {
    set registers {}
    set srams {}
    set sink_latency {}
    dict for {pin latency} [dict get [::clock_arrival::sinks $clock] slow] {
      dict set sink_latency [get_full_name $pin] $latency
      if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
        dict set srams [get_full_name $pin] $latency
      } else {
        lappend registers $latency
      }
    }
    set registers [lsort -real $registers]
    set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
    puts $clock_figures [format "%s registers %d" $clock [llength $registers]]
    puts $clock_figures [format "%s latency_min_ns %.4f" $clock [lindex $registers 0]]
    puts $clock_figures [format "%s latency_mean_ns %.4f" $clock $mean]
    puts $clock_figures [format "%s latency_max_ns %.4f" $clock [lindex $registers end]]
    # Each SRAM's lead is taken against the mean clock arrival of the registers
    # that drive its A_DIN and A_ADDR pins.
    dict for {pin latency} $srams {
      set sram [file dirname $pin]
      set sum 0.0
      set count 0
      foreach cell [get_fanin -to [concat [get_pins "$sram/A_DIN*"] [get_pins "$sram/A_ADDR*"]] -startpoints_only -only_cells] {
        set clock_pin [get_pins -quiet "[get_full_name $cell]/CLK"]
        if {![llength $clock_pin] || ![dict exists $sink_latency [get_full_name $clock_pin]]} continue
        set sum [expr {$sum + [dict get $sink_latency [get_full_name $clock_pin]]}]
        incr count
      }
      if {!$count} {
        error "no register of $clock drives the data or address of $sram"
      }
      puts $clock_figures [format "%s sram_lead_ns %.4f %s" $clock [expr {$sum / $count - $latency}] $pin]
    }
  }
  close $clock_figures
}

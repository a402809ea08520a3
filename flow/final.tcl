# Final layout, netlist and reports

read_db $::env(RESULTS_DIR)/5_2_route.odb
source flow/setup.tcl
# Port budgets count from the built tree's mean arrival.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $::env(RESULTS_DIR)/6_final.odb
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(RESULTS_DIR)/6_final.v
write_verilog -include_pwr_gnd $::env(RESULTS_DIR)/6_final_power.v

# reports on extracted wires
set_extraction_rules_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
extract_parasitics -for_timing
report_worst_slack -max -digits 3 > $::env(RESULTS_DIR)/6_slack.txt
report_tns -max -digits 3 >> $::env(RESULTS_DIR)/6_slack.txt
report_worst_slack -min -digits 3 >> $::env(RESULTS_DIR)/6_slack.txt
report_tns -min -digits 3 >> $::env(RESULTS_DIR)/6_slack.txt
report_checks -path_delay max -scenes slow -format end -group_path_count 5 >> $::env(RESULTS_DIR)/6_slack.txt
report_checks -path_delay min -scenes fast -format end -group_path_count 5 >> $::env(RESULTS_DIR)/6_slack.txt
report_clock_skew > $::env(RESULTS_DIR)/6_skew.txt
report_design_area > $::env(RESULTS_DIR)/6_area.txt
report_cell_usage -verbose > $::env(RESULTS_DIR)/6_cells.txt

# clock figures at the slow corner, for the clock check
source $::env(SIGNOFF_SDC_DIR)/sdc.tcl
set clock_figures [open $::env(RESULTS_DIR)/6_clock.txt w]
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

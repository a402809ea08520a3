# Clock figures of a routed database for the release records, on extracted
# wires: each SRAM's clock lead at the slow corner against the registers that
# drive its A_DIN and A_ADDR pins, and the worst hold slack into each SRAM's
# inputs at the fast corner, in both modes' terms of the functional
# constraints. Writes FIGURES_OUT; reads the database named by FIGURES_ODB.
#
#   FIGURES_ODB=build/moco/6_final.odb FIGURES_OUT=... laypnr -exit runs/clock_figures.tcl
# with the kit's variables of the Makefile in the environment.

read_db $::env(FIGURES_ODB)
source flow/setup.tcl
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_extraction_rules_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
extract_parasitics -for_timing
source $::env(SIGNOFF_SDC_DIR)/sdc.tcl

set out [open $::env(FIGURES_OUT) w]
puts $out "# clock figures of $::env(FIGURES_ODB), written by runs/clock_figures.tcl"
set latency {}
dict for {pin time} [dict get [::clock_arrival::sinks clk] slow] {
  dict set latency [get_full_name $pin] $time
}
set srams {}
foreach cell [get_cells -filter "ref_name =~ RM_IHPSG13_*" *] {
  lappend srams [get_full_name $cell]
}
foreach sram [lsort $srams] {
  set sum 0.0
  set count 0
  foreach cell [get_fanin -to [concat [get_pins "$sram/A_DIN*"] [get_pins "$sram/A_ADDR*"]] -startpoints_only -only_cells] {
    set clock_pin [get_pins -quiet "[get_full_name $cell]/CLK"]
    if {![llength $clock_pin] || ![dict exists $latency [get_full_name $clock_pin]]} continue
    set sum [expr {$sum + [dict get $latency [get_full_name $clock_pin]]}]
    incr count
  }
  if {!$count || ![dict exists $latency "$sram/A_CLK"]} {
    error "no clock figures for $sram"
  }
  set lead [expr {$sum / $count - [dict get $latency "$sram/A_CLK"]}]
  set inputs [get_pins -filter "direction == input" "$sram/A_*"]
  set worst [get_property [lindex [find_timing_paths -path_delay min -to $inputs -group_path_count 1 -scene fast] 0] slack]
  puts $out [format "%s lead_ns %.4f registers %d hold_fast_ns %.4f" $sram $lead $count $worst]
}
close $out

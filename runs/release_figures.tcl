# Clock figures of a routed database for the release records, on extracted
# wires, in the functional constraints: the registers' clk arrivals at the
# slow corner by the sign-off's arrival procedure (percentiles, and the
# earliest and latest groups, a group being the registers of one leaf
# driver), each SRAM's clock lead against the registers that drive its
# A_DIN and A_ADDR pins and the worst hold slack into its inputs at the fast
# corner, and the worst setup slack into a clock gate's enable at the slow
# corner with the clock arrivals at its launch register and at the gate.
# Writes FIGURES_OUT (lines of a name and its values); reads FIGURES_ODB.
# With FIGURES_SPEF_DIR, the wires' parasitics are read from the sign-off's
# SPEF files in that folder (parasitics/ of a sign-off run) in place of the
# flow's own extraction: so the figures of the fill's bound are taken on the
# sign-off's extraction of the DEF with the fill as grounded metal.
#
#   FIGURES_ODB=build/moco/6_final.odb FIGURES_OUT=... laypnr -exit runs/release_figures.tcl
# with the kit's variables of the Makefile in the environment (for an ECO
# database, those of the updated kit, as the ECO reads them).

read_db $::env(FIGURES_ODB)
source flow/setup.tcl
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(FIGURES_SPEF_DIR)] && $::env(FIGURES_SPEF_DIR) ne ""} {
  foreach {corner name} {slow slow_1p08V_125C fast fast_1p32V_m40C} {
    set spef $::env(FIGURES_SPEF_DIR)/$name.spef
    if {![file exists $spef]} {
      error "no $spef"
    }
    read_spef -corner $corner $spef
  }
} else {
  set_extraction_rules_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
  extract_parasitics -for_timing
}
source $::env(SIGNOFF_SDC_DIR)/sdc.tcl

set out [open $::env(FIGURES_OUT) w]
puts $out "# clock figures of $::env(FIGURES_ODB), written by runs/release_figures.tcl"

# register arrivals and groups
set latency {}
set times {}
set groups [dict create]
dict for {pin time} [dict get [::clock_arrival::sinks clk] slow] {
  dict set latency [get_full_name $pin] $time
  set iterm [sta::sta_to_db_pin $pin]
  if {[[[$iterm getInst] getMaster] isBlock]} continue
  lappend times $time
  dict lappend groups [[[[$iterm getNet] getFirstOutput] getInst] getName] $time
}
if {![llength $times]} {
  error "no register on clk"
}
set times [lsort -real $times]
set count [llength $times]
proc at {share} {
  global times count
  return [lindex $times [expr {min($count - 1, int($share * $count))}]]
}
puts $out [format "registers %d" $count]
puts $out [format "arrival_min_ns %.4f" [lindex $times 0]]
puts $out [format "arrival_mean_ns %.4f" [expr {[tcl::mathop::+ {*}$times] / $count}]]
puts $out [format "arrival_max_ns %.4f" [lindex $times end]]
foreach share {0.01 0.05 0.95 0.99} {
  puts $out [format "arrival_p%02d_ns %.4f" [expr {round($share * 100)}] [at $share]]
}
set means {}
dict for {driver list} $groups {
  lappend means [list $driver [llength $list] [expr {[tcl::mathop::+ {*}$list] / [llength $list]}]]
}
set means [lsort -real -index 2 $means]
foreach {label entry} [list earliest_group [lindex $means 0] latest_group [lindex $means end]] {
  lassign $entry driver size mean
  puts $out [format "%s %s %d %.4f" $label $driver $size $mean]
}

# SRAMs
foreach cell [lsort [lmap cell [get_cells -filter "ref_name =~ RM_IHPSG13_*" *] {get_full_name $cell}]] {
  set sum 0.0
  set registers 0
  foreach start [get_fanin -to [concat [get_pins "$cell/A_DIN*"] [get_pins "$cell/A_ADDR*"]] -startpoints_only -only_cells] {
    set clock_pin [get_pins -quiet "[get_full_name $start]/CLK"]
    if {![llength $clock_pin] || ![dict exists $latency [get_full_name $clock_pin]]} continue
    set sum [expr {$sum + [dict get $latency [get_full_name $clock_pin]]}]
    incr registers
  }
  if {!$registers || ![dict exists $latency "$cell/A_CLK"]} {
    error "no clock figures for $cell"
  }
  set inputs [get_pins -filter "direction == input" "$cell/A_*"]
  set worst [get_property [lindex [find_timing_paths -path_delay min -to $inputs -group_path_count 1 -scene fast] 0] slack]
  puts $out [format "sram %s lead_ns %.4f hold_fast_ns %.4f" $cell [expr {$sum / $registers - [dict get $latency "$cell/A_CLK"]}] $worst]
}

# clock gate enables
proc arrival_of {pin} {
  with_output_to_variable text [list report_arrival -scene slow -digits 6 [get_pins $pin]]
  if {[regexp {\(clk \^\) r -?[0-9][0-9.eE+-]*:(-?[0-9][0-9.eE+-]*)} $text -> late]} {
    return $late
  }
  error "no rising arrival of clk at $pin"
}
set enables {}
foreach cell [get_cells -filter "ref_name == $::env(CLOCK_GATE_CELL)" *] {
  lappend enables [get_pins "[get_full_name $cell]/GATE"]
}
if {![llength $enables]} {
  error "no clock gate enable found"
}
set path [lindex [find_timing_paths -path_delay max -to $enables -group_path_count 1 -scene slow] 0]
set endpoint [get_full_name [get_property $path endpoint]]
set startpoint [get_full_name [get_property $path startpoint]]
set gate [file dirname $endpoint]
set launch_clock "-"
set start_cell [file dirname $startpoint]
if {[llength [get_pins -quiet "$start_cell/CLK"]]} {
  set launch_clock [format "%.4f" [arrival_of "$start_cell/CLK"]]
}
puts $out [format "gate_enable_setup_ns %.4f endpoint %s startpoint %s launch_clock_ns %s gate_clock_ns %.4f" \
  [get_property $path slack] $endpoint $startpoint $launch_clock [arrival_of "$gate/CLK"]]
close $out

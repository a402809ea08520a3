# Clock trees, the SRAMs' early branch and repair on the built clock

read_db $::env(RESULTS_DIR)/3_3_detail_place.odb
source flow/setup.tcl
set_routing_layers -signal $signal_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
read_sdc $::env(FLOW_SDC)
unset_case_analysis [get_ports scan_en]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SRAM clock pins
# The memories are taken off the clock before the tree is built, so that the
# tree builder does not balance them against the registers. They are hung on
# an early net of the built tree below.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm A_CLK]
  set net [$pin getNet]
  if {$net eq "NULL" || [$net getName] ne "clk"} {
    error "[$inst getName]/A_CLK is not on the port clk"
  }
  $pin disconnect
  lappend sram_clock_pins $pin
}
puts "SRAM clock pins taken off the tree: [llength $sram_clock_pins]"

# trees
# The kit's fanout limit of 8 holds on clock nets too.
clock_tree_synthesis -sink_clustering_size $clock_cluster_size \
  -distance_between_buffers $clock_buffer_distance \
  -max_skew $clock_max_skew -no_gate_clones
set_propagated_clock [all_clocks]
write_db $::env(RESULTS_DIR)/4_1_cts.odb
estimate_parasitics -placement

# register latency at the slow corner
set ::clock_tree_built 1
source $::env(SIGNOFF_SDC_DIR)/sdc.tcl
set register_latency [mean_clock_arrival clk slow]
puts [format "clk register latency at the slow corner: %.3f ns" $register_latency]

# early branch
# The SRAM clock pins get a small tree of their own, rooted in a buffer at the
# middle of the pins. The root's input is fed from a register tree net near
# the root whose arrival gives the SRAMs their lead. The stub to the root adds
# its own delay, so the nearest few candidates are tried and the best is kept.
proc arrival_at {pin_name} {
  with_output_to_variable text [list report_arrival -scene slow -digits 6 [get_pins $pin_name]]
  if {[regexp {\(clk \^\) r -?[0-9][0-9.eE+-]*:(-?[0-9][0-9.eE+-]*)} $text -> late]} {
    return $late
  }
  error "no rising arrival of clk at $pin_name"
}

set tree_drivers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || ![regexp {^sg13g2_(buf|inv)_} [$master getName] -> kind]} continue
  set output_name [dict get {buf X inv Y} $kind]
  set output [$inst findITerm $output_name]
  set net [$output getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
  # a driver behind an odd number of inverters has no rising arrival
  if {[catch {arrival_at "[$inst getName]/$output_name"} arrival]} continue
  lassign [$output getAvgXY] found x y
  lappend tree_drivers [list $net $x $y $arrival]
}

set sram_net [odb::dbNet_create $block sram_clock]
$sram_net setSigType CLOCK
set sum_x 0
set sum_y 0
foreach pin $sram_clock_pins {
  $pin connect $sram_net
  lassign [$pin getAvgXY] found x y
  incr sum_x $x
  incr sum_y $y
}
set root_x [expr {$sum_x / [llength $sram_clock_pins]}]
set root_y [expr {$sum_y / [llength $sram_clock_pins]}]
set sram_root [odb::dbInst_create $block [[ord::get_db] findMaster $sram_clock_buffer] sram_clock_root]
[$sram_root findITerm X] connect $sram_net
[$sram_root findITerm VDD] connect [$block findNet VDD]
[$sram_root findITerm VSS] connect [$block findNet VSS]
$sram_root setLocation $root_x $root_y
$sram_root setPlacementStatus PLACED

# Tree nets by cost for a given arrival: a picosecond off it counts as five
# microns of stub from the root.
proc feed_candidates {target count} {
  global tree_drivers root_x root_y dbu
  set ranked {}
  foreach candidate $tree_drivers {
    lassign $candidate net x y arrival
    set cost [expr {5000.0 * abs($arrival - $target) + (abs($x - $root_x) + abs($y - $root_y)) / double($dbu)}]
    lappend ranked [list $cost $net $arrival]
  }
  lrange [lsort -real -index 0 $ranked] 0 [expr {$count - 1}]
}
proc feed_sram_root {net} {
  global sram_root
  set input [$sram_root findITerm A]
  if {[$input getNet] ne "NULL"} {
    $input disconnect
  }
  $input connect $net
  estimate_parasitics -placement
}
proc sram_latency {} {
  global sram_clock_pins
  set latest 0.0
  foreach pin $sram_clock_pins {
    set latest [expr {max($latest, [arrival_at "[[$pin getInst] getName]/A_CLK"])}]
  }
  return $latest
}

set sram_target [expr {$register_latency - $sram_clock_lead}]
lassign [lindex [feed_candidates [expr {$sram_target - $sram_branch_estimate}] 1] 0] cost net feed_arrival
feed_sram_root $net
clock_tree_synthesis -clk_nets sram_clock -sink_clustering_size $clock_cluster_size \
  -distance_between_buffers $clock_buffer_distance -no_gate_clones
detailed_placement
estimate_parasitics -placement
set branch_latency [expr {[sram_latency] - $feed_arrival}]
puts [format "SRAM tree: %.3f ns from the root's feed to the pins" $branch_latency]

set best ""
foreach candidate [feed_candidates [expr {$sram_target - $branch_latency}] $sram_feed_trials] {
  lassign $candidate cost net arrival
  feed_sram_root $net
  set miss [expr {[sram_latency] - $sram_target}]
  puts [format "  feed %s at %.3f ns: SRAM latency %.3f ns, %+.3f ns from the aim" \
    [$net getName] $arrival [sram_latency] $miss]
  if {$best eq "" || abs($miss) < $best_miss} {
    set best $net
    set best_miss [expr {abs($miss)}]
  }
}
feed_sram_root $best
if {$best_miss > $sram_lead_window} {
  error [format "the SRAM clock lead misses its aim by %.3f ns" $best_miss]
}

# lead achieved
foreach pin $sram_clock_pins {
  set name "[[$pin getInst] getName]/A_CLK"
  set latency [arrival_at $name]
  puts [format "%s: latency %.3f ns, lead %.3f ns" $name $latency [expr {$register_latency - $latency}]]
}
puts "SRAM tree fed from [[[$sram_root findITerm A] getNet] getName]"
report_clock_latency -clock clk > $::env(RESULTS_DIR)/4_1_latency.txt

# repair on the built clock
# The port budgets count from the tree's mean arrival, so the constraints are
# read again now that the tree stands.
read_sdc $::env(FLOW_SDC)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

write_db $::env(RESULTS_DIR)/4_2_cts_repair.odb
write_def $::env(RESULTS_DIR)/4_2_cts_repair.def
write_verilog $::env(RESULTS_DIR)/4_2_cts_repair.v

# reports
estimate_parasitics -placement
report_worst_slack -max -digits 3 > $::env(RESULTS_DIR)/4_2_slack.txt
report_tns -max -digits 3 >> $::env(RESULTS_DIR)/4_2_slack.txt
report_worst_slack -min -digits 3 >> $::env(RESULTS_DIR)/4_2_slack.txt
report_tns -min -digits 3 >> $::env(RESULTS_DIR)/4_2_slack.txt
report_checks -path_delay max -scenes slow -format end -group_path_count 5 >> $::env(RESULTS_DIR)/4_2_slack.txt
report_checks -path_delay min -scenes fast -format end -group_path_count 5 >> $::env(RESULTS_DIR)/4_2_slack.txt
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} \
  > $::env(RESULTS_DIR)/4_2_paths.txt
report_checks -path_delay min -group_path_count 5 -fields {slew capacitance fanout} \
  >> $::env(RESULTS_DIR)/4_2_paths.txt
report_clock_skew > $::env(RESULTS_DIR)/4_2_skew.txt
report_design_area > $::env(RESULTS_DIR)/4_2_area.txt

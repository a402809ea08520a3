# Experiment, not part of the flow: one round of the register-group trim of
# runs/clock_trim_experiment.tcl on a routed database, on extracted wires, with
# one lift per cell; new cells legalized with the rest locked, the nets whose
# pins changed routed again. Run from the project's root with the flow's
# environment and TRIM_IN (the routed .odb), TRIM_DIR (output folder) and
# TRIM_WINDOW (ns); runs/release-1.1-runs.rst, section "Clock tree", holds what
# it gave.
set out_dir $::env(TRIM_DIR)
file mkdir $out_dir
read_db $::env(TRIM_IN)
source flow/setup.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
set_extraction_rules_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
source $::env(SIGNOFF_SDC_DIR)/sdc.tcl
set block [ord::get_db_block]
set ::trim_only_procs 1
set ::trim_lift_once 1
source runs/clock_trim_experiment.tcl
set clock_trim_window $::env(TRIM_WINDOW)

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set before_nets [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set before_nets [$net getName] [net_pins $net]
}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
}

extract_parasitics -for_timing
global_route -start_incremental
lassign [trim_register_arrivals] median groups least greatest
puts [format "routed trim before: median %.3f ns, registers %.3f to %.3f ns" $median $least $greatest]
set added 0
set lifted 0
set ::trim_lifted [dict create]
dict for {driver times} $groups {
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  if {$mean < $median - $clock_trim_window} {
    set count [expr {max(1, int(round(($median - $mean) / $clock_trim_step)))}]
    trim_insert_before $driver $count
    incr added $count
  } elseif {$mean > $median + $clock_trim_window} {
    incr lifted [trim_lift $driver]
  }
}
puts "routed trim: $added buffers added, $lifted drivers lifted"

remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
filler_placement $filler_cells
global_connect
check_placement -verbose

set touched 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {![dict exists $before_nets $name] || [dict get $before_nets $name] ne [net_pins $net]} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr touched
  }
}
puts "routed trim: $touched nets routed again"
global_route -end_incremental
detailed_route -output_drc $out_dir/route_drc.rpt -verbose 1
write_db $out_dir/6_final.odb
extract_parasitics -for_timing
lassign [trim_register_arrivals] median groups least greatest
puts [format "routed trim after: median %.3f ns, registers %.3f to %.3f ns" $median $least $greatest]
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
source flow/clock_figures.tcl
write_clock_figures $out_dir/6_clock.txt

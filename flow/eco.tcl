# ECO of the frozen layout for the kit update: banned cells out, repair at the
# new wire capacitance, touched nets routed again

set eco_dir $::env(ECO_DIR)
file mkdir $eco_dir
set banned_cells $::env(BANNED_CELLS)
set replacements {sg13g2_buf_16 sg13g2_buf_8 sg13g2_inv_16 sg13g2_inv_8}

read_db $::env(RESULTS_DIR)/6_final.odb
source flow/setup.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
# Port budgets count from the built tree's mean arrival.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
set_extraction_rules_file $::env(RCX_RULES)

set block [ord::get_db_block]

# frozen state
proc is_filler {inst} {
  return [expr {[[$inst getMaster] getType] eq "CORE_SPACER"}]
}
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
set frozen [dict create]
set frozen_fillers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[is_filler $inst]} {
    lappend frozen_fillers [list [$inst getName] [$master getName] {*}[$inst getLocation] \
      [$inst getOrient] [$inst getPlacementStatus]]
  } else {
    dict set frozen [$inst getName] [list [$master getName] {*}[$inst getLocation] \
      [$inst getOrient] [$inst getPlacementStatus]]
  }
}
set frozen_nets [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set frozen_nets [$net getName] [net_pins $net]
}

# banned instances
set banned [dict create]
dict for {name state} $frozen {
  set master [lindex $state 0]
  if {$master in $banned_cells} {
    dict lappend banned $master $name
  }
}
set banned_count 0
foreach cell $banned_cells {
  set count 0
  if {[dict exists $banned $cell]} {
    set count [llength [dict get $banned $cell]]
  }
  incr banned_count $count
  puts [format "banned before: %-16s %d" $cell $count]
  if {$count > 0 && ![dict exists $replacements $cell]} {
    error "$count instances of $cell and no replacement for it"
  }
}
puts "banned before: $banned_count"

# timing at the new capacitance
extract_parasitics -for_timing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout

global_route -start_incremental

# replacement
# The smaller cells fit in the banned cells' places, so they keep their
# origin, and only their nets are routed again.
dict for {cell names} $banned {
  set replacement [dict get $replacements $cell]
  foreach name $names {
    # the clock trunk's cells are held from the repairs, and are resized here
    # all the same, in place
    set inst [[ord::get_db_block] findInst $name]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    if {![replace_cell $name $replacement]} {
      error "$name could not take $replacement"
    }
    $inst setDoNotTouch $held
  }
  puts "replaced [llength $names] $cell by $replacement"
}

# repair
# Fillers make way for new cells, and are put back where they still fit.
remove_fillers
repair_design
repair_timing -setup -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
repair_timing -hold -hold_margin $hold_margin -skip_pin_swap -skip_gate_cloning -skip_buffer_removal

# SRAM clock leads on the updated kit
# An SRAM whose lead the update takes out of the window (on the placement
# estimates, less their excess over extraction) is fed again from another
# net of its tree, with the same aim as the clock-tree stage; no cell moves,
# and the nets whose pins change are routed again below.
source flow/sram_feeds.tcl
estimate_parasitics -placement
collect_tree_drivers
set sram_refed 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set sram [$inst getName]
  set buffer [$block findInst "${sram}_clock_buffer"]
  if {$buffer eq "NULL"} {
    error "$sram has no clock buffer"
  }
  set lead [expr {[launch_latency $sram] - [arrival_at $sram/A_CLK]}]
  if {[sram_lead_expected_ok $lead]} continue
  set old_feed [[[$buffer findITerm A] getNet] getName]
  lassign [tune_sram_feed [$inst findITerm A_CLK] $buffer] new_lead feed
  puts [format "SRAM %s fed again: lead %.3f ns from %s, now %.3f ns from %s on the estimates" \
    $sram $lead $old_feed $new_lead [$feed getName]]
  if {![sram_lead_expected_ok $new_lead]} {
    error "no tree net gives $sram a lead in the window"
  }
  incr sram_refed
}
puts "eco: srams_fed_again $sram_refed"

# placement of new and resized cells
# Cells that kept their master are locked, so that legalization moves only
# the new ones and those that repair made larger.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $frozen $name]} continue
  set state [dict get $frozen $name]
  if {[lindex $state 0] eq [[$inst getMaster] getName] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# changes against the frozen layout
set added {}
set moved {}
set resized 0
set changed_boxes [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set box [$inst getBBox]
  set span [list [$box xMin] [$box xMax]]
  if {![dict exists $frozen $name]} {
    lappend added $name
    dict lappend changed_boxes [$box yMin] $span
    continue
  }
  lassign [dict get $frozen $name] master x y orient
  if {$master ne [[$inst getMaster] getName]} {
    incr resized
  }
  if {$master ni $banned_cells && [list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
    lappend moved $name
  }
  if {$master ne [[$inst getMaster] getName] || $name in $moved} {
    dict lappend changed_boxes [$box yMin] $span
  }
}
set removed {}
dict for {name state} $frozen {
  if {[$block findInst $name] eq "NULL"} {
    lappend removed $name
  }
}

# fill
# A filler of the frozen layout returns unless a new, moved or larger cell
# now covers part of it; filler_placement closes the gaps that remain.
set restored 0
foreach filler $frozen_fillers {
  lassign $filler name master x y orient status
  set master [[ord::get_db] findMaster $master]
  set x_end [expr {$x + [$master getWidth]}]
  set free 1
  if {[dict exists $changed_boxes $y]} {
    foreach taken [dict get $changed_boxes $y] {
      if {[lindex $taken 0] < $x_end && [lindex $taken 1] > $x} {
        set free 0
        break
      }
    }
  }
  if {!$free} continue
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus $status
  incr restored
}
filler_placement -prefix ECO_FILLER_ $filler_cells
global_connect
check_placement -verbose
set fillers_added 0
foreach inst [$block getInsts] {
  if {[is_filler $inst] && [string match ECO_FILLER_* [$inst getName]]} {
    incr fillers_added
  }
}

# routing of the touched nets
# A net is routed again if its pins changed, or if one of its cells is new,
# moved or of another master.
set touched_cells [concat $added $moved]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $frozen $name] && [lindex [dict get $frozen $name] 0] ne [[$inst getMaster] getName]} {
    lappend touched_cells $name
  }
}
set touched [dict create]
foreach name $touched_cells {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] 1
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {![dict exists $frozen_nets $name] || [dict get $frozen_nets $name] ne [net_pins $net]} {
    dict set touched $name 1
  }
}
foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $eco_dir/5_1_congestion.rpt
detailed_route -output_drc $eco_dir/5_2_route_drc.rpt -verbose 1
check_antennas -report_file $eco_dir/5_2_antenna.rpt
check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $eco_dir/6_final.odb
write_def $eco_dir/6_final.def
write_verilog $eco_dir/6_final.v
write_verilog -include_pwr_gnd $eco_dir/6_final_power.v
write_sdc $eco_dir/6_final.sdc

# banned cells left
set banned_after 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $banned_cells} {
    incr banned_after
  }
}

# changes
set legal_count [expr {[dict size $frozen] - $banned_count - [llength $removed]}]
set moved_share [expr {100.0 * [llength $moved] / $legal_count}]
set changes [open $eco_dir/eco_changes.txt w]
foreach line [list \
  "banned_before $banned_count" \
  "banned_after $banned_after" \
  "replaced $banned_count" \
  "legal_kept $legal_count" \
  "legal_moved [llength $moved]" \
  [format "legal_moved_pct %.3f" $moved_share] \
  "resized $resized" \
  "cells_added [llength $added]" \
  "cells_removed [llength $removed]" \
  "nets_rerouted [dict size $touched]" \
  "fillers_frozen [llength $frozen_fillers]" \
  "fillers_restored $restored" \
  "fillers_added $fillers_added"] {
  puts $changes $line
  puts "eco: $line"
}
foreach name $moved {
  puts $changes "moved $name"
}
foreach name $added {
  puts $changes "added $name [[[$block findInst $name] getMaster] getName]"
}
close $changes

# reports on extracted wires
extract_parasitics -for_timing
report_worst_slack -max -digits 3 > $eco_dir/6_slack.txt
report_tns -max -digits 3 >> $eco_dir/6_slack.txt
report_worst_slack -min -digits 3 >> $eco_dir/6_slack.txt
report_tns -min -digits 3 >> $eco_dir/6_slack.txt
report_checks -path_delay max -scenes slow -format end -group_path_count 5 >> $eco_dir/6_slack.txt
report_checks -path_delay min -scenes fast -format end -group_path_count 5 >> $eco_dir/6_slack.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $eco_dir/6_limits.txt
report_clock_skew > $eco_dir/6_skew.txt
report_design_area > $eco_dir/6_area.txt
report_cell_usage -verbose > $eco_dir/6_cells.txt

# clock figures at the slow corner, for the clock check
source flow/clock_figures.tcl
write_clock_figures $eco_dir/6_clock.txt

if {$banned_after > 0} {
  error "$banned_after banned instances left"
}
if {$moved_share > $::env(MOVED_PCT_LIMIT)} {
  error [format "%.2f%% of the legal cells moved, over %s%%" $moved_share $::env(MOVED_PCT_LIMIT)]
}

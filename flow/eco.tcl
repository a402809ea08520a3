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

# Tap balance after the resize
# The in-place resize slows the far taps more than the near ones (design
# review, RV-8). On the extracted wires of the frozen layout, with the
# updated kit, each tap's mean register arrival at the slow corner is taken
# from a sample of its registers. Each tap may take one change: a buffer of
# eco_tap_pads put in front of its cell, its cell or the last buffer in front
# of it resized within eco_tap_sizes, or that buffer taken out. The changes
# are chosen together, for the aim that leaves the taps' means nearest each
# other; a tap within eco_tap_window of the aim is left. That is one cell at
# most a tap, before hold repair.
source $::env(SIGNOFF_SDC_DIR)/sdc.tcl
source flow/sram_feeds.tcl
proc tap_registers {tap_net} {
  # register clock pins below a tap, through buffers and gates
  set found {}
  set frontier [list $tap_net]
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        if {[regexp {^sg13g2_(buf|inv)_} [$master getName]] || [$master getName] eq $::env(CLOCK_GATE_CELL)} {
          if {[$master getName] eq $::env(CLOCK_GATE_CELL) && [[$iterm getMTerm] getName] ne "CLK"} continue
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
              lappend next [$out getNet]
            }
          }
        } else {
          lappend found "[$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
    set frontier $next
  }
  return $found
}
proc sample_mean {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [arrival_at $pin]}]
  }
  return [expr {$sum / [llength $pins]}]
}
# the buffer right in front of a tap cell that a tap balance put there, or ""
proc tap_last_pad {tap} {
  global block
  set feed [[[$block findInst $tap] findITerm A] getNet]
  set driver [[$feed getFirstOutput] getInst]
  if {[string match "${tap}_delay*" [$driver getName]] || [string match "${tap}_trim*" [$driver getName]] \
      || [string match "${tap}_eco_pad*" [$driver getName]]} {
    return [$driver getName]
  }
  return ""
}
proc held_resize {name master} {
  global block
  set inst [$block findInst $name]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if {![replace_cell $name $master]} {
    error "$name could not take $master"
  }
  $inst setDoNotTouch $held
}
proc tap_pad {tap master} {
  global block
  set tap_cell [$block findInst $tap]
  set input [$tap_cell findITerm A]
  set feed [$input getNet]
  set name "${tap}_eco_pad"
  set pad [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block "${name}_clk"]
  $net setSigType CLOCK
  set held [$feed isDoNotTouch]
  $feed setDoNotTouch 0
  $tap_cell setDoNotTouch 0
  $input disconnect
  [$pad findITerm A] connect $feed
  [$pad findITerm X] connect $net
  [$pad findITerm VDD] connect [$block findNet VDD]
  [$pad findITerm VSS] connect [$block findNet VSS]
  $input connect $net
  $feed setDoNotTouch $held
  $tap_cell setDoNotTouch 1
  $pad setLocation {*}[$tap_cell getLocation]
  $pad setPlacementStatus PLACED
}
proc tap_remove_last {tap} {
  # the tap cell is fed from the input net of the buffer in front of it
  global block
  set inst [$block findInst [tap_last_pad $tap]]
  set tap_cell [$block findInst $tap]
  set input [$inst findITerm A]
  set feed [$input getNet]
  set out [[$inst findITerm X] getNet]
  set master [[$inst getMaster] getName]
  set location [$inst getLocation]
  set tap_input [$tap_cell findITerm A]
  set held [$feed isDoNotTouch]
  $feed setDoNotTouch 0
  $out setDoNotTouch 0
  $inst setDoNotTouch 0
  $tap_cell setDoNotTouch 0
  $tap_input disconnect
  $input disconnect
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out
  $tap_input connect $feed
  $feed setDoNotTouch $held
  $tap_cell setDoNotTouch 1
  return [list $master $location]
}
proc tap_options {tap late} {
  global block eco_tap_pads eco_tap_sizes
  set options {}
  set last [tap_last_pad $tap]
  if {$late} {
    if {$last ne ""} {
      lappend options [list remove $last]
      set index [lsearch $eco_tap_sizes [[[$block findInst $last] getMaster] getName]]
      if {$index >= 0 && $index + 1 < [llength $eco_tap_sizes]} {
        lappend options [list resize $last [lindex $eco_tap_sizes [expr {$index + 1}]]]
      }
    }
  } else {
    foreach pad $eco_tap_pads {
      lappend options [list pad $tap $pad]
    }
    foreach name [concat [list $tap] [expr {$last ne "" ? [list $last] : {}}]] {
      set index [lsearch $eco_tap_sizes [[[$block findInst $name] getMaster] getName]]
      if {$index > 0} {
        lappend options [list resize $name [lindex $eco_tap_sizes [expr {$index - 1}]]]
      }
    }
  }
  return $options
}
# applies a change and returns the one that takes it back
proc tap_apply {tap option} {
  global block
  lassign $option kind name master
  switch $kind {
    pad {
      tap_pad $tap $master
      return [list remove "${tap}_eco_pad"]
    }
    remove {
      lassign [tap_remove_last $tap] old_master location
      return [list restore $name $old_master]
    }
    restore {
      # a buffer of the old master in front of the tap cell, under its old name
      tap_pad $tap $master
      [$block findInst "${tap}_eco_pad"] rename $name
      [[[$block findInst $name] findITerm X] getNet] rename "${name}_clk"
      return [list remove $name]
    }
    resize {
      set old [[[$block findInst $name] getMaster] getName]
      held_resize $name $master
      return [list resize $name $old]
    }
  }
}
set tap_samples [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^clk_tap_(strip_(west|east)|[0-9]+_[0-9]+)$} [$inst getName]]} continue
  set pins [tap_registers [[$inst findITerm X] getNet]]
  # a tap that feeds only SRAM clock buffers is set by the SRAM leads below
  if {![llength $pins]} continue
  set step [expr {max(1, [llength $pins] / $eco_tap_sample)}]
  set sample {}
  for {set i 0} {$i < [llength $pins]} {incr i $step} {
    lappend sample [lindex $pins $i]
  }
  dict set tap_samples [$inst getName] $sample
}
proc tap_mean_table {} {
  global tap_samples tap_means
  set tap_means [dict create]
  dict for {tap sample} $tap_samples {
    dict set tap_means $tap [sample_mean $sample]
  }
  return [join [lmap {tap mean} $tap_means {format "%s %.3f" $tap $mean}] ", "]
}
# Each tap's means under each change open to it, tried on the timer one at a
# time; then the aim, among the taps' means and the means that their changes
# give, for which the taps' best choices leave the least spread between
# them, the fewest changes breaking a tie.
puts "eco taps after the resize: [tap_mean_table]"
set choices [dict create]
dict for {tap mean} $tap_means {
  set sample [dict get $tap_samples $tap]
  set list [list [list none $mean]]
  foreach late {0 1} {
    foreach option [tap_options $tap $late] {
      set undo [tap_apply $tap $option]
      lappend list [list $option [sample_mean $sample]]
      tap_apply $tap $undo
    }
  }
  dict set choices $tap $list
}
set best_aim ""
foreach aim [lsort -real -unique [concat {*}[lmap {tap list} $choices {lmap choice $list {lindex $choice 1}}]]] {
  set picks [dict create]
  set changes 0
  dict for {tap list} $choices {
    # the choice nearest the aim; no change where that is within the window
    set pick [lindex $list 0]
    if {abs([lindex $pick 1] - $aim) > $eco_tap_window} {
      foreach choice $list {
        if {abs([lindex $choice 1] - $aim) < abs([lindex $pick 1] - $aim) - 0.005} {
          set pick $choice
        }
      }
    }
    if {[lindex $pick 0] ne "none"} {
      incr changes
    }
    dict set picks $tap $pick
  }
  set means [lmap {tap pick} $picks {lindex $pick 1}]
  set spread [expr {[tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means]}]
  if {$best_aim eq "" || $spread < $best_spread - 0.001 || (abs($spread - $best_spread) <= 0.001 && $changes < $best_changes)} {
    set best_aim $aim
    set best_spread $spread
    set best_changes $changes
    set best_picks $picks
  }
}
puts [format "eco tap aim %.3f ns: taps' means within %.3f ns with %d changes" $best_aim $best_spread $best_changes]
set taps_changed 0
dict for {tap pick} $best_picks {
  lassign $pick option mean
  if {$option eq "none"} continue
  tap_apply $tap $option
  incr taps_changed
  puts [format "eco tap %s: %.3f ns, %s, %.3f ns" $tap [dict get $tap_means $tap] $option $mean]
}
puts "eco taps after the balance: [tap_mean_table]"
puts "eco: taps_balanced $taps_changed"

# repair
# Fillers make way for new cells, and are put back where they still fit.
remove_fillers
repair_design -slew_margin $repair_slew_margin
repair_timing -setup -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
repair_timing -hold -hold_margin $eco_hold_margin -skip_pin_swap -skip_gate_cloning -skip_buffer_removal

# SRAM clock leads on the updated kit
# An SRAM whose lead the update takes out of the window (on the placement
# estimates, less their excess over extraction) is fed again from another
# net of its tree, with the same aim as the clock-tree stage; no cell moves,
# and the nets whose pins change are routed again below.
source flow/sram_feeds.tcl
# The fill, timed as grounded metal, raises the extracted leads by up to
# 0.05 ns, so the ECO keeps each lead within 0.95 to 1.05 ns unfilled and
# aims at 1.02 ns.
set sram_lead_window {0.95 1.05}
set sram_clock_lead 1.02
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

# Group balance after the SRAM feeds
# An SRAM fed from another net takes its clock buffer and stub off the old
# net, whose other registers then come earlier: on the layout of the retimed
# record reset, groups on such a net came 0.19 to 0.23 ns ahead of the median
# at sign-off, and the register skew reached 0.36 ns against the aim of 0.30. A group (the
# registers of one leaf driver) whose mean lies more than eco_group_window
# ahead of the median on the timer gets the buffer of eco_group_pads in front
# of its leaf driver that brings it nearest the median. Late groups are left,
# because most are clock gates, which no change here speeds up. The median
# is taken on every eco_group_sample-th register.
set eco_group_sample 10
set eco_group_window 0.09
set eco_group_pads {sg13g2_buf_2 sg13g2_buf_4}
set groups [dict create]
dict for {pin time} [dict get [::clock_arrival::sinks clk] slow] {
  set iterm [sta::sta_to_db_pin $pin]
  if {[[[$iterm getInst] getMaster] isBlock]} continue
  dict lappend groups [[[[$iterm getNet] getFirstOutput] getInst] getName] [get_full_name $pin]
}
set all_pins [concat {*}[dict values $groups]]
set sampled {}
for {set i 0} {$i < [llength $all_pins]} {incr i $eco_group_sample} {
  lappend sampled [arrival_at [lindex $all_pins $i]]
}
set sampled [lsort -real $sampled]
set group_aim [lindex $sampled [expr {[llength $sampled] / 2}]]
proc leaf_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
      return $iterm
    }
  }
  error "[$inst getName] has no clock input A or CLK"
}
proc group_pad {driver master} {
  global block
  set inst [$block findInst $driver]
  set input [leaf_input $inst]
  set feed [$input getNet]
  set name "${driver}_eco_group"
  set pad [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block "${name}_clk"]
  $net setSigType CLOCK
  set held_net [$feed isDoNotTouch]
  set held_inst [$inst isDoNotTouch]
  $feed setDoNotTouch 0
  $inst setDoNotTouch 0
  $input disconnect
  [$pad findITerm A] connect $feed
  [$pad findITerm X] connect $net
  [$pad findITerm VDD] connect [$block findNet VDD]
  [$pad findITerm VSS] connect [$block findNet VSS]
  $input connect $net
  $feed setDoNotTouch $held_net
  $inst setDoNotTouch $held_inst
  $pad setLocation {*}[$inst getLocation]
  $pad setPlacementStatus PLACED
  return $name
}
proc group_unpad {driver name} {
  global block
  set inst [$block findInst $driver]
  set pad [$block findInst $name]
  set input [leaf_input $inst]
  set net [$input getNet]
  set feed [[$pad findITerm A] getNet]
  set held_net [$feed isDoNotTouch]
  set held_inst [$inst isDoNotTouch]
  $feed setDoNotTouch 0
  $inst setDoNotTouch 0
  $input disconnect
  odb::dbInst_destroy $pad
  odb::dbNet_destroy $net
  $input connect $feed
  $feed setDoNotTouch $held_net
  $inst setDoNotTouch $held_inst
}
set groups_padded 0
set earliest {}
dict for {driver group_pins} $groups {
  set mean [sample_mean $group_pins]
  lappend earliest [list $driver [expr {$mean - $group_aim}]]
  if {$group_aim - $mean <= $eco_group_window} continue
  set best ""
  set best_miss [expr {$group_aim - $mean}]
  foreach master $eco_group_pads {
    set name [group_pad $driver $master]
    set miss [expr {abs([sample_mean $group_pins] - $group_aim)}]
    group_unpad $driver $name
    if {$miss < $best_miss - 0.005} {
      set best $master
      set best_miss $miss
    }
  }
  if {$best eq ""} continue
  group_pad $driver $best
  incr groups_padded
  puts [format "eco group %s (%d registers) %+.3f ns from the median, %s in front, now %+.3f ns" \
    $driver [llength $group_pins] [expr {$mean - $group_aim}] $best [expr {[sample_mean $group_pins] - $group_aim}]]
}
puts "eco group aim [format %.3f $group_aim], earliest: [lrange [lsort -real -index 1 $earliest] 0 5]"
puts "eco: groups_padded $groups_padded"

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
set hold_added 0
foreach name $added {
  if {[regexp {^hold[0-9]+$} $name]} {
    incr hold_added
  }
}
set changes [open $eco_dir/eco_changes.txt w]
foreach line [list \
  "taps_balanced $taps_changed" \
  "hold_cells_added $hold_added" \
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

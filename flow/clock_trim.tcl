# Trim of the register clock arrivals on the routed database, on extracted
# wires, then hold repair at both corners
#
# A group is the registers whose clock pins one cell drives, its leaf driver.
# In each round the wires are extracted, and every group whose mean arrival
# at the slow corner lies more than clock_trim_window from the median of all
# registers is moved toward it by the one change, of those open to it, that
# brings its mean nearest the median on the timer: its leaf buffer resized
# within clock_trim_sizes, or a buffer of clock_trim_pads put in front of its
# leaf driver (a clock gate is never resized, and the kit's delay cells are
# not used). A change that brings the group no nearer is taken back. An SRAM
# whose lead over its own registers the changes take out of
# clock_trim_lead_window is fed again from the clock net that brings it
# nearest the lead aim. The new and resized cells are legalized with the rest
# locked, and only the nets that they touch are routed again. The stage stops
# with an error where a round does not narrow the registers' spread. Hold is
# then repaired at both corners, and those cells are counted.
# Specification, section "Release 1.2", derives the window and the steps.

read_db $::env(RESULTS_DIR)/5_2_route.odb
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
set_extraction_rules_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
source $::env(SIGNOFF_SDC_DIR)/sdc.tcl
source flow/sram_feeds.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(RESULTS_DIR)/5_3_trim.txt w]
proc say {text} {
  puts $text
  puts $::report $text
  flush $::report
}

# the clock input of a leaf driver
proc clock_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
      return $iterm
    }
  }
  error "[$inst getName] ([[$inst getMaster] getName]) has no clock input A or CLK"
}

# Register clock arrivals at the slow corner, by the sign-off's procedure:
# the registers' sorted arrivals and the groups by leaf driver, each a list
# of its registers' clock pins.
proc register_arrivals {} {
  global sink_latency
  set times {}
  set groups [dict create]
  set sink_latency [dict create]
  dict for {pin time} [dict get [::clock_arrival::sinks clk] slow] {
    dict set sink_latency [get_full_name $pin] $time
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock]} continue
    lappend times $time
    set driver [[[$iterm getNet] getFirstOutput] getInst]
    dict lappend groups [$driver getName] [get_full_name $pin]
  }
  if {![llength $times]} {
    error "no register on clk"
  }
  return [list [lsort -real $times] $groups]
}
proc median {sorted} {
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}
# The changes are judged on the timer's arrivals (report_arrival), which lie
# a constant offset from the sign-off procedure's: the aim is the median of
# every clock_trim_sample-th register on the timer.
proc timer_median {groups} {
  set pins [concat {*}[dict values $groups]]
  set times {}
  for {set i 0} {$i < [llength $pins]} {incr i $::clock_trim_sample} {
    lappend times [arrival_at [lindex $pins $i]]
  }
  return [median [lsort -real $times]]
}
proc group_mean {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [arrival_at $pin]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# changes and taking them back
proc resize {name master} {
  if {![replace_cell $name $master]} {
    error "$name could not take $master"
  }
}
proc pad_before {driver master} {
  global block
  set inst [$block findInst $driver]
  set input [clock_input $inst]
  set feed [$input getNet]
  set name "${driver}_trim"
  while {[$block findInst $name] ne "NULL"} {
    append name _
  }
  set pad [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block "${name}_clk"]
  $net setSigType CLOCK
  $input disconnect
  [$pad findITerm A] connect $feed
  [$pad findITerm X] connect $net
  [$pad findITerm VDD] connect [$block findNet VDD]
  [$pad findITerm VSS] connect [$block findNet VSS]
  $input connect $net
  $pad setLocation {*}[$inst getLocation]
  $pad setPlacementStatus PLACED
  return $name
}
proc unpad {driver pad_name} {
  global block
  set inst [$block findInst $driver]
  set pad [$block findInst $pad_name]
  set input [clock_input $inst]
  set net [$input getNet]
  set feed [[$pad findITerm A] getNet]
  $input disconnect
  odb::dbInst_destroy $pad
  odb::dbNet_destroy $net
  $input connect $feed
}

# the changes open to a group, each as {kind value}
proc trim_options {driver late} {
  global block clock_trim_sizes clock_trim_pads
  set master [[[$block findInst $driver] getMaster] getName]
  set options {}
  if {[lsearch $clock_trim_sizes $master] >= 0} {
    set index [lsearch $clock_trim_sizes $master]
    # a stronger cell for a late group, a weaker one for an early group
    set other [lindex $clock_trim_sizes [expr {$late ? $index + 1 : $index - 1}]]
    if {$other ne "" && [expr {$late ? $index + 1 : $index - 1}] >= 0} {
      lappend options [list resize $other]
    }
  }
  if {!$late} {
    foreach pad $clock_trim_pads {
      lappend options [list pad $pad]
    }
  }
  return $options
}

# Taps
# The taps were balanced on placement estimates; on extracted wires their
# means differ by up to about 0.15 ns. A tap whose sampled mean lies more than
# clock_trim_tap_window from the median gets the one change, of those open to
# it, that brings its mean nearest: a buffer of clock_trim_tap_pads put in
# front of its tap cell, the last of the buffers in front of it resized or
# taken out.
proc tap_registers {tap_net} {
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
proc with_touch {objects body} {
  # runs body with the dont_touch marks of the objects lifted
  set held {}
  foreach object $objects {
    lappend held [$object isDoNotTouch]
    $object setDoNotTouch 0
  }
  set code [catch {uplevel 1 $body} result]
  foreach object $objects mark $held {
    $object setDoNotTouch $mark
  }
  return -code $code $result
}
# the buffer right in front of a tap cell that the tap balance put there, or ""
proc tap_last_pad {tap} {
  global block
  set feed [[[$block findInst $tap] findITerm A] getNet]
  set driver [[$feed getFirstOutput] getInst]
  if {[string match "${tap}_delay*" [$driver getName]] || [string match "${tap}_trim*" [$driver getName]]} {
    return [$driver getName]
  }
  return ""
}
proc tap_options {tap late} {
  # changes by the tap's name: remove or resize the last pad, or a new pad
  global clock_trim_tap_pads clock_trim_sizes block
  set options {}
  set last [tap_last_pad $tap]
  if {$last ne ""} {
    set master [[[$block findInst $last] getMaster] getName]
    set index [lsearch $clock_trim_sizes $master]
    if {$late} {
      lappend options [list remove $tap]
      if {$index >= 0 && $index + 1 < [llength $clock_trim_sizes]} {
        lappend options [list resize $tap [lindex $clock_trim_sizes [expr {$index + 1}]]]
      }
    } elseif {$index > 0} {
      lappend options [list resize $tap [lindex $clock_trim_sizes [expr {$index - 1}]]]
    }
  }
  if {!$late} {
    foreach pad $clock_trim_tap_pads {
      lappend options [list pad $tap $pad]
    }
  }
  return $options
}
proc tap_apply {option} {
  # applies a change to a tap and returns the one that takes it back
  global block
  lassign $option kind tap value
  if {$kind eq "resize"} {
    set name [tap_last_pad $tap]
    set inst [$block findInst $name]
    set old [[$inst getMaster] getName]
    with_touch [list $inst] { resize $name $value }
    return [list resize $tap $old]
  }
  if {$kind eq "pad"} {
    set inst [$block findInst $tap]
    set feed [[$inst findITerm A] getNet]
    with_touch [list $inst $feed] { pad_before $tap $value }
    return [list remove $tap]
  }
  # remove the last pad: the tap cell is fed from the pad's input net
  set inst [$block findInst [tap_last_pad $tap]]
  set tap_inst [$block findInst $tap]
  set input [$inst findITerm A]
  set feed [$input getNet]
  set out [[$inst findITerm X] getNet]
  set master [[$inst getMaster] getName]
  set tap_input [$tap_inst findITerm A]
  set feed_held [$feed isDoNotTouch]
  $feed setDoNotTouch 0
  $out setDoNotTouch 0
  $inst setDoNotTouch 0
  $tap_inst setDoNotTouch 0
  $tap_input disconnect
  $input disconnect
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out
  $tap_input connect $feed
  $feed setDoNotTouch $feed_held
  $tap_inst setDoNotTouch 1
  return [list pad $tap $master]
}

# SRAM leads against their own registers by the sign-off's arrival
# procedure, as the clock check takes them, from the arrivals of the last
# register_arrivals
proc launch_registers {sram} {
  global launch_cache
  if {![dict exists $launch_cache $sram]} {
    set pins {}
    foreach cell [get_fanin -to [concat [get_pins "$sram/A_DIN*"] [get_pins "$sram/A_ADDR*"]] -startpoints_only -only_cells] {
      set clock_pin [get_pins -quiet "[get_full_name $cell]/CLK"]
      if {[llength $clock_pin]} {
        lappend pins [get_full_name $clock_pin]
      }
    }
    dict set launch_cache $sram $pins
  }
  return [dict get $launch_cache $sram]
}
set launch_cache [dict create]
proc signoff_leads {} {
  global block sink_latency
  set leads {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set sram [$inst getName]
    set sum 0.0
    set count 0
    foreach pin [launch_registers $sram] {
      if {![dict exists $sink_latency $pin]} continue
      set sum [expr {$sum + [dict get $sink_latency $pin]}]
      incr count
    }
    if {!$count} {
      error "no register with an arrival drives $sram"
    }
    dict set leads $sram [expr {$sum / $count - [dict get $sink_latency $sram/A_CLK]}]
  }
  return $leads
}
# SRAM leads against their own registers, on the timer
proc sram_leads {} {
  global block
  set leads {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set sram [$inst getName]
    dict set leads $sram [expr {[launch_latency $sram] - [arrival_at $sram/A_CLK]}]
  }
  return $leads
}

# Feeds an SRAM's clock buffer again: of the clock nets whose arrival lies
# nearest the one that moves the lead to its aim, the one that gives the lead
# nearest the aim on the timer, with its stub to the buffer counted at
# clock_trim_stub_delay ns a micron, since it has no wire until it is routed.
# A net that fed the SRAM before in this stage is not taken again.
proc feed_lead {sram buffer net} {
  global block clock_trim_stub_delay
  set input [$buffer findITerm A]
  set old [$input getNet]
  foreach held_net [list $old $net] {
    dict set held $held_net [$held_net isDoNotTouch]
    $held_net setDoNotTouch 0
  }
  $input disconnect
  $input connect $net
  dict for {held_net mark} $held {
    $held_net setDoNotTouch $mark
  }
  lassign [[$net getFirstOutput] getAvgXY] found x0 y0
  lassign [$input getAvgXY] found x1 y1
  set stub [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double([$block getDbUnitsPerMicron])}]
  return [expr {[launch_latency $sram] - [arrival_at $sram/A_CLK] - $clock_trim_stub_delay * $stub}]
}
proc refeed_sram {sram lead offset} {
  # lead: the sign-off's; offset: the sign-off's lead less the timer's
  global block sram_clock_lead fed_before
  set buffer [$block findInst "${sram}_clock_buffer"]
  set old [[$buffer findITerm A] getNet]
  dict lappend fed_before $sram [$old getName]
  set old_arrival [arrival_at "[[[$old getFirstOutput] getInst] getName]/[[[$old getFirstOutput] getMTerm] getName]"]
  set target [expr {$old_arrival + $lead - $sram_clock_lead}]
  lassign [[[$block findInst $sram] findITerm A_CLK] getAvgXY] found x y
  set best ""
  foreach candidate [feed_candidates $target $::clock_trim_feed_trials $x $y] {
    set net [lindex $candidate 1]
    if {[lsearch [dict get $fed_before $sram] [$net getName]] >= 0} continue
    set trial [expr {[feed_lead $sram $buffer $net] + $offset}]
    if {$best eq "" || abs($trial - $sram_clock_lead) < abs($best_lead - $sram_clock_lead)} {
      set best $net
      set best_lead $trial
    }
  }
  if {$best eq ""} {
    feed_lead $sram $buffer $old
    return [list [$old getName] [$old getName] $lead]
  }
  feed_lead $sram $buffer $best
  return [list [$old getName] [$best getName] $best_lead]
}

# pins of every net, to find the nets that a change touches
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
proc snapshot {} {
  global block before_cells before_nets
  set before_cells [dict create]
  foreach inst [$block getInsts] {
    dict set before_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  set before_nets [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set before_nets [$net getName] [net_pins $net]
  }
}

# Legalizes the new and resized cells with the rest locked and routes again
# the nets whose pins changed or whose cells are new, resized or moved.
proc route_changes {tag} {
  global block before_cells before_nets filler_cells
  set fillers {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
      lappend fillers $inst
    }
  }
  foreach inst $fillers {
    odb::dbInst_destroy $inst
  }
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    # a cell is held where it stands if it is as it was, in master and place
    set state [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[dict exists $before_cells $name] && [dict get $before_cells $name] eq $state \
        && [$inst getPlacementStatus] eq "PLACED"} {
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
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
    set state [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[dict exists $before_cells $name] && [dict get $before_cells $name] eq $state} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] 1
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {![dict exists $before_nets $name] || [dict get $before_nets $name] ne [net_pins $net]} {
      dict set touched $name 1
    }
    # a repair may have taken a net's wires off
    if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      dict set touched $name 1
    }
  }
  foreach name [dict keys $touched] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  say "$tag: [dict size $touched] nets routed again"
  global_route -end_incremental
  detailed_route -output_drc $::env(RESULTS_DIR)/5_3_trim_drc.rpt -verbose 1
  global_route -start_incremental
}

proc spread_text {times} {
  set count [llength $times]
  format "registers %.3f to %.3f ns (spread %.3f), 1%% to 99%% %.3f to %.3f ns, median %.3f ns" \
    [lindex $times 0] [lindex $times end] [expr {[lindex $times end] - [lindex $times 0]}] \
    [lindex $times [expr {int(0.01 * $count)}]] [lindex $times [expr {min($count - 1, int(0.99 * $count))}]] \
    [median $times]
}

global_route -start_incremental
extract_parasitics -for_timing
lassign [register_arrivals] times groups
say "before trim: [spread_text $times]"
set start_spread [expr {[lindex $times end] - [lindex $times 0]}]
set fed_before [dict create]
set trim_cells_added 0
set trim_cells_removed 0
set trim_resized 0
for {set round 1} {$round <= $clock_trim_rounds} {incr round} {
  set spread [expr {[lindex $times end] - [lindex $times 0]}]
  lassign $clock_trim_lead_window low high
  set leads_off 0
  dict for {sram lead} [signoff_leads] {
    if {$lead < $low || $lead > $high} {
      incr leads_off
    }
  }
  set trim_groups [expr {$spread > $clock_trim_spread}]
  if {!$trim_groups && !$leads_off} {
    say [format "round %d: spread %.3f ns within %.3f ns and every SRAM lead within %.2f to %.2f ns, no round made" \
      $round $spread $clock_trim_spread $low $high]
    break
  }
  set aim [timer_median $groups]
  set lead_offsets [dict create]
  set timer_leads [sram_leads]
  dict for {sram lead} [signoff_leads] {
    dict set lead_offsets $sram [expr {$lead - [dict get $timer_leads $sram]}]
  }
  say [format "round %d: median of the sampled registers on the timer %.3f ns" $round $aim]
  snapshot
  set moved 0
  if {$trim_groups} {
    # taps first
    set tap_moved 0
    set tap_names {}
    foreach inst [$block getInsts] {
      if {[regexp {^clk_tap_(strip_(west|east)|[0-9]+_[0-9]+)$} [$inst getName]]} {
        lappend tap_names [$inst getName]
      }
    }
    foreach tap $tap_names {
      set inst [$block findInst $tap]
      set pins [tap_registers [[$inst findITerm X] getNet]]
      # a tap that feeds only SRAM clock buffers is set by the SRAM leads below
      if {![llength $pins]} continue
      set step [expr {max(1, [llength $pins] / $clock_trim_tap_sample)}]
      set sample {}
      for {set i 0} {$i < [llength $pins]} {incr i $step} {
        lappend sample [lindex $pins $i]
      }
      set mean [group_mean $sample]
      set miss [expr {$mean - $aim}]
      if {abs($miss) <= $clock_trim_tap_window} continue
      set best ""
      set best_miss [expr {abs($miss)}]
      foreach option [tap_options $tap [expr {$miss > 0}]] {
        set undo [tap_apply $option]
        set trial_miss [expr {abs([group_mean $sample] - $aim)}]
        tap_apply $undo
        if {$trial_miss < $best_miss - 0.005} {
          set best $option
          set best_miss $trial_miss
        }
      }
      if {$best eq ""} continue
      tap_apply $best
      incr tap_moved
      incr moved
      if {[lindex $best 0] eq "pad"} { incr trim_cells_added }
      if {[lindex $best 0] eq "remove"} { incr trim_cells_removed }
      if {[lindex $best 0] eq "resize"} { incr trim_resized }
      say [format "round %d: tap %s (%d registers) %+.3f ns from the median, %s, now %+.3f ns" \
        $round $tap [llength $pins] $miss $best [expr {[group_mean $sample] - $aim}]]
    }
    say "round $round: $tap_moved taps changed"
    # then the groups
    set out_of_window 0
    set left_late {}
    dict for {driver pins} $groups {
      set mean [group_mean $pins]
      set miss [expr {$mean - $aim}]
      if {abs($miss) <= $clock_trim_window} continue
      incr out_of_window
      set late [expr {$miss > 0}]
      set best ""
      set best_miss [expr {abs($miss)}]
      foreach option [trim_options $driver $late] {
        lassign $option kind value
        if {$kind eq "resize"} {
          set old [[[$block findInst $driver] getMaster] getName]
          resize $driver $value
          set trial_miss [expr {abs([group_mean $pins] - $aim)}]
          resize $driver $old
        } else {
          set pad [pad_before $driver $value]
          set trial_miss [expr {abs([group_mean $pins] - $aim)}]
          unpad $driver $pad
        }
        if {$trial_miss < $best_miss - 0.005} {
          set best $option
          set best_miss $trial_miss
        }
      }
      if {$best eq ""} {
        if {$late} {
          lappend left_late $driver
        }
        continue
      }
      lassign $best kind value
      if {$kind eq "resize"} {
        resize $driver $value
        incr trim_resized
      } else {
        pad_before $driver $value
        incr trim_cells_added
      }
      say [format "round %d: %s (%d registers) %+.3f ns from the median, %s %s, now %+.3f ns" \
        $round $driver [llength $pins] $miss $kind $value [expr {[group_mean $pins] - $aim}]]
      incr moved
    }
    say "round $round: $out_of_window groups outside $clock_trim_window ns of the median, $moved moved; late groups with nothing to change: [llength $left_late]"
  }
  # SRAM feeds
  collect_tree_drivers
  lassign $clock_trim_lead_window low high
  set timer_now [sram_leads]
  dict for {sram lead} $timer_now {
    # the sign-off's lead now: the timer's, with the offset of the round's start
    set offset [dict get $lead_offsets $sram]
    set lead [expr {$lead + $offset}]
    if {$lead >= $low && $lead <= $high} continue
    lassign [refeed_sram $sram $lead $offset] old new new_lead
    say [format "round %d: %s lead %.3f ns, fed from %s in place of %s: %.3f ns before routing, stub counted" \
      $round $sram $lead $new $old $new_lead]
    if {$new ne $old} {
      incr moved
    }
  }
  if {!$moved} {
    say "round $round: nothing left that a change brings nearer, no round made"
    break
  }
  route_changes "round $round"
  extract_parasitics -for_timing
  lassign [register_arrivals] times groups
  set new_spread [expr {[lindex $times end] - [lindex $times 0]}]
  say "after round $round: [spread_text $times]"
  if {$trim_groups && $new_spread >= $spread} {
    close $report
    error [format "trim round %d did not narrow the registers' spread: %.3f ns before, %.3f ns after" \
      $round $spread $new_spread]
  }
  if {!$trim_groups && $new_spread > $clock_trim_spread} {
    close $report
    error [format "trim round %d, made for the SRAM leads, widened the spread to %.3f ns" $round $new_spread]
  }
}
say "trim: $trim_cells_added buffers added, $trim_cells_removed taken out, $trim_resized resized"

# slew, then hold at both corners, on the extracted wires
snapshot
set cells_before [llength [$block getInsts]]
repair_design -slew_margin $repair_slew_margin
set slew_cells [expr {[llength [$block getInsts]] - $cells_before}]
say "trim slew repair: $slew_cells cells added"
repair_timing -hold -hold_margin $hold_margin
set hold_cells [expr {-$slew_cells}]
foreach inst [$block getInsts] {
  if {![dict exists $before_cells [$inst getName]]} {
    incr hold_cells
  }
}
say "trim hold repair: $hold_cells cells added"
route_changes "slew and hold repair"
global_route -end_incremental
# no net may be left without wires
set open_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend open_nets [$net getName]
  }
}
if {[llength $open_nets]} {
  close $report
  error "[llength $open_nets] nets have no wires after the trim, such as [lindex $open_nets 0]"
}
check_antennas -report_file $::env(RESULTS_DIR)/5_3_trim_antenna.rpt
extract_parasitics -for_timing
lassign [register_arrivals] times groups
say "after trim: [spread_text $times]"
dict for {sram lead} [signoff_leads] {
  say [format "after trim: %s lead %.3f ns" $sram $lead]
}
with_output_to_variable setup [list report_worst_slack -max -digits 3]
with_output_to_variable hold [list report_worst_slack -min -digits 3]
say "after trim: [string trim $setup], [string trim $hold]"
say "trim_buffers $trim_cells_added"
say "trim_removed $trim_cells_removed"
say "trim_resized $trim_resized"
say "trim_hold_cells $hold_cells"
close $report

write_db $::env(RESULTS_DIR)/5_3_trim.odb

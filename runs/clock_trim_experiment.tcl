# Experiment, not part of the flow: trim of the register clock arrivals after
# the tree and the tap balance. It was run by sourcing this file in
# flow/clock_tree.tcl right after the line that prints "taps after balance",
# on the flow of commit 77e1f52, and then make final, with trim_lift_once 0
# and 1; runs/clock_trim_routed_experiment.tcl sources it for its procedures
# alone (trim_only_procs). runs/release-1.1-runs.rst, section "Clock tree",
# holds what each run gave.
#
# Trim of the register clock arrivals after the tree and the tap balance
# Groups the registers by the cell that drives their clock pins. A group whose
# mean arrival lies more than clock_trim_window before the median of all
# registers gets clock_trim_buffer cells in front of its driver; a group that
# lies more than the window after it has its driver, or the clock gate above
# it, fed from the net one plain buffer higher, where that net has room under
# the fanout limit. No clock gate is passed by.

set clock_trim_buffer sg13g2_buf_2
set clock_trim_window 0.1
set clock_trim_step 0.1
set clock_trim_fanout 8
set clock_trim_passes 3
# 0: a gate is lifted once for each buffer below it that lies late, which
# gave the figures of the first run in the record; 1: once over all passes
if {![info exists ::trim_lift_once]} {
  set ::trim_lift_once 0
}

proc trim_register_arrivals {} {
  set latency {}
  dict for {pin time} [dict get [::clock_arrival::sinks clk] slow] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock]} continue
    dict set latency $iterm $time
  }
  set times [lsort -real [dict values $latency]]
  set median [lindex $times [expr {[llength $times] / 2}]]
  set groups {}
  dict for {iterm time} $latency {
    set driver [[$iterm getNet] getFirstOutput]
    dict lappend groups [$driver getInst] $time
  }
  return [list $median $groups [lindex $times 0] [lindex $times end]]
}

proc trim_insert_before {inst count} {
  global block
  set input ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
      set input $iterm
    }
  }
  set feed [$input getNet]
  lassign [$inst getLocation] x y
  set master [[ord::get_db] findMaster $::clock_trim_buffer]
  for {set i 1} {$i <= $count} {incr i} {
    set name "[$inst getName]_trim$i"
    while {[$block findInst $name] ne "NULL"} {
      append name _
    }
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block "${name}_clk"]
    $net setSigType CLOCK
    $input disconnect
    [$buffer findITerm A] connect $feed
    [$buffer findITerm X] connect $net
    [$buffer findITerm VDD] connect [$block findNet VDD]
    [$buffer findITerm VSS] connect [$block findNet VSS]
    $input connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set feed $net
  }
}

proc trim_clock_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
      return $iterm
    }
  }
  return ""
}

proc trim_lift {inst} {
  # feed inst, or the clock gate above it, from one plain buffer higher
  global block
  set child $inst
  for {set level 0} {$level < 4} {incr level} {
    set input [trim_clock_input $child]
    if {$input eq ""} { return 0 }
    set net [$input getNet]
    set parent [[$net getFirstOutput] getInst]
    set master [[$parent getMaster] getName]
    if {$master eq $::env(CLOCK_GATE_CELL)} {
      set child $parent
      continue
    }
    if {![regexp {^sg13g2_buf_} $master] || [$parent isDoNotTouch] || [string match "clk_t*" [$parent getName]]} {
      return 0
    }
    if {[info exists ::trim_lifted] && $::trim_lift_once && [dict exists $::trim_lifted $child]} {
      return 0
    }
    set upper [[trim_clock_input $parent] getNet]
    set loads [llength [lsearch -all -not [lmap it [$upper getITerms] {$it isOutputSignal}] 1]]
    if {$loads >= $::clock_trim_fanout || [$upper isDoNotTouch]} {
      return 0
    }
    $input disconnect
    $input connect $upper
    dict set ::trim_lifted $child 1
    # a buffer left with no load goes
    if {[llength [$net getITerms]] == 1} {
      odb::dbInst_destroy $parent
      odb::dbNet_destroy $net
    }
    return 1
  }
  return 0
}

proc trim_pass {pass} {
  lassign [trim_register_arrivals] median groups least greatest
  set added 0
  set lifted 0
  dict for {driver times} $groups {
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    if {$mean < $median - $::clock_trim_window} {
      set count [expr {max(1, int(round(($median - $mean) / $::clock_trim_step)))}]
      trim_insert_before $driver $count
      incr added $count
    } elseif {$mean > $median + $::clock_trim_window} {
      incr lifted [trim_lift $driver]
    }
  }
  puts [format "clock trim pass %d: median %.3f ns, registers %.3f to %.3f ns; %d buffers added, %d drivers lifted" \
    $pass $median $least $greatest $added $lifted]
  detailed_placement
  estimate_parasitics -placement
}

if {![info exists ::trim_only_procs]} {
for {set pass 1} {$pass <= $clock_trim_passes} {incr pass} {
  trim_pass $pass
}
lassign [trim_register_arrivals] median groups least greatest
puts [format "clock trim: median %.3f ns, registers %.3f to %.3f ns" $median $least $greatest]
}

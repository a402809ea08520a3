# Scan chains, stitched by location on the first global placement

read_db $::env(RESULTS_DIR)/3_1_global_place.odb
source flow/setup.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Follows a clock pin back to its port through clock gates, buffers and
# inverters, and gives the port's name.
proc clock_port {iterm} {
  set net [$iterm getNet]
  set inversions 0
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {$inversions % 2} {
        error "[[$iterm getInst] getName] is clocked on the falling edge of [$bterm getName]"
      }
      return [$bterm getName]
    }
    set driver NULL
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq "NULL"} break
    set master [[$driver getMaster] getName]
    if {$master eq $::env(CLOCK_GATE_CELL)} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^sg13g2_(buf|inv)_\d+$} $master -> kind]} {
      if {$kind eq "inv"} {
        incr inversions
      }
      set net [[$driver findITerm A] getNet]
    } else {
      error "clock of [[$iterm getInst] getName] comes from [$driver getName] ($master)"
    }
  }
  error "clock of [[$iterm getInst] getName] reaches no port"
}

# scan flops by clock
set domains [dict create clk {} rec_clk {}]
foreach inst [$block getInsts] {
  if {![regexp {^sg13g2_sdfrbpq?_\d+$} [[$inst getMaster] getName]]} continue
  set clock [clock_port [$inst findITerm CLK]]
  if {![dict exists $domains $clock]} {
    error "[$inst getName] is clocked from $clock, which has no chain"
  }
  dict lappend domains $clock $inst
}
puts "scan flops: [llength [dict get $domains clk]] on clk, [llength [dict get $domains rec_clk]] on rec_clk"

# Orders flops along a serpentine through bins: up and down the 20 um columns
# of each 200 um band, west to east in even bands and back in odd ones. On the
# first placement this gave 192 mm between the clk flops, against about 245 mm
# for 40 um rows across the die.
set band_height [expr {200 * $dbu}]
set column_width [expr {20 * $dbu}]
set die_width [[$block getDieArea] xMax]
proc serpentine {flops} {
  global band_height column_width die_width
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set band [expr {$y / $band_height}]
    if {$band % 2} {
      set x [expr {$die_width - $x}]
    }
    set column [expr {$x / $column_width}]
    set along [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $band $column $along $inst]
  }
  set keyed [lsort -integer -index 2 $keyed]
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  return [lmap item $keyed {lindex $item 3}]
}

# The stages of moco_sync and moco_reset_sync, by the names of their
# instances (u_*_sync), since the netlist is flat.
proc synchronizer {inst} {
  regexp {(^|\.)u_\w+_sync\.[^.]+$} [$inst getName]
}

# A chain never starts or ends on a synchronizer stage. The nearest other flop
# along the chain takes that end's place.
proc clear_ends {chain} {
  foreach end {first last} {
    set positions [lsearch -all [lmap inst $chain {synchronizer $inst}] 0]
    if {![llength $positions]} {
      error "chain of [llength $chain] flops holds only synchronizer stages"
    }
    if {$end eq "first"} {
      set position [lindex $positions 0]
      set chain [linsert [lreplace $chain $position $position] 0 [lindex $chain $position]]
    } else {
      set position [lindex $positions end]
      set chain [concat [lreplace $chain $position $position] [list [lindex $chain $position]]]
    }
  }
  return $chain
}

# chains 0 to 6 share the clk flops evenly, chain 7 takes the rec_clk flops
set clk_flops [serpentine [dict get $domains clk]]
set chains {}
set start 0
for {set index 0} {$index < 7} {incr index} {
  set length [expr {[llength $clk_flops] / 7 + ($index < [llength $clk_flops] % 7)}]
  lappend chains [list clk [clear_ends [lrange $clk_flops $start [expr {$start + $length - 1}]]]]
  incr start $length
}
lappend chains [list rec_clk [clear_ends [serpentine [dict get $domains rec_clk]]]]

# No lockup latches: every chain runs on one clock, through clock gates that
# scan_en holds open, so between neighbours there is only the skew within one
# tree, a hold path that is timed and repaired like any other.
set buffer_master [[ord::get_db] findMaster sg13g2_buf_2]
set listing [open $::env(RESULTS_DIR)/scan_chains.txt w]
set index 0
foreach chain $chains {
  lassign $chain clock flops

  # shift path
  set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
  set wire 0
  set last ""
  foreach inst $flops {
    set test_input [$inst findITerm SCD]
    $test_input disconnect
    $test_input connect $previous
    set previous [[$inst findITerm Q] getNet]
    if {$last ne ""} {
      lassign [$inst getLocation] x y
      lassign [$last getLocation] last_x last_y
      incr wire [expr {abs($x - $last_x) + abs($y - $last_y)}]
    }
    set last $inst
  }

  # Synthesis tied scan_out low through a buffer. The tie cell and the cells
  # between it and the port go, as long as they drive nothing else.
  set port_net [[$block findBTerm "scan_out\[$index\]"] getNet]
  set net $port_net
  while {$net ne "NULL"} {
    set driver NULL
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq "NULL" || ($net ne $port_net && [llength [$net getITerms]] > 1)} break
    set next NULL
    foreach pin [$driver getITerms] {
      if {![$pin isInputSignal]} continue
      if {$next ne "NULL"} {
        error "scan_out\[$index\] is driven by [$driver getName], not by a constant"
      }
      set next [$pin getNet]
    }
    odb::dbInst_destroy $driver
    if {$net ne $port_net} {
      odb::dbNet_destroy $net
    }
    set net $next
  }

  # A buffer beside the last flop drives the port, so that the long wire to
  # the scan pins hangs on the buffer rather than on the flop's own net.
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
  lassign [$last getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  foreach supply {VDD VSS} {
    [$buffer findITerm $supply] connect [[$last findITerm $supply] getNet]
  }
  [$buffer findITerm A] connect $previous
  [$buffer findITerm X] connect $port_net

  puts "chain $index: $clock, [llength $flops] flops, [format %.1f [expr {$wire / double($dbu) / 1000}]] mm between flops"
  puts $listing "chain $index $clock [llength $flops]"
  foreach inst $flops {
    puts $listing "  [string map {\\ {}} [$inst getName]]"
  }
  incr index
}
close $listing

write_db $::env(RESULTS_DIR)/3_2_scan.odb
write_def $::env(RESULTS_DIR)/3_2_scan.def
write_verilog $::env(RESULTS_DIR)/3_2_scan.v

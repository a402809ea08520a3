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

# clk trunk
# A trunk of clock_trunk_buffer cells carries clk from the west pin along the
# blank strip at mid-height to the die's centre, and from there as an H, of
# equal lengths to each end, to one tap at the middle of each of the
# clock_tap_columns x clock_tap_rows regions of the die. Each register and
# clock gate on clk joins the tap of its region, and the tree builder builds
# the tree from each tap to its sinks, and below the gates that the RTL
# instantiates. The trunk's nets keep to clock_trunk_layers under a rule of
# double spacing. Geometry and cells are derived in the specification,
# section "Release 1.1", "Clock trunk".
set clk_net [$block findNet clk]
set trunk_master [[ord::get_db] findMaster $clock_trunk_buffer]
set trunk_cells {}
set trunk_nets {}
proc snap_to_row {x y} {
  global block dbu
  # the row whose span holds x and whose centre lies nearest y
  set best ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$x < [$box xMin] / double($dbu) || $x > [$box xMax] / double($dbu) - 5.0} continue
    set distance [expr {abs(([$box yMin] + [$box yMax]) / 2.0 / $dbu - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $row
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error [format "no row holds a trunk cell at x %.1f um" $x]
  }
  set box [$best getBBox]
  return [list [expr {round($x * $dbu)}] [$box yMin] [$best getOrient]]
}
proc trunk_cell {name input_net x y} {
  global block trunk_master trunk_cells trunk_nets
  set inst [odb::dbInst_create $block $trunk_master $name]
  set net [odb::dbNet_create $block "${name}_clk"]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm X] connect $net
  [$inst findITerm VDD] connect [$block findNet VDD]
  [$inst findITerm VSS] connect [$block findNet VSS]
  lassign [snap_to_row $x $y] ix iy orient
  $inst setOrient $orient
  $inst setLocation $ix $iy
  $inst setPlacementStatus PLACED
  lappend trunk_cells $inst
  lappend trunk_nets $net
  return $net
}

set die_box [$block getDieArea]
set die_w [expr {[$die_box xMax] / double($dbu)}]
set die_h [expr {[$die_box yMax] / double($dbu)}]
set clk_pin_y [expr {[lindex [[lindex [$clk_net getBTerms] 0] getFirstPinLocation] 2] / double($dbu)}]
set centre_x [expr {$die_w / 2.0}]
# the middle of the blank strip between the second and third macro bands
set strip_y $clock_trunk_y
# west pin to the centre, in clock_trunk_spans equal runs
set net $clk_net
set run [expr {$centre_x / $clock_trunk_spans}]
set net [trunk_cell clk_trunk_root $net $clock_trunk_root_x $clk_pin_y]
for {set i 1} {$i < $clock_trunk_spans} {incr i} {
  set net [trunk_cell clk_trunk_west_$i $net [expr {$i * $run}] $strip_y]
}
set centre [trunk_cell clk_trunk_centre $net $centre_x $strip_y]
# The H: an arm to the middle of each half of the die along the strip, a
# branch from there to the middle of each row of regions, and then halves of
# the row's columns, to a tap at the middle of each region.
set region_w [expr {$die_w / $clock_tap_columns}]
set region_h [expr {$die_h / $clock_tap_rows}]
set taps {}
proc halves {name input first last row y} {
  global region_w taps
  if {$last - $first == 1} {
    dict set taps [list $first $row] [trunk_cell clk_tap_${first}_$row $input [expr {($first + 0.5) * $region_w}] $y]
    return
  }
  set middle [expr {($first + $last) / 2}]
  foreach {from to} [list $first $middle $middle $last] {
    set x [expr {($from + $to) / 2.0 * $region_w}]
    set node [trunk_cell ${name}_$from $input $x $y]
    halves ${name}_$from $node $from $to $row $y
  }
}
set half_columns [expr {$clock_tap_columns / 2}]
set strip_taps {}
foreach side {west east} first [list 0 $half_columns] {
  set arm_x [expr {($first + $half_columns / 2.0) * $region_w}]
  set arm [trunk_cell clk_trunk_$side $centre $arm_x $strip_y]
  # The blank strip between the macros of a column is walled off from both
  # channels by the macros, so its sinks get a tap of their own on the strip,
  # as many cells from the pin as the other taps.
  set strip_net $arm
  for {set level 1} {$level < $clock_tap_levels_below_arm} {incr level} {
    set strip_net [trunk_cell clk_trunk_${side}_strip_$level $strip_net $arm_x $strip_y]
  }
  dict set strip_taps $side [trunk_cell clk_tap_strip_$side $strip_net $arm_x $strip_y]
  for {set row 0} {$row < $clock_tap_rows} {incr row} {
    set y [expr {($row + 0.5) * $region_h}]
    set branch [trunk_cell clk_trunk_${side}_$row $arm $arm_x $y]
    halves clk_trunk_${side}_$row $branch $first [expr {$first + $half_columns}] $row $y
  }
}
if {[dict size $taps] != $clock_tap_columns * $clock_tap_rows} {
  error "the H gives [dict size $taps] taps, not $clock_tap_columns x $clock_tap_rows"
}
# the tap nets are the tree builder's; the trunk's own nets are the others
set tap_nets [concat [dict values $taps] [dict values $strip_taps]]
set trunk_only {}
foreach net $trunk_nets {
  if {[lsearch $tap_nets $net] < 0} {
    lappend trunk_only $net
  }
}

# the blank strip between the macro bands, and the macro columns
set strip_ly 1e9
set strip_uy -1e9
set strip_west_lx 1e9
set strip_west_ux -1e9
set strip_east_lx 1e9
set strip_east_ux -1e9
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set lx [expr {[$box xMin] / double($dbu)}]
  set ux [expr {[$box xMax] / double($dbu)}]
  set ly [expr {[$box yMin] / double($dbu)}]
  set uy [expr {[$box yMax] / double($dbu)}]
  # the macros just below and above the strip
  if {$uy <= $strip_y && $uy > $strip_uy - 1e9 && $uy > [expr {$strip_y - 100}]} {
    set strip_ly [expr {min($strip_ly, $uy)}]
  }
  if {$ly >= $strip_y && $ly < [expr {$strip_y + 100}]} {
    set strip_uy [expr {max($strip_uy, $ly)}]
  }
  if {$ux <= $centre_x} {
    set strip_west_lx [expr {min($strip_west_lx, $lx)}]
    set strip_west_ux [expr {max($strip_west_ux, $ux)}]
  } else {
    set strip_east_lx [expr {min($strip_east_lx, $lx)}]
    set strip_east_ux [expr {max($strip_east_ux, $ux)}]
  }
}
puts [format "blank strip: y %.1f to %.1f, west column x %.1f to %.1f, east column x %.1f to %.1f" \
  $strip_ly $strip_uy $strip_west_lx $strip_west_ux $strip_east_lx $strip_east_ux]
if {$strip_ly >= $strip_uy} {
  error "no blank strip found around y $strip_y"
}

# the tap of a point: its region's, or the strip's between a column's macros
proc tap_at {x y} {
  global region_w region_h taps strip_taps clock_tap_columns clock_tap_rows
  global strip_west_lx strip_west_ux strip_east_lx strip_east_ux strip_ly strip_uy
  set column [expr {min($clock_tap_columns - 1, int($x / $region_w))}]
  set row [expr {min($clock_tap_rows - 1, int($y / $region_h))}]
  set tap [dict get $taps [list $column $row]]
  foreach {side lx ux} [list west $strip_west_lx $strip_west_ux east $strip_east_lx $strip_east_ux] {
    if {$x > $lx && $x < $ux && $y > $strip_ly && $y < $strip_uy} {
      set tap [dict get $strip_taps $side]
    }
  }
  return $tap
}
proc inst_centre {inst} {
  global dbu
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}
proc new_cell {master name} {
  global block
  set inst [odb::dbInst_create $block $master $name]
  [$inst findITerm VDD] connect [$block findNet VDD]
  [$inst findITerm VSS] connect [$block findNet VSS]
  return $inst
}

# Clock gates
# The tree builder builds the branch behind each clock gate, with the gate's
# registers as its sinks, and balances it against the rest of its tap's tree.
# A gate's registers are split by tap region, and then in two along the
# longer side of their box until each group has at most
# clock_gate_max_registers registers within clock_gate_max_spread um
# (half-perimeter), so that no branch crosses a region and none is deeper
# than a leaf buffer below a buffer below the gate. Each group after the
# first gets a copy of the gate, taking the same clock, enable and scan
# enable; every gate stands at the middle of its registers. The sign-off's
# proof of the final netlist against the synthesized one covers each copy,
# since it matches every register's clock.
proc split_groups {loads limit reach} {
  # loads: {x y iterm} in um
  set xs [lmap load $loads {lindex $load 0}]
  set ys [lmap load $loads {lindex $load 1}]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $loads] <= $limit && $dx + $dy <= $reach} {
    return [list $loads]
  }
  set sorted [lsort -real -index [expr {$dx >= $dy ? 0 : 1}] $loads]
  set first [expr {[llength $loads] / 2}]
  return [concat [split_groups [lrange $sorted 0 [expr {$first - 1}]] $limit $reach] \
                 [split_groups [lrange $sorted $first end] $limit $reach]]
}
set gate_copies 0
set gate_nets {}
set gates [lsearch -all -inline -exact -index 1 [lmap inst [$block getInsts] {list $inst [[$inst getMaster] getName]}] $::env(CLOCK_GATE_CELL)]
foreach entry $gates {
  set gate [lindex $entry 0]
  set out [[$gate findITerm GCLK] getNet]
  set by_tap [dict create]
  foreach iterm [$out getITerms] {
    if {[$iterm getInst] eq $gate} continue
    lassign [inst_centre [$iterm getInst]] x y
    dict lappend by_tap [tap_at $x $y] [list $x $y $iterm]
  }
  set groups {}
  dict for {tap loads} $by_tap {
    lappend groups {*}[split_groups $loads $clock_gate_max_registers $clock_gate_max_spread]
  }
  set clock_in [[$gate findITerm CLK] getNet]
  set enable [[$gate findITerm GATE] getNet]
  set test [[$gate findITerm SCE] getNet]
  set number 0
  foreach group $groups {
    set loads [lmap load $group {lindex $load 2}]
    if {$number == 0} {
      set this $gate
      set this_net $out
    } else {
      set this [new_cell [$gate getMaster] "[$gate getName]_copy$number"]
      set this_net [odb::dbNet_create $block "[$out getName]_copy$number"]
      [$this findITerm CLK] connect $clock_in
      [$this findITerm GATE] connect $enable
      [$this findITerm SCE] connect $test
      [$this findITerm GCLK] connect $this_net
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $this_net
      }
      incr gate_copies
    }
    incr number
    $this_net setSigType CLOCK
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $loads {
      lassign [inst_centre [$iterm getInst]] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    $this setLocation [expr {round($sum_x / [llength $loads] * $dbu)}] [expr {round($sum_y / [llength $loads] * $dbu)}]
    $this setPlacementStatus PLACED
    lappend gate_nets $this_net
  }
}
puts "clock gates: [llength $gates] with $gate_copies copies, at most $clock_gate_max_registers registers a gate"

# registers and gates to the tap of their region
set moved 0
foreach iterm [$clk_net getITerms] {
  set inst [$iterm getInst]
  if {[lsearch $trunk_cells $inst] >= 0} continue
  if {[[$inst getMaster] isBlock]} {
    error "[$inst getName] is still on clk"
  }
  set tap [tap_at {*}[inst_centre $inst]]
  $iterm disconnect
  $iterm connect $tap
  incr moved
}
puts "clk trunk: [llength $trunk_cells] cells of $clock_trunk_buffer, [dict size $taps] taps, $moved sinks moved to the taps"
if {[llength [$clk_net getITerms]] != 1} {
  error "clk still reaches [expr {[llength [$clk_net getITerms]] - 1}] pins besides the trunk's root"
}
detailed_placement
foreach inst $trunk_cells {
  $inst setPlacementStatus LOCKED
}
set_dont_touch $trunk_cells
create_ndr -name clock_trunk -spacing $clock_trunk_spacing
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
set_net_routing -layers $clock_trunk_layers [get_nets [lmap net $trunk_nets {$net getName}]]
set_dont_touch [get_nets [lmap net $trunk_only {$net getName}]]

# trees
# In two passes, of buffers of drive 2 or more. The first builds the branch
# behind each clock gate, with the gate's registers as its sinks. The second
# builds the trees from each tap and from rec_clk; the tree builder counts
# the time behind each gate's clock pin, so that the tap's tree balances the
# registers behind the gates against the others, and not the gates' pins.
# The kit's fanout limit of 8 holds on clock nets too.
# The tree builder sizes its cells by load beyond -buf_list; the cells that
# clock_tree_barred names are barred while it builds (drive 16, banned by the
# kit update, and drive 1).
proc build_trees {nets} {
  global clock_tree_buffers clock_max_slew clock_cluster_size clock_buffer_distance clock_max_skew
  global clock_tree_barred
  set_dont_use $clock_tree_barred
  clock_tree_synthesis -clk_nets $nets -buf_list $clock_tree_buffers -no_inverters \
    -max_slew $clock_max_slew -sink_clustering_size $clock_cluster_size \
    -distance_between_buffers $clock_buffer_distance \
    -max_skew $clock_max_skew -no_gate_clones -no_tree_balance
  unset_dont_use $clock_tree_barred
  set_dont_use $::env(DONT_USE_CELLS)
}
# Gates behind other gates: a gate's nesting level is 0 if no gate lies
# behind it, else one more than the deepest gate that it drives. The branches
# are built from level 0 up, so that each branch is built with the time
# behind the gates that it drives already standing.
proc gate_level {net} {
  global gate_level_of
  if {[dict exists $gate_level_of [$net getName]]} {
    return [dict get $gate_level_of [$net getName]]
  }
  set level 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[[[$iterm getInst] getMaster] getName] eq $::env(CLOCK_GATE_CELL)} {
      set inner [[[$iterm getInst] findITerm GCLK] getNet]
      set level [expr {max($level, [gate_level $inner] + 1)}]
    }
  }
  dict set gate_level_of [$net getName] $level
  return $level
}
set gate_level_of [dict create]
set by_level [dict create]
foreach net $gate_nets {
  dict lappend by_level [gate_level $net] $net
}

# A gate's direct load
# The kit's only gate, of drive 1, keeps the sign-off's 150 ps clock edge up
# to about clock_gate_max_load fF (specification, section "Release 1.2").
# Before its branch is built, a gate whose direct load, with its wire's
# capacitance raised by clock_gate_wire_factor for the kit update, is above
# that gets one buffer of clock_gate_leaf_buffer at the middle of its loads,
# which drives what the gate drove; the branch is built from that buffer,
# which is the group's leaf driver where it drives the registers itself.
# Once the trees stand, no gate may drive more.
proc net_load {net_name} {
  # pin and wire capacitance of a net at the slow corner, in fF
  with_output_to_variable text [list report_net -digits 5 $net_name]
  if {![regexp {Pin capacitance:\s*([0-9.]+(?:[eE][-+]?[0-9]+)?)(?:-([0-9.]+(?:[eE][-+]?[0-9]+)?))?} $text -> pin_low pin_high] \
      || ![regexp {Wire capacitance:\s*([0-9.]+(?:[eE][-+]?[0-9]+)?)(?:-([0-9.]+(?:[eE][-+]?[0-9]+)?))?} $text -> wire_low wire_high]} {
    error "report_net gave no capacitance for $net_name:\n$text"
  }
  if {$pin_high eq ""} { set pin_high $pin_low }
  if {$wire_high eq ""} { set wire_high $wire_low }
  # report_net gives picofarads
  list [expr {$pin_high * 1000.0}] [expr {$wire_high * 1000.0}]
}
set leaf_master [[ord::get_db] findMaster $clock_gate_leaf_buffer]
set gate_leaf_buffers 0
set gate_loads {}
proc bound_gate_loads {nets} {
  # returns the nets to build the branches on: the gate's, or its buffer's
  global block dbu leaf_master gate_leaf_buffers gate_loads clock_gate_max_load clock_gate_wire_factor
  set roots {}
  foreach net $nets {
    lassign [net_load [$net getName]] pins wire
    set load [expr {$pins + $clock_gate_wire_factor * $wire}]
    lappend gate_loads $load
    if {$load <= $clock_gate_max_load} {
      lappend roots $net
      continue
    }
    set driver [[$net getFirstOutput] getInst]
    set loads {}
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      lappend loads $iterm
      lassign [inst_centre [$iterm getInst]] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set buffer [new_cell $leaf_master "[$driver getName]_leaf"]
    set leaf_net [odb::dbNet_create $block "[$net getName]_leaf"]
    $leaf_net setSigType CLOCK
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $leaf_net
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $leaf_net
    $buffer setLocation [expr {round($sum_x / [llength $loads] * $dbu)}] [expr {round($sum_y / [llength $loads] * $dbu)}]
    $buffer setPlacementStatus PLACED
    incr gate_leaf_buffers
    lappend roots $leaf_net
  }
  return $roots
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
foreach level [lsort -integer [dict keys $by_level]] {
  set nets [dict get $by_level $level]
  set roots [bound_gate_loads $nets]
  detailed_placement
  estimate_parasitics -placement
  puts "clock gates at nesting level $level: [llength $nets]"
  build_trees [lmap net $roots {$net getName}]
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
}
set gate_loads [lsort -real $gate_loads]
puts [format "clock gates' direct loads before the trees: %.1f to %.1f fF; %d over %.1f fF drive a leaf buffer of %s" \
  [lindex $gate_loads 0] [lindex $gate_loads end] $gate_leaf_buffers $clock_gate_max_load $clock_gate_leaf_buffer]
# the load that each gate drives itself once the trees stand
set gate_loads {}
foreach net $gate_nets {
  lassign [net_load [$net getName]] pins wire
  set load [expr {$pins + $clock_gate_wire_factor * $wire}]
  lappend gate_loads $load
  if {$load > $clock_gate_max_load} {
    error [format "clock gate %s drives %.1f fF once the trees stand, over %.1f fF" \
      [[[$net getFirstOutput] getInst] getName] $load $clock_gate_max_load]
  }
}
set gate_loads [lsort -real $gate_loads]
puts [format "clock gates' direct loads with the trees: %.1f to %.1f fF" [lindex $gate_loads 0] [lindex $gate_loads end]]

build_trees [concat [lmap net $tap_nets {$net getName}] rec_clk]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Balance between the taps
# The tree builder balances each tap's tree alone, so the taps' registers
# arrive at different times. Each tap whose registers arrive on the mean
# earlier than the latest tap's get buffers of clock_balance_buffer in front
# of the tap cell, beside it, as many as make up the difference.
set ::clock_tree_built 1
source $::env(SIGNOFF_SDC_DIR)/sdc.tcl
proc tap_sinks {tap_net} {
  # register and macro clock pins below a tap, through buffers and gates
  set found {}
  set frontier [list $tap_net]
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_(buf|inv)_} $master] || $master eq $::env(CLOCK_GATE_CELL)} {
          if {$master eq $::env(CLOCK_GATE_CELL) && [[$iterm getMTerm] getName] ne "CLK"} continue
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
proc tap_means {} {
  global tap_nets
  set latency {}
  dict for {pin time} [dict get [::clock_arrival::sinks clk] slow] {
    set iterm [sta::sta_to_db_pin $pin]
    dict set latency "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $time
  }
  set means {}
  foreach net $tap_nets {
    set sum 0.0
    set count 0
    foreach pin [tap_sinks $net] {
      if {![dict exists $latency $pin]} continue
      set sum [expr {$sum + [dict get $latency $pin]}]
      incr count
    }
    if {$count} {
      dict set means $net [expr {$sum / $count}]
    }
  }
  return $means
}
proc pad_tap {tap_net count} {
  # count buffers between the tap cell and the trunk net that feeds it
  global block
  set tap_cell ""
  foreach iterm [$tap_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set tap_cell [$iterm getInst]
    }
  }
  $tap_cell setDoNotTouch 0
  set input [$tap_cell findITerm A]
  set feed [$input getNet]
  lassign [$tap_cell getLocation] x y
  set master [[ord::get_db] findMaster $::clock_balance_buffer]
  for {set i 1} {$i <= $count} {incr i} {
    set name "[$tap_cell getName]_delay$i"
    while {[$block findInst $name] ne "NULL"} {
      append name _
    }
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block "${name}_clk"]
    $net setSigType CLOCK
    set held [$feed isDoNotTouch]
    $feed setDoNotTouch 0
    $input disconnect
    [$buffer findITerm A] connect $feed
    $feed setDoNotTouch $held
    [$buffer findITerm X] connect $net
    [$buffer findITerm VDD] connect [$block findNet VDD]
    [$buffer findITerm VSS] connect [$block findNet VSS]
    $input connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set feed $net
  }
  $tap_cell setDoNotTouch 1
}
set means [tap_means]
set latest [tcl::mathfunc::max {*}[dict values $means]]
puts [format "taps before balance: %s" [join [lmap {net mean} $means {format "%s %.3f" [$net getName] $mean}] ", "]]
# one buffer's delay, as measured on the earliest tap
set earliest [lindex [lsort -real -stride 2 -index 1 $means] 0]
pad_tap $earliest 1
detailed_placement
estimate_parasitics -placement
set step [expr {[dict get [tap_means] $earliest] - [dict get $means $earliest]}]
puts [format "one %s before a tap adds %.3f ns" $clock_balance_buffer $step]
if {$step <= 0.0} {
  error "a balance buffer added no delay"
}
dict set means $earliest [expr {[dict get $means $earliest] + $step}]
dict for {net mean} $means {
  set count [expr {int(round(($latest - $mean) / $step))}]
  if {$count > 0} {
    pad_tap $net $count
  }
}
detailed_placement
estimate_parasitics -placement
set means [tap_means]
puts [format "taps after balance: %s" [join [lmap {net mean} $means {format "%s %.3f" [$net getName] $mean}] ", "]]
write_db $::env(RESULTS_DIR)/4_1_cts.odb

# register latency at the slow corner
set ::clock_tree_built 1
source $::env(SIGNOFF_SDC_DIR)/sdc.tcl
set register_latency [mean_clock_arrival clk slow]
puts [format "clk register latency at the slow corner: %.3f ns" $register_latency]

# early branches
# Each SRAM's clock pin gets a buffer of its own beside it, fed from the tree
# net whose arrival gives that SRAM its lead over the registers that drive
# its A_DIN and A_ADDR pins: the lead is measured against those registers, so
# that hold into the SRAM keeps its margin (flow/sram_feeds.tcl).
source flow/sram_feeds.tcl
collect_tree_drivers

set sram_buffers {}
foreach pin $sram_clock_pins {
  set sram [[$pin getInst] getName]
  set net [odb::dbNet_create $block "${sram}_clk"]
  $net setSigType CLOCK
  $pin connect $net
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $sram_clock_buffer] "${sram}_clock_buffer"]
  [$buffer findITerm X] connect $net
  [$buffer findITerm VDD] connect [$block findNet VDD]
  [$buffer findITerm VSS] connect [$block findNet VSS]
  lassign [$pin getAvgXY] found x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend sram_buffers $buffer
}
detailed_placement
estimate_parasitics -placement

foreach pin $sram_clock_pins buffer $sram_buffers {
  set sram [[$pin getInst] getName]
  lassign [tune_sram_feed $pin $buffer] lead best
  puts [format "%s/A_CLK: lead %.3f ns on placement estimates, fed from %s" $sram $lead [$best getName]]
  if {![sram_lead_expected_ok $lead]} {
    lassign $sram_lead_window low high
    error [format "the clock lead of %s, %.3f ns less the estimate's %.3f ns, is outside %.2f to %.2f ns" \
      $sram $lead $sram_lead_estimate_bias $low $high]
  }
}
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

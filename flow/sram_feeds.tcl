# SRAM clock feeds: each SRAM's clock pin has a buffer of its own beside it,
# fed from the tree net whose arrival gives that SRAM its lead over the
# registers that drive its A_DIN and A_ADDR pins. Sourced by the clock-tree
# stage, which places the buffers and feeds them, and by the ECO, which feeds
# again any SRAM whose lead the kit update takes out of the window. Reads
# sram_clock_lead, sram_lead_window, sram_lead_estimate_bias,
# sram_buffer_estimate and sram_feed_trials from flow/settings.tcl.

proc arrival_at {pin_name} {
  with_output_to_variable text [list report_arrival -scene slow -digits 6 [get_pins $pin_name]]
  if {[regexp {\(clk \^\) r -?[0-9][0-9.eE+-]*:(-?[0-9][0-9.eE+-]*)} $text -> late]} {
    return $late
  }
  error "no rising arrival of clk at $pin_name"
}

# Clock drivers that may feed an SRAM, with their place and arrival: the
# trunk's nodes and tap nets as well as the trees below the taps, so that a
# feed can give the lead against registers at the insertion aim
# (specification, section "Release 1.2"). A trunk net takes the feed within
# the kit's fanout limit of 8.
proc collect_tree_drivers {} {
  global tree_drivers
  set block [ord::get_db_block]
  set tree_drivers {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || ![regexp {^sg13g2_(buf|inv)_} [$master getName] -> kind]} continue
    # an SRAM's own clock buffer feeds no other SRAM
    if {[string match "*_clock_buffer" [$inst getName]]} continue
    set output_name [dict get {buf X inv Y} $kind]
    set output [$inst findITerm $output_name]
    set net [$output getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    # a driver behind an odd number of inverters has no rising arrival
    if {[catch {arrival_at "[$inst getName]/$output_name"} arrival]} continue
    lassign [$output getAvgXY] found x y
    lappend tree_drivers [list $net $x $y $arrival]
  }
}


# mean clock arrival of the registers that drive an SRAM's data and address
proc launch_latency {sram} {
  set pins [concat [get_pins -quiet "$sram/A_DIN*"] [get_pins -quiet "$sram/A_ADDR*"]]
  if {![llength $pins]} {
    error "$sram has no A_DIN or A_ADDR pins"
  }
  set sum 0.0
  set count 0
  foreach cell [get_fanin -to $pins -startpoints_only -only_cells] {
    if {[get_full_name $cell] eq ""} continue
    set clock_pin [get_pins -quiet "[get_full_name $cell]/CLK"]
    if {![llength $clock_pin]} continue
    set sum [expr {$sum + [arrival_at [get_full_name $clock_pin]]}]
    incr count
  }
  if {!$count} {
    error "no register drives the data or address of $sram"
  }
  return [expr {$sum / $count}]
}

# Tree nets by cost for a given arrival, near a point: a picosecond off the
# arrival counts as five microns of stub.
proc feed_candidates {target count x0 y0} {
  global tree_drivers
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set ranked {}
  foreach candidate $tree_drivers {
    lassign $candidate net x y arrival
    # a net that already has the kit's most loads, 8, takes no feed
    if {[llength [$net getITerms]] - 1 >= 8} continue
    set cost [expr {5000.0 * abs($arrival - $target) + (abs($x - $x0) + abs($y - $y0)) / double($dbu)}]
    lappend ranked [list $cost $net $arrival]
  }
  lrange [lsort -real -index 0 $ranked] 0 [expr {$count - 1}]
}
proc feed_buffer {buffer net} {
  set input [$buffer findITerm A]
  if {[$input getNet] ne "NULL"} {
    set old [$input getNet]
    set held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $input disconnect
    $old setDoNotTouch $held
  }
  # a trunk net is held from repairs, and takes the buffer all the same
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $input connect $net
  $net setDoNotTouch $held
  estimate_parasitics -placement
}

# Feeds an SRAM's clock buffer from the tree net that gives the SRAM the
# lead aim on the placement estimates, raised by the estimates' known excess
# over extraction, trying the best few candidates. Returns the lead on the
# estimates and the feed's net.
proc tune_sram_feed {pin buffer} {
  global sram_clock_lead sram_lead_estimate_bias sram_buffer_estimate sram_feed_trials
  set sram [[$pin getInst] getName]
  set launch [launch_latency $sram]
  set target [expr {$launch - $sram_clock_lead - $sram_lead_estimate_bias}]
  lassign [$pin getAvgXY] found x y
  set best ""
  foreach candidate [feed_candidates [expr {$target - $sram_buffer_estimate}] $sram_feed_trials $x $y] {
    lassign $candidate cost net arrival
    feed_buffer $buffer $net
    # a feed through which no rising edge of clk is timed is passed over
    if {[catch {arrival_at $sram/A_CLK} arrival]} continue
    set miss [expr {$arrival - $target}]
    if {$best eq "" || abs($miss) < $best_miss} {
      set best $net
      set best_miss [expr {abs($miss)}]
    }
  }
  if {$best eq ""} {
    error "no candidate net times a rising edge of clk at $sram/A_CLK"
  }
  feed_buffer $buffer $best
  return [list [expr {$launch - [arrival_at $sram/A_CLK]}] $best]
}

# the lead that the routed layout is expected to give lies in the window
proc sram_lead_expected_ok {lead} {
  global sram_lead_estimate_bias sram_lead_window
  lassign $sram_lead_window low high
  set expected [expr {$lead - $sram_lead_estimate_bias}]
  return [expr {$expected >= $low && $expected <= $high}]
}

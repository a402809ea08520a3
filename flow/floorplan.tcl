# Floorplan: outline, macros, keep-out, pins, grid and scan flops

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
source flow/setup.tcl

read_verilog $::env(NETLIST)
link_design $::env(DESIGN_TOP)

# outline
set core_area [list $core_margin $core_margin \
  [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area $core_area -site CoreSite

# Tracks on the cells' grid: 0.48 um across and 0.42 um along the rows. The
# kit's own tracks miss the cell pins and slow the router down badly.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28

# routing layers
set_routing_layers -signal $signal_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]
set site [[lindex [$block getRows] 0] getSite]
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

# macros, found by the wrapper that holds them
set macros [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {^(RB[0-3]|T[01]|B[01])[./]} [$inst getName] -> wrapper]} {
    dict set macros $wrapper $inst
  }
}
if {[dict size $macros] != 8} {
  error "expected the eight memories RB0-RB3, T0, T1, B0, B1, found [dict keys $macros]"
}
set macro_width [expr {[[[dict get $macros RB0] getMaster] getWidth] / double($dbu)}]
set tall_height [expr {[[[dict get $macros RB0] getMaster] getHeight] / double($dbu)}]
set short_height [expr {[[[dict get $macros B0] getMaster] getHeight] / double($dbu)}]

# columns
set west_x [expr {$core_lx + round($west_region_width / $site_width) * $site_width}]
set east_x [expr {$west_x + round(($macro_width + $middle_column_width) / $site_width) * $site_width}]

# bands, south to north, on row boundaries
set stack_height [expr {3 * $tall_height + $short_height + $warp_channel_height \
  + $blank_gap_height + $correlator_channel_height}]
set spare [expr {$core_uy - $core_ly - $stack_height}]
if {$spare < 0} {
  error "the macro stack needs [format %.2f $stack_height] um, the core has [format %.2f [expr {$core_uy - $core_ly}]]"
}
set channels [expr {$warp_channel_height + $correlator_channel_height}]
set warp_height [expr {$warp_channel_height + $spare * $warp_channel_height / $channels}]
set correlator_height [expr {$correlator_channel_height + $spare * $correlator_channel_height / $channels}]
set band_y(0) $core_ly
set band_y(1) [expr {$band_y(0) + $tall_height + $warp_height}]
set band_y(2) [expr {$band_y(1) + $tall_height + $blank_gap_height}]
set band_y(3) [expr {$band_y(2) + $tall_height + $correlator_height}]
foreach band {1 2 3} {
  set band_y($band) [expr {$core_ly + floor(($band_y($band) - $core_ly) / $row_height) * $row_height}]
}

# Row buffer pins face the warp channel and template and band pins face the
# correlator channel, so only R0 (pins down) and MX (pins up) are used.
set placement {
  RB0 {west 0 MX}  RB1 {east 0 MX}
  RB2 {west 1 R0}  RB3 {east 1 R0}
  T0  {west 2 MX}  T1  {east 2 MX}
  B0  {west 3 R0}  B1  {east 3 R0}
}
foreach {wrapper where} $placement {
  lassign $where column band orientation
  set x [expr {$column eq "west" ? $west_x : $east_x}]
  place_macro -macro_name [[dict get $macros $wrapper] getName] \
    -location [list $x $band_y($band)] -orientation $orientation -exact
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# process monitor keep-out
set keepout_lx [expr {$die_width - $keepout_size}]
set keepout_uy $keepout_size
create_blockage -region [list $keepout_lx 0 $die_width $keepout_uy]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
    [expr {round($keepout_lx * $dbu)}] 0 \
    [expr {round($die_width * $dbu)}] [expr {round($keepout_uy * $dbu)}]
}

# Rows that run into the keep-out end at its edge.
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= round($keepout_uy * $dbu) || [$box xMax] <= round($keepout_lx * $dbu)} {
    continue
  }
  set name [$row getName]
  set origin [$row getOrigin]
  set orient [$row getOrient]
  set sites [expr {(round($keepout_lx * $dbu) - [lindex $origin 0]) / [$site getWidth]}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites [$site getWidth]
}

# pins
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    set group {}
    foreach port [get_ports $pattern] {
      lappend group [get_full_name $port]
    }
    lappend names {*}[lsort -dictionary $group]
  }
  return $names
}

# Ports of one edge, in order, at one pitch, centred on the given position.
proc place_edge_pins {ports edge layer centre pitch} {
  global die_width die_height
  set position [expr {$centre - ([llength $ports] - 1) * $pitch / 2}]
  foreach port $ports {
    switch $edge {
      west  { set location [list 0 $position] }
      east  { set location [list $die_width $position] }
      south { set location [list $position 0] }
      north { set location [list $position $die_height] }
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $pitch}]
  }
}

# pixel input and clocks, middle of the west edge
place_edge_pins [port_names {pix_data[*] pix_valid pix_sof pix_eol pix_pkt pix_ready clk rst_n rec_clk rec_rst_n}] \
  west $side_pin_layer [expr {$die_height / 2}] $side_pin_pitch

# corrected output, east edge across the warp channel
place_edge_pins [port_names {out_data[*] out_valid out_sof out_eol out_ready}] \
  east $side_pin_layer [expr {($band_y(0) + $tall_height + $band_y(1)) / 2}] $side_pin_pitch

# record stream, north edge above the west region
set west_middle [expr {($core_lx + $west_x) / 2}]
place_edge_pins [port_names {rec_data[*] rec_valid rec_last rec_ready}] \
  north $top_pin_layer $west_middle $top_pin_pitch

# scan, south edge below the west region
place_edge_pins [port_names {scan_en test_mode scan_in[*] scan_out[*]}] \
  south $top_pin_layer $west_middle $top_pin_pitch

source flow/pdn.tcl
source flow/scan_swap.tcl

# Each tied pin gets its own tie cell beside it for global placement; the
# loads share tie cells again after it (flow/ties.tcl).
repair_tie_fanout

# Repairs buffer only where a limit of the specification asks: laypnr's
# cures of nets that switching neighbours could throw (resets, SRAM inputs,
# wires over the SRAMs) answer no limit, so they are off. The setting is kept
# in the database for every later stage.
set_signoff_parts -noise_cures 0
global_connect

# every supply shape joined
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

write_db $::env(RESULTS_DIR)/2_floorplan.odb
write_def $::env(RESULTS_DIR)/2_floorplan.def

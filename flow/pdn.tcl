# Power grid: Metal1 rails, Metal5 straps by band, TopMetal1 straps as the block's supply pins

# supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {^(RB[0-3]|T[01]|B[01])[./]mem$} -pin_pattern {^VDD!$}
add_global_connection -net VDD -inst_pattern {^(RB[0-3]|T[01]|B[01])[./]mem$} -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -inst_pattern {^(RB[0-3]|T[01]|B[01])[./]mem$} -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1 -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $top_strap_width -pitch $top_strap_pitch \
  -offset $top_strap_offset

add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Metal5 straps over the macros, one grid for each kind and orientation. The
# VDD! pins are Metal4 stubs only 38.8 um long at the pin edge, so the pattern
# is set by query from each macro's own pins: its first VDD strap runs along
# the middle of the stub band, the rest alternate VSS and VDD away from it
# over VDDARRAY! and VSS!.
set macro_grids [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  dict set macro_grids "[$master getName] [$inst getOrient]" 1
}
foreach key [dict keys $macro_grids] {
  lassign $key cell orient
  set master [[ord::get_db] findMaster $cell]
  set height [expr {[$master getHeight] / double($dbu)}]
  set stub_top 0.0
  foreach mpin [[$master findMTerm VDD!] getMPins] {
    foreach box [$mpin getGeometry] {
      set top [expr {[$box yMax] / double($dbu)}]
      if {$top < $height / 2 && $top > $stub_top} {
        set stub_top $top
      }
    }
  }
  if {$stub_top == 0.0} {
    error "no VDD! stubs found on $cell"
  }
  set first_vdd [expr {$orient eq "MX" ? $height - $stub_top / 2 : $stub_top / 2}]
  set offset [expr {round((fmod($first_vdd, $strap_pitch) - $strap_width / 2) / 0.005) * 0.005}]
  set name "[string map {RM_IHPSG13_1P_ {} _c2_bm_bist {}} $cell]_$orient"
  define_pdn_grid -name $name -macro -cells $cell -orient $orient -voltage_domains CORE \
    -halo $macro_halo -starts_with POWER
  add_pdn_stripe -grid $name -layer Metal5 -width $strap_width -pitch $strap_pitch \
    -spacing [expr {$strap_pitch / 2 - $strap_width}] -offset $offset
  add_pdn_connect -grid $name -layers {Metal4 Metal5}
  add_pdn_connect -grid $name -layers {Metal5 TopMetal1}
}

# One pair of Metal5 straps along the middle of each channel, so that the
# channels keep their horizontal tracks for the buses. Each strap lies exactly
# over a Metal1 rail of its own net: over a rail of the other net it would cut
# that rail's via stacks up to TopMetal1. The pairs form a grid of their own,
# since a core grid reads gaps between Metal5 straps as rails left unfed.
foreach row [$block getRows] {
  if {[lindex [$row getOrigin] 1] == [$core yMin]} {
    set first_rail [expr {[$row getOrient] eq "R0" ? "VSS" : "VDD"}]
  }
}
define_pdn_grid -name channels -voltage_domains CORE -starts_with POWER
foreach {low high} [list [expr {$band_y(0) + $tall_height}] $band_y(1) \
                         [expr {$band_y(2) + $tall_height}] $band_y(3)] {
  set boundary [expr {int(round((($low + $high) / 2 - $core_ly) / $row_height))}]
  if {($boundary % 2 == 0) != ($first_rail eq "VSS")} {
    incr boundary
  }
  foreach {net rail} [list VSS $boundary VDD [expr {$boundary - 1}]] {
    set y [expr {$core_ly + $rail * $row_height}]
    add_pdn_stripe -grid channels -layer Metal5 -width $strap_width -nets $net \
      -offset [expr {$y - $core_ly - $strap_width / 2}] -pitch [expr {$core_uy - $core_ly}] \
      -number_of_straps 1
  }
}
add_pdn_connect -grid channels -layers {Metal5 TopMetal1}

pdngen

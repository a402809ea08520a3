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

pdngen

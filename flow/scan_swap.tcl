# Scan flops in place of plain ones

# Every flop becomes its scan twin under the same name. SCE joins scan_en, and
# SCD takes the flop's own Q until the chains are stitched after the first
# global placement, so no scan pin floats in between.
set scan_twins {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}
set scan_enable [$block findNet scan_en]
set swapped 0
foreach inst [$block getInsts] {
  set plain [[$inst getMaster] getName]
  if {![dict exists $scan_twins $plain]} continue
  set twin [[ord::get_db] findMaster [dict get $scan_twins $plain]]
  set name [$inst getName]
  set pins [dict create]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set pins [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $pins {
    [$scan_flop findITerm $pin] connect $net
  }
  if {![dict exists $pins Q]} {
    dict set pins Q [odb::dbNet_create $block "${name}_scan_q"]
    [$scan_flop findITerm Q] connect [dict get $pins Q]
  }
  [$scan_flop findITerm SCE] connect $scan_enable
  [$scan_flop findITerm SCD] connect [dict get $pins Q]
  incr swapped
}
puts "scan flops: $swapped"

set left {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE" && [regexp {^sg13g2_(dfr|dlh|dll)} [[$inst getMaster] getName]]} {
    lappend left [$inst getName]
  }
}
if {[llength $left]} {
  error "[llength $left] storage cells have no scan twin, such as [lindex $left 0]"
}

# Clock gates that synthesis inferred (named clockgate$N) come with SCE tied
# low. Each takes scan_en, as the gates written in the RTL do, so that every
# flop behind it shifts; in capture the gate follows its enable.
set inferred_gates 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(CLOCK_GATE_CELL)} continue
  if {![string match {clockgate$*} [$inst getName]]} continue
  set sce [$inst findITerm SCE]
  set net [$sce getNet]
  if {$net eq "NULL"} {
    error "[$inst getName]/SCE is unconnected"
  }
  # the net must be a constant 0, driven by a tie-low cell
  set tied 0
  foreach driver [$net getITerms] {
    if {![$driver isOutputSignal]} continue
    if {[[[$driver getInst] getMaster] getName] ne "sg13g2_tielo"} {
      error "[$inst getName]/SCE is on [$net getName], which [[$driver getInst] getName] drives, not on a constant 0"
    }
    set tied 1
  }
  if {!$tied} {
    error "[$inst getName]/SCE is on [$net getName], which nothing drives"
  }
  $sce disconnect
  $sce connect $scan_enable
  incr inferred_gates
}
puts "inferred clock gates joined to scan_en: $inferred_gates"

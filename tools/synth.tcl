# Synthesis of the block with gatesyn, driven by tools.mk

set top $::env(DESIGN_TOP)
set out $::env(SYNTH_DIR)
file mkdir $out

set_thread_count $::env(THREADS)

# libraries: the cells first, since they set the units, and the SRAMs last
read_liberty $::env(SLOW_LIB)
foreach lib $::env(SLOW_MACRO_LIBS) {
  read_liberty $lib
}
set_dont_use $::env(DONT_USE_CELLS)

# LEF gives the wire loads and cell sizes, in place of the Liberty's wire load model
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}

# Registers keep their RTL names and polarity, and none is merged or dropped as
# constant, so the sign-off's register-by-register comparison with the RTL holds.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# LANES may be set for a sizing survey; the RTL's own default holds otherwise.
set parameters {}
if {[info exists ::env(LANES)] && $::env(LANES) ne ""} {
  lappend parameters -parameter LANES=$::env(LANES)
}
read_rtl -top $top {*}$parameters {*}$::env(RTL_FILES)
read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $::env(SYNTH_SDC)

# Instantiated clock gates stay, also those whose enable turns out constant.
set clock_gates [get_cells -hierarchical -filter "ref_name == $::env(CLOCK_GATE_CELL)"]
set_dont_touch $clock_gates
puts "clock gates kept: [llength $clock_gates]"

# Clock gates in place of load-enable multiplexers: an enable shared by at
# least CLOCK_GATE_MIN_BITS register bits gets gates of CLOCK_GATE_CELL, each
# behind at most CLOCK_GATE_MAX_BITS bits, so that a gate drives its flops
# directly within the kit's fanout limit. The widths are derived in the
# specification, section "Release 1.1". The gates' SCE pins are joined to
# scan_en with the scan flops after the floorplan.
set_clock_gating -cells $::env(CLOCK_GATE_CELL) \
  -min_bits $::env(CLOCK_GATE_MIN_BITS) -max_bits $::env(CLOCK_GATE_MAX_BITS)

# High effort builds at medium as well and keeps the better netlist: 41,462
# cells against 42,163 at medium for this design, in about 85 s.
synthesize -effort high -stages $out/stages
# the hints that the equivalence proof needs for the inferred gates, with the
# stages
write_hints $out/hints

report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt
write_netlist $out/synth.v

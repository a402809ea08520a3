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

synthesize -stages $out/stages

report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt
write_netlist $out/synth.v

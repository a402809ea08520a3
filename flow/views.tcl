# Hand-off views of the final layout: LEF, and for one corner the Liberty
# timing model and SPEF. Each corner runs in a session of its own, so that
# no view takes delays of another corner.

set corner $::env(VIEW_CORNER)
set view_dir $::env(RESULTS_DIR)/views
file mkdir $view_dir

read_db $::env(RESULTS_DIR)/6_final.odb
source flow/settings.tcl
set_thread_count $::env(THREADS)
set view_libraries [dict create \
  slow [concat $::env(SLOW_LIB) $::env(SLOW_MACRO_LIBS)] \
  typ  [concat $::env(TYP_LIB) $::env(TYP_MACRO_LIBS)] \
  fast [concat $::env(FAST_LIB) $::env(FAST_MACRO_LIBS)]]
foreach lib [dict get $view_libraries $corner] {
  read_liberty $lib
}
source $::env(PLATFORM_DIR)/setRC.tcl

# The views leave the input drive to the block that uses them, because a
# driving cell in the model would count twice there. The constraints' driving
# cell is skipped while they are read.
rename set_driving_cell set_driving_cell_of_sdc
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
rename set_driving_cell ""
rename set_driving_cell_of_sdc set_driving_cell
set_propagated_clock [all_clocks]

# parasitics at the corner's RC
set_extraction_rules_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
extract_parasitics -for_timing
if {$corner eq "typ"} {
  write_spef $view_dir/moco.spef
}

write_timing_model -library_name moco_$corner -cell_name moco $view_dir/moco_$corner.lib

if {$corner eq "typ"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/moco.lef
  write_verilog $view_dir/moco.v
  write_sdc $view_dir/moco.sdc
}

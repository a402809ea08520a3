# Detailed routing

read_db $::env(RESULTS_DIR)/5_1_global_route.odb
source flow/setup.tcl
# Port budgets count from the built tree's mean arrival.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]

detailed_route -output_drc $::env(RESULTS_DIR)/5_2_route_drc.rpt -verbose 1
check_antennas -report_file $::env(RESULTS_DIR)/5_2_antenna.rpt

write_db $::env(RESULTS_DIR)/5_2_route.odb
write_def $::env(RESULTS_DIR)/5_2_route.def

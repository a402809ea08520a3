# Global routing, repair on routed wire estimates, antennas and fill

read_db $::env(RESULTS_DIR)/4_2_cts_repair.odb
source flow/setup.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
# Port budgets count from the built tree's mean arrival.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]

global_route -congestion_report_file $::env(RESULTS_DIR)/5_1_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# repair on routed estimates
global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $::env(RESULTS_DIR)/5_1_congestion.rpt

# antennas
repair_antennas $antenna_diode -ratio_margin $antenna_margin
check_placement -verbose

# fill
# Fillers and decaps go in before detailed routing, so that the router sees
# their Metal1.
filler_placement $filler_cells
global_connect
check_placement -verbose

write_db $::env(RESULTS_DIR)/5_1_global_route.odb
write_def $::env(RESULTS_DIR)/5_1_global_route.def
write_guides $::env(RESULTS_DIR)/5_1_global_route.guide

# reports
estimate_parasitics -global_routing
report_worst_slack -max -digits 3 > $::env(RESULTS_DIR)/5_1_slack.txt
report_tns -max -digits 3 >> $::env(RESULTS_DIR)/5_1_slack.txt
report_worst_slack -min -digits 3 >> $::env(RESULTS_DIR)/5_1_slack.txt
report_tns -min -digits 3 >> $::env(RESULTS_DIR)/5_1_slack.txt
report_checks -path_delay max -scenes slow -format end -group_path_count 5 >> $::env(RESULTS_DIR)/5_1_slack.txt
report_checks -path_delay min -scenes fast -format end -group_path_count 5 >> $::env(RESULTS_DIR)/5_1_slack.txt
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} \
  > $::env(RESULTS_DIR)/5_1_paths.txt
report_design_area > $::env(RESULTS_DIR)/5_1_area.txt

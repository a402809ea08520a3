# Design repair and detailed placement

read_db $::env(RESULTS_DIR)/3_2_scan.odb
source flow/setup.tcl
set_routing_layers -signal $signal_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
read_sdc $::env(FLOW_SDC)

# scan_en stays free in the flow, as in global placement
unset_case_analysis [get_ports scan_en]

# tie cells shared by their loads, and kept so by the repairs
source flow/ties.tcl
set_opt_config -keep_tie_cells 1

# A buffer on every port, so that the neighbours see one known load and drive
buffer_ports
estimate_parasitics -placement
repair_design
write_db $::env(RESULTS_DIR)/3_3_repair.odb
write_def $::env(RESULTS_DIR)/3_3_repair.def

detailed_placement

# Legalizing moves some cells far from the crowded pin edges, so setup is
# repaired once more on the legal placement.
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net
}
write_db $::env(RESULTS_DIR)/3_3_detail_place.odb
write_def $::env(RESULTS_DIR)/3_3_detail_place.def
write_verilog $::env(RESULTS_DIR)/3_3_detail_place.v

# reports
estimate_parasitics -placement
report_worst_slack -max -digits 3 > $::env(RESULTS_DIR)/3_3_slack.txt
report_tns -max -digits 3 >> $::env(RESULTS_DIR)/3_3_slack.txt
report_worst_slack -min -digits 3 >> $::env(RESULTS_DIR)/3_3_slack.txt
report_checks -path_delay max -scenes slow -format end -group_path_count 3 >> $::env(RESULTS_DIR)/3_3_slack.txt
report_checks -path_delay min -scenes fast -format end -group_path_count 3 >> $::env(RESULTS_DIR)/3_3_slack.txt
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} \
  > $::env(RESULTS_DIR)/3_3_paths.txt
report_design_area > $::env(RESULTS_DIR)/3_3_area.txt
report_cell_usage -verbose > $::env(RESULTS_DIR)/3_3_cells.txt

# Final layout, netlist and reports

read_db $::env(RESULTS_DIR)/5_3_trim.odb
source flow/setup.tcl
# Port budgets count from the built tree's mean arrival.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $::env(RESULTS_DIR)/6_final.odb
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(RESULTS_DIR)/6_final.v
write_verilog -include_pwr_gnd $::env(RESULTS_DIR)/6_final_power.v

# reports on extracted wires
set_extraction_rules_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
extract_parasitics -for_timing
report_worst_slack -max -digits 3 > $::env(RESULTS_DIR)/6_slack.txt
report_tns -max -digits 3 >> $::env(RESULTS_DIR)/6_slack.txt
report_worst_slack -min -digits 3 >> $::env(RESULTS_DIR)/6_slack.txt
report_tns -min -digits 3 >> $::env(RESULTS_DIR)/6_slack.txt
report_checks -path_delay max -scenes slow -format end -group_path_count 5 >> $::env(RESULTS_DIR)/6_slack.txt
report_checks -path_delay min -scenes fast -format end -group_path_count 5 >> $::env(RESULTS_DIR)/6_slack.txt
report_clock_skew > $::env(RESULTS_DIR)/6_skew.txt
report_design_area > $::env(RESULTS_DIR)/6_area.txt
report_cell_usage -verbose > $::env(RESULTS_DIR)/6_cells.txt

# clock figures at the slow corner, for the clock check
source flow/clock_figures.tcl
write_clock_figures $::env(RESULTS_DIR)/6_clock.txt

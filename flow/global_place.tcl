# Global placement

read_db $::env(RESULTS_DIR)/2_floorplan.odb
source flow/setup.tcl
set_routing_layers -signal $signal_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
read_sdc $::env(FLOW_SDC)

# The flow times scan_en as a free input, so that its net gets a buffer tree
# and shift paths get repaired too. Sign-off holds it in each mode.
unset_case_analysis [get_ports scan_en]

global_placement -timing_driven -density $place_density

write_db $::env(RESULTS_DIR)/3_1_global_place.odb
write_def $::env(RESULTS_DIR)/3_1_global_place.def
write_verilog $::env(RESULTS_DIR)/3_1_global_place.v

estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_design_area

# Tramore-MOCO, scan shift

# clk
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.3 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# rec_clk
create_clock -name rec_clk -period 40.0 [get_ports rec_clk]
set_clock_uncertainty -setup 0.6 [get_clocks rec_clk]
set_clock_uncertainty -hold 0.05 [get_clocks rec_clk]

# Shift holds scan_en high: every scan flop takes SCD, and clock gates stay open.
set_case_analysis 1 [get_ports scan_en]
# Shift holds test_mode high, so the tester drives every reset pin around the synchronizers.
set_case_analysis 1 [get_ports test_mode]

# scan load
set_load 0.010 [get_ports {scan_out[*]}]

source constraints/moco_ports.sdc
source constraints/moco_resets.sdc

# scan inputs, tester
set_input_delay {*}$clk_outside -max 10.0 [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$clk_outside -min 0.0 [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$rec_outside -max 10.0 [get_ports {scan_in[7]}]
set_input_delay {*}$rec_outside -min 0.0 [get_ports {scan_in[7]}]
set_input_delay {*}$rec_outside -max 10.0 -add_delay [get_ports scan_en]
set_input_delay {*}$rec_outside -min 0.0 -add_delay [get_ports scan_en]

# scan outputs, tester
set_output_delay {*}$clk_outside -max 10.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$clk_outside -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$rec_outside -max 10.0 [get_ports {scan_out[7]}]
set_output_delay {*}$rec_outside -min 0.0 [get_ports {scan_out[7]}]

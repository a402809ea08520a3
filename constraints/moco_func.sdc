# Tramore-MOCO, functional mode

# clk
create_clock -name clk -period 9.708 [get_ports clk]
set_clock_uncertainty -setup 0.3 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# rec_clk
create_clock -name rec_clk -period 20.0 [get_ports rec_clk]
set_clock_uncertainty -setup 0.6 [get_clocks rec_clk]
set_clock_uncertainty -hold 0.05 [get_clocks rec_clk]

# Functional mode holds scan_en low: every scan flop takes D, clock gates follow their enable.
set_case_analysis 0 [get_ports scan_en]
# Functional mode holds test_mode low, so both resets go through their synchronizers.
set_case_analysis 0 [get_ports test_mode]

source constraints/moco_ports.sdc

# scan ports, tester
# The tester holds scan_in and ignores scan_out in functional mode, but the
# chains still run from these ports into the flops' scan inputs and out of
# the last flops, so they keep the tester's budgets of scan shift.
set_load 0.010 [get_ports {scan_out[*]}]
set_input_delay {*}$clk_outside -max 10.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$clk_outside -min 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$rec_outside -max 10.0 [get_ports {scan_in[7]}]
set_input_delay {*}$rec_outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$clk_outside -max 10.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$clk_outside -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$rec_outside -max 10.0 [get_ports {scan_out[7]}]
set_output_delay {*}$rec_outside -min 0.0 [get_ports {scan_out[7]}]

# Tramore-MOCO, functional mode: clocks, ports and scan ports, without the
# resets' bounds. Read by moco_func.sdc and by the synthesis constraints.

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
# The chains run from scan_in into the flops' scan inputs and from the last
# flops to scan_out in this mode too, so the ports keep the tester's budgets,
# loads and hold checks of scan shift.
set_load 0.010 [get_ports {scan_out[*]}]
set_input_delay {*}$clk_outside -max 10.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$clk_outside -min 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$rec_outside -max 10.0 [get_ports {scan_in[7]}]
set_input_delay {*}$rec_outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$clk_outside -max 10.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$clk_outside -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$rec_outside -max 10.0 [get_ports {scan_out[7]}]
set_output_delay {*}$rec_outside -min 0.0 [get_ports {scan_out[7]}]
# scan_en is held low here, so no flop takes its scan input, and the tester
# reads scan_out only in shift. The equivalence proof of each netlist against
# the RTL, whose scan_in drives nothing, holds scan_en at 0 and leaves scan_in
# free, which shows that scan_in reaches no register in this mode. Setup from
# and to the scan ports is therefore not checked here.
set_false_path -setup -from [get_ports {scan_in[*]}]
# no setup to the scan outputs in functional mode, see above
set_false_path -setup -to [get_ports {scan_out[*]}]

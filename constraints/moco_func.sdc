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

# Tramore-MOCO port budgets, environment and crossings, both modes

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [get_ports {pix_ready out_valid out_data[*] out_sof out_eol}]
set_load 0.020 [get_ports {rec_valid rec_data[*] rec_last}]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# design rules
set_max_fanout 8 [current_design]

# Port budgets count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set rec_outside [at_mean_arrival rec_clk]

# pixel input, west, clk
set pixel_inputs [get_ports {pix_valid pix_data[*] pix_sof pix_eol pix_pkt}]
set_input_delay {*}$clk_outside -max 3.9 $pixel_inputs
set_input_delay {*}$clk_outside -min 0.0 $pixel_inputs
set_output_delay {*}$clk_outside -max 3.9 [get_ports pix_ready]
set_output_delay {*}$clk_outside -min 0.0 [get_ports pix_ready]

# corrected output, east, clk
set corrected_outputs [get_ports {out_valid out_data[*] out_sof out_eol}]
set_output_delay {*}$clk_outside -max 3.9 $corrected_outputs
set_output_delay {*}$clk_outside -min 0.0 $corrected_outputs
set_input_delay {*}$clk_outside -max 3.9 [get_ports out_ready]
set_input_delay {*}$clk_outside -min 0.0 [get_ports out_ready]

# record stream, north, rec_clk
set record_outputs [get_ports {rec_valid rec_data[*] rec_last}]
set_output_delay {*}$rec_outside -max 11.0 $record_outputs
set_output_delay {*}$rec_outside -min 0.0 $record_outputs
set_input_delay {*}$rec_outside -max 11.0 [get_ports rec_ready]
set_input_delay {*}$rec_outside -min 0.0 [get_ports rec_ready]

# The resets' bounds are in moco_resets.sdc, which each mode reads after this
# file; synthesis bounds them in its own way (moco_synth.sdc).
source constraints/moco_crossings.sdc

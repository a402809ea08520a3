# Tramore-MOCO reset inputs, both modes of sign-off and layout

# The resets are asserted asynchronously and released through each domain's synchronizer,
# so they carry no input delay. Their paths are bounded instead, and hold is not checked.
set_max_delay 9.7 -ignore_clock_latency -from [get_ports {rst_n rec_rst_n}]
# no hold check from the asynchronous resets, see above
set_false_path -hold -from [get_ports {rst_n rec_rst_n}]

# Block settings, by stage of the flow

# outline
# Macros (1.884 mm2) and the scan netlist's cells (about 0.70 mm2) at 54% give
# about 4.8 mm2, so 2,680 x 1,790 um at 1.5:1. Both sides are set again from
# the measured cell area when the RTL is frozen.
set die_width 2680.0
set die_height 1790.0
set core_margin 7.56
set target_utilization 54.0
# Three points either way is 0.14 mm2, a fifth of the cells' area: beyond it
# the outline no longer fits the netlist and is derived again.
set utilization_band {51.0 57.0}

# macro columns and logic regions, widths in um
set west_region_width 500.0
set middle_column_width 380.0

# bands from south to north; the spare height of the core goes to the two channels
set warp_channel_height 220.0
set blank_gap_height 40.0
set correlator_channel_height 310.0
set macro_halo 4.0

# process monitor keep-out, south-east corner of the die
set keepout_size 150.0

# pins
set side_pin_layer Metal3
set top_pin_layer Metal2
set side_pin_pitch 4.2
set top_pin_pitch 9.6

# routing
# Metal1 is left to the rails and the cells' pins
set signal_layers Metal2-Metal5
set route_adjustment 0.3

# grid
set rail_width 0.44
set strap_width 2.0
set strap_pitch 30.24
set top_strap_width 2.2
set top_strap_pitch 75.6
set top_strap_offset 13.6

# placement
set place_density 0.55

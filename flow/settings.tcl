# Block settings, by stage of the flow

# outline
# The core holds the macros and the standard cells at the target
# utilization, long side east-west. cell_area (um2) is the standard-cell area
# measured on the placed 13-lane design, after scan swap, port buffers and
# design repair. The outline is fixed from here on.
set macro_area 1.884e6
set cell_area 1.089e6
set target_utilization 54.0
set aspect_ratio 1.5
set core_area [expr {($macro_area + $cell_area) / ($target_utilization / 100.0)}]
set die_width [expr {round(sqrt($core_area * $aspect_ratio) / 10.0) * 10.0}]
set die_height [expr {round($die_width / $aspect_ratio / 10.0) * 10.0}]

# core
set core_margin 7.56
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
set clock_layers Metal3-Metal5
set route_adjustment 0.3
# Global routing keeps more of Metal2 and Metal3 free, where the pins and the
# rails' vias crowd, so that detailed routing finishes sooner.
set route_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set antenna_diode sg13g2_antennanp
set antenna_margin 10
set filler_cells {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}

# grid
set rail_width 0.44
set strap_width 2.0
set strap_pitch 30.24
set top_strap_width 2.2
set top_strap_pitch 75.6
set top_strap_offset 13.6

# placement
set place_density 0.55

# tie cells: loads a tie, the wire of a tie net and the wire's share of the
# net's capacitance,
# in um (derived in the specification, section "Release 1.1")
set tie_max_fanout 8
set tie_max_wire 140.0
set tie_max_wire_share 0.5

# clock tree
set clock_cluster_size 8
set clock_buffer_distance 150.0
set clock_max_skew 0.2
# SRAM clock lead on the registers at the slow corner, and how far a tree
# net's arrival may miss it
set sram_clock_lead 0.9
set sram_lead_window 0.15
set sram_feed_trials 12
set hold_margin 0.05
set sram_clock_buffer sg13g2_buf_8
# latency of the SRAM tree from its root's input, first guess
set sram_branch_estimate 1.0


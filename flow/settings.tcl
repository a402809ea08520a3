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
# Release 1.1 keeps release 1.0's outline, pins, keep-out and macro places
# exactly (the outline is fixed at RTL freeze, and the RTL is unchanged); the
# floorplan check holds the die to this.
set frozen_die {2870.0 1910.0}

# core
set core_margin 7.56
# Placed utilization (cells and macros, no fillers): release 1.0 filled 55.0%
# of the core, release 1.1 fills 54.0%, with the outline unchanged. The band
# is release 1.1's measured figure, 54%, three points either way; three
# points is 0.16 mm2, about a sixth of the cells' area.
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
# The repairs on the routed wires' extraction, in the clock trim and in the
# ECO, keep this share (%) of the slew limit spare. On an SRAM data input the
# sign-off's extraction gave 10% more slew than the router's extraction, past
# the sign-off's limit.
set repair_slew_margin 12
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
# clk trunk: cells, runs from the west pin to the centre, the blank strip's
# middle (um), the root's distance from the pin (um), the regions that get a
# tap, and the trunk's layers and spacing
set clock_trunk_buffer sg13g2_buf_16
set clock_trunk_spans 1
set clock_trunk_y 969.6
set clock_trunk_root_x 15.0
set clock_tap_columns 8
set clock_tap_rows 2
# cells from an arm of the H to a tap: a branch, the halves and the tap
set clock_tap_levels_below_arm 4
set clock_trunk_layers Metal4-Metal5
set clock_trunk_spacing {Metal4:Metal5 *2}
# cells of the trees below the taps: no drive 1 above the leaves, none at all
set clock_tree_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set clock_tree_barred {sg13g2_buf_16 sg13g2_inv_16 sg13g2_buf_1 sg13g2_inv_1}
# buffers that delay the early taps to the latest tap's mean arrival
set clock_balance_buffer sg13g2_buf_8
# slew that the trees aim at on their nets, slow corner (ns)
# (release 1.2: 0.15 ns, where 0.25 ns gave a mean insertion delay 0.07 ns
# later on the clock-tree stage's estimates)
set clock_max_slew 0.15
# Sinks of a leaf buffer: the kit's fanout limit is 8; at 6 the trees from
# the taps came out 0.19 ns earlier on the mean than at 8, for 260 fewer cells
set clock_cluster_size 6
# the most capacitance that a clock gate drives itself (fF), with its wire's
# raised by the kit update's factor, and the buffer that it drives above
# that (specification, section "Release 1.2")
set clock_gate_max_load 20.0
# registers behind one gate or copy, and the half-perimeter of their box (um)
set clock_gate_max_registers 48
set clock_gate_max_spread 300.0
set clock_gate_wire_factor 1.1
set clock_gate_leaf_buffer sg13g2_buf_4
# the longest wire between two cells of a tap's tree (um): release 1.2 takes
# 450, where 150 and 300 strung repeaters over the 955 um regions and gave a
# mean insertion delay 0.29 and 0.07 ns later on the stage's estimates
set clock_buffer_distance 450.0
set clock_max_skew 0.2
# SRAM clock lead at the slow corner, against the registers that drive each
# SRAM's A_DIN and A_ADDR: the specification's window (ns), and the aim
# inside it. The aim lies near the top: release 1.0's leads of 1.03 to
# 1.07 ns gave +0.12 ns of hold at the fast corner into its worst SRAM
# input, and a lead of 0.96 ns gave +0.07 ns on the first release 1.1 layout.
# The candidates tried for each SRAM's feed, and the delay of its buffer and
# stub, first guess (ns)
set sram_lead_window {0.95 1.10}
set sram_clock_lead 1.06
set sram_feed_trials 12
# The extracted leads of the routed layout come out lower than those of the
# placement estimates at the clock-tree stage: by 0.05 to 0.12 ns on the first
# release 1.1 layout, whose gates drove their flops directly, and by 0.01 to
# 0.09 ns once the gates drove buffers. The feeds aim this much higher.
set sram_lead_estimate_bias 0.04
set sram_buffer_estimate 0.15
set hold_margin 0.05
set sram_clock_buffer sg13g2_buf_8
# Trim of the register arrivals on the routed database (flow/clock_trim.tcl):
# groups whose mean lies more than the window (ns) from the median of all
# registers are moved; the leaf sizes that a group's buffer may take, the
# buffers that may pad a group (drive 2 and 4, about 0.10 to 0.15 ns a step;
# no delay cells), the most rounds, and the SRAM leads outside which an SRAM
# is fed again, inside the specification's window so that the routing of the
# changes keeps them in it (specification, section "Release 1.2")
set clock_trim_window 0.06
set clock_trim_sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set clock_trim_pads {sg13g2_buf_2 sg13g2_buf_4}
set clock_trim_rounds 3
# the spread (ns) at which no further round is made: the 0.25 ns aim less a
# reserve for the sign-off's own measure and the hold repair's routing
set clock_trim_spread 0.18
# SRAM feeds tried, and the delay of an unrouted stub (ns a micron)
set clock_trim_feed_trials 6
set clock_trim_stub_delay 0.00001
# taps: registers sampled a tap, the window (ns) from the median within which
# a tap is left, and the buffers that may pad a tap
set clock_trim_tap_sample 40
# every this many registers give the median that the trim aims at
set clock_trim_sample 10
set clock_trim_tap_window 0.03
set clock_trim_tap_pads {sg13g2_buf_4 sg13g2_buf_8}
set clock_trim_lead_window {1.00 1.09}
# ECO tap balance after the trunk's resize: registers sampled a tap, the
# window (ns) from the median of the taps' means within which a tap is left,
# the buffers that may pad a tap and the sizes that a tap cell or the buffer
# in front of it may take (design review, RV-8)
set eco_tap_sample 100
set eco_tap_window 0.02
set eco_tap_pads {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set eco_tap_sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
# hold margin of the ECO's repair (ns), which times extracted wires
set eco_hold_margin 0.02


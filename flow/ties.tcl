# Shared tie cells
#
# Synthesis leaves one constant net of each value, and the floorplan gives
# each load its own tie cell beside it (repair_tie_fanout), so that global
# placement sees no net of thousands of loads. On the first global placement
# the ties are merged again, so that one tie cell serves at most
# tie_max_fanout loads on a net of at most tie_max_wire um of wire. The SRAMs'
# tied pins are loads like any other. The limits are derived in the
# specification, section "Release 1.1", "Tie cells".
#
# Sourced with the design loaded and the wire estimates set; reads
# tie_max_fanout and tie_max_wire from flow/settings.tcl.

set ties_before [llength [get_cells -filter "ref_name =~ sg13g2_tie*" *]]
foreach tie_pin {sg13g2_tiehi/L_HI sg13g2_tielo/L_LO} {
  share_tie_cells $tie_pin -max_fanout $tie_max_fanout -max_wire_length $tie_max_wire \
    -max_wire_share $tie_max_wire_share
}
set ties_after [llength [get_cells -filter "ref_name =~ sg13g2_tie*" *]]
puts "tie cells shared: $ties_before before, $ties_after after, at most $tie_max_fanout loads and $tie_max_wire um of wire a tie"

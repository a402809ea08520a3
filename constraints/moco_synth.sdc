# Tramore-MOCO, synthesis constraints
#
# Read by synthesis alone; the flow and the sign-off read moco_func.sdc and
# moco_shift.sdc. The functional mode's clocks, ports and scan ports are taken
# whole. Three things differ, because gatesyn leaves an enable on its
# load-enable multiplexer, and infers no clock gate for it, where the
# registers behind it, or the registers that compute it, have an asynchronous
# reset on a path under a timing exception or under case analysis:
#
# 1. test_mode is a timed input here rather than held at 0, so that the reset
#    synchronizers' bypass multiplexers are ordinary timed logic. Holding it
#    at 0 removes no logic in synthesis: the bypass is a kit multiplexer
#    instance, kept as written.
# 2. The resets are timed as inputs with a zero budget in each domain in place
#    of moco_resets.sdc's bound and hold exception. That is tighter than the
#    bound (the whole period from the clock edge, rather than from the port),
#    so the synthesized reset paths meet the sign-off's bound too.
# 3. The two clocks are asynchronous groups, in place of the crossings'
#    bounds. The crossings are built from synchronizer and FIFO registers
#    that synthesis keeps as written; the flow and the sign-off bound them
#    with moco_crossings.sdc.
#
# Every inferred gate is proved against the RTL by the equivalence check,
# with the synthesis hints, and timed in both modes by the sign-off.

source constraints/moco_func_common.sdc

unset_case_analysis [get_ports test_mode]
set_input_delay {*}$clk_outside -max 0.0 [get_ports test_mode]
set_input_delay {*}$clk_outside -min 0.0 [get_ports test_mode]

set_input_delay {*}$clk_outside -max 0.0 [get_ports {rst_n rec_rst_n}]
set_input_delay {*}$rec_outside -max 0.0 -add_delay [get_ports rec_rst_n]

set_clock_groups -asynchronous -group [get_clocks clk] -group [get_clocks rec_clk]

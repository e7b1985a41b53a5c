# ============================================================================
# scan_free.sdc : the flow's addition to the functional constraints
# ============================================================================

# The flow times the functional mode with scan_en free, so that the stitched
# chains' shift paths (Q to SCD) get hold repair on the same tree and
# scan_en gets a buffer tree. Sign-off's modes set it by case analysis:
# func and mbist hold it at 0, shift leaves it free at 50 ns.
unset_case_analysis [get_ports scan_en]

# scan_en carries input delays against core_clk and pen_clk, and the
# crossings' max_delay of one core period would then time the pen_clk
# budget (10 ns) into every core scan flop and clock gate. That pairing is
# taken off; scan_en against core_clk stays timed at the core period,
# tighter than sign-off's shift mode (50 ns). With scan_en off timing
# altogether (run r3), repair_design strung its 9,300 loads on a chain of
# 60 buf_1 (-10.9 ns in shift mode); timed, it gets a tree.
set_false_path -from [get_clocks pen_clk] -through [get_ports scan_en] -to [get_clocks core_clk]

# The same holds the other way: the core_clk budget (4.31 ns after the
# registers' mean clock arrival) against the one-period bound into the
# pen_clk scan flops left no time for the tree (-2.27 ns in run r5).
set_false_path -from [get_clocks core_clk] -through [get_ports scan_en] -to [get_clocks pen_clk]

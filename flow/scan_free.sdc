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
# budget (10 ns) into every core scan flop. Sign-off's shift mode times
# scan_en at 50 ns; the flow takes it off timing altogether and still
# buffers its net by slew, capacitance and fanout. The clock gates' SCE
# pins are then unconstrained, which check_flow_constraints accepts.
set_false_path -from [get_ports scan_en]

# ============================================================================
# subtrees.tcl : gated subtrees below the branch taps, as a flow variant
# ============================================================================

# make signoff FLOW=subtrees OVERRIDES=flow/overrides/subtrees.tcl
# Every gate at the centre of its registers with a driver and load-sized
# leaf buffers below it, free registers under a head in its place, one
# tree a branch over the gates and heads, and A_BIST_CLK on the SRAM tree
set clock_tree_style           subtrees
set clock_sram_pins            {A_CLK A_BIST_CLK}
set clock_buffers              {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set clock_tree_root_buffer     sg13g2_buf_8
set clock_sink_buffer          sg13g2_buf_8
set clock_tree_buffer          sg13g2_buf_8
set clock_cluster_diameter     250.0
set clock_buffer_distance      300.0
set clock_leaf_diameter        100.0
set clock_balance_fixed_target 1

# A gate sits three cells above its registers, so only an enable still
# short after repair gets delay cells
set clock_gate_margin          0.15
set clock_gate_cells           2

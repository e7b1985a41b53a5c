# ============================================================================
# clock_leaves.tcl : the leaf-driver clock tree as a flow variant
# ============================================================================

# make signoff FLOW=leaves OVERRIDES=flow/overrides/clock_leaves.tcl
# A leaf driver beside every group of registers under one tree a branch,
# with buffers sized by load, and the SRAMs' A_BIST_CLK on the SRAM tree
set clock_tree_style       leaves
set clock_sram_pins        {A_CLK A_BIST_CLK}
set clock_buffers          {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set clock_tree_root_buffer sg13g2_buf_8
set clock_sink_buffer      sg13g2_buf_8
set clock_tree_buffer      sg13g2_buf_8
set clock_cluster_diameter 120.0

# A gate sits two cells above its registers, so only an enable still short
# after repair gets delay cells
set clock_gate_margin      0.15
set clock_gate_cells       2

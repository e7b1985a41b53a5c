# ============================================================================
# clock_leaves.tcl : run 25's leaf-driver clock tree as a flow variant
# ============================================================================

# make signoff FLOW=leaves OVERRIDES=flow/overrides/clock_leaves.tcl
# A copy of the clock gate and a leaf buffer beside every group of gated
# registers, a head and a leaf buffer beside every group of free ones,
# under one tree a branch, and A_BIST_CLK on the SRAM tree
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

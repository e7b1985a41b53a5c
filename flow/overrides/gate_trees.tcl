# ============================================================================
# gate_trees.tcl : the first release's clock tree below the taps
# ============================================================================

# make FLOW=gate_trees OVERRIDES=flow/overrides/gate_trees.tcl
# Each clock gate gets a tree of its own from where the placer put it,
# with sg13g2_buf_16 where the tree builder chooses
set clock_tree_style       gate_trees
set clock_buffers          {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_tree_root_buffer sg13g2_buf_16
set clock_sink_buffer      ""
set clock_tree_buffer      ""
set clock_cluster_diameter 60.0
set clock_gate_margin      0.6
set clock_gate_cells       3

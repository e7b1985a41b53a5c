# ============================================================================
# gate_trees.tcl : release 1.0's clock tree as a flow variant
# ============================================================================

# make signoff FLOW=gate_trees OVERRIDES=flow/overrides/gate_trees.tcl
# One tree under each clock gate from where the placer put it, one tree a
# branch for the free registers, and A_BIST_CLK on the register tree
set clock_tree_style           gate_trees
set clock_sram_pins            {A_CLK}
set clock_buffers              {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_tree_root_buffer     sg13g2_buf_16
set clock_sink_buffer          ""
set clock_tree_buffer          ""
set clock_cluster_diameter     60.0
set clock_buffer_distance      100.0
set clock_balance_fixed_target 0

set clock_gate_margin          0.6
set clock_gate_cells           3

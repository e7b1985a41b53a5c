# ============================================================================
# clock_leaves.tcl : run 25's leaf-driver clock tree as a flow variant
# ============================================================================

# make signoff FLOW=leaves OVERRIDES=flow/overrides/clock_leaves.tcl
# A copy of the clock gate and a leaf buffer beside every group of gated
# registers, a head and a leaf buffer beside every group of free ones,
# under one tree a branch
set clock_tree_style           leaves
set clock_cluster_diameter     120.0
set clock_buffer_distance      100.0
set clock_leaf_diameter        80.0
set clock_balance_fixed_target 0

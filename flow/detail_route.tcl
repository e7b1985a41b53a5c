# ============================================================================
# detail_route.tcl : fill cells and detailed routing
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] load.tcl]
set_thread_count $threads

set ::clock_tree_built 1
open_stage $build_dir/5_1_global_route.odb

# ============================================================================
# Fill
# ============================================================================

# Plain fill only: the kit's decap cells break M1.b. Fill placed ahead of
# the router is routed around cleanly.
filler_placement $fill_cells
connect_supplies
check_placement -verbose

# ============================================================================
# Detailed route
# ============================================================================

# The detailed router takes its top layer from set_routing_layers, which
# gives the global router TopMetal1, so it is held to the signal layers
set_routing_layers -signal $min_signal_layer-$max_signal_layer
with_cut_margin {
  detailed_route -output_drc $build_dir/5_route_drc.rpt \
    -droute_end_iter $route_iterations -verbose 1
}

write_db $build_dir/5_route.odb

# ============================================================================
# eco_extract.tcl : parasitics of the routed database, before the ECO
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] load.tcl]
set_thread_count $threads

# Extraction in a session of its own: a database written after it would
# lose the router's patches, so the ECO stage only reads its SPEF
source [file join [file dirname [info script]] parasitics.tcl]
read_db $build_dir/5_route.odb
extract_corners $build_dir/5_route

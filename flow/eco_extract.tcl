# ============================================================================
# eco_extract.tcl : parasitics of the routed database, before the ECO
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] load.tcl]
set_thread_count $threads

# Extraction in a session of its own: a database written after it would
# lose the router's patches, so the ECO stage only reads its SPEF
source [file join [file dirname [info script]] parasitics.tcl]
set stage [expr {[info exists ::env(FLOW_EXTRACT_STAGE)] ? $::env(FLOW_EXTRACT_STAGE) : "5_route"}]
read_db $build_dir/$stage.odb
extract_corners $build_dir/$stage

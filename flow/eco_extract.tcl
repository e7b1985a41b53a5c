# ============================================================================
# eco_extract.tcl : parasitics of the routed database, before the ECO
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] load.tcl]
set_thread_count $threads

# Extraction in a session of its own: a database written after it would
# lose the router's patches, so the ECO stage only reads its SPEF
read_db $build_dir/5_antenna.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/5_antenna.spef

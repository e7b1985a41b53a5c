# ============================================================================
# detail_place.tcl : design repair and legal placement
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] load.tcl]
set_thread_count $threads
set input [expr {[info exists ::env(FLOW_PLACE_INPUT)] ? $::env(FLOW_PLACE_INPUT) : "3_1_global_place"}]
open_stage $build_dir/$input.odb

set_dont_use [get_lib_cells -quiet $dont_use]

# ============================================================================
# Repair and legalization
# ============================================================================

# Every input and output port gets a buffer beside its pin. test_mode is
# held by case analysis, which buffer_ports skips, so it is lifted here.
estimate_parasitics -placement
unset_case_analysis [get_ports test_mode]
buffer_ports -inputs -outputs
set_case_analysis 0 [get_ports test_mode]

# Slew, capacitance and the fanout limit of 8 on every net but the ideal
# clocks, so that placed timing is not read from unbuffered resets. scan_en
# is free in the flow's constraints, so its 9,000 loads get a buffer tree.
repair_design_all
detailed_placement

# Sizing only where the legal placement misses. Legalizing after the sizing
# moved cells up to 164 um and cost 0.8 ns, so the placement is legal before
# it and only the changed cells move after it.
estimate_parasitics -placement
repair_timing -setup
detailed_placement
optimize_mirroring

# ============================================================================
# Checks
# ============================================================================

check_placement -verbose
check_flow_constraints $build_dir/3_check_setup.rpt

write_db  $build_dir/3_place.odb
write_def $build_dir/3_place.def

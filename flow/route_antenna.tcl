# ============================================================================
# route_antenna.tcl : antenna repair on the detailed routes
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] load.tcl]
set_thread_count $threads

set ::clock_tree_built 1
open_stage $build_dir/5_route.odb both
set_dont_use [get_lib_cells -quiet $dont_use]

# ============================================================================
# Repair rounds
# ============================================================================

# The global router's antenna repair does not see the detailed routes, and
# long Metal4 and Metal5 wires broke the rule on some nets. The fill is
# taken out so that the diodes find room, and put back before the design
# is routed again, globally and in detail.
for {set round 0} {$round < $antenna_rounds} {incr round} {
  set violations [check_antennas -report_file $build_dir/5_3_antenna_$round.rpt]
  puts "antenna round $round: $violations nets"
  if {!$violations} break
  remove_fillers
  repair_antennas $antenna_diode -iterations 1 -ratio_margin $antenna_margin
  detailed_placement
  filler_placement $fill_cells
  connect_supplies
  # A detailed route on the diodes' nets without a new global route left
  # three nets without a wire in run r3
  global_route -congestion_iterations 100
  detailed_route -output_drc $build_dir/5_3_route_drc_$round.rpt \
    -droute_end_iter $route_iterations -verbose 1
}

# ============================================================================
# Timing after the diodes
# ============================================================================

# A diode on an SRAM clock leaf net delays both macros behind it. Hold is
# reported here with placement estimates. A hold repair in this session
# stopped with EST-0104 (inconsistent parasitics state) after the router.
estimate_parasitics -placement
report_corner_figures $build_dir/5_3_antenna_timing.rpt

write_db $build_dir/5_antenna.odb

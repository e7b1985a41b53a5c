# ============================================================================
# eco.tcl : repair on the routed database, then a new route
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] load.tcl]
set_thread_count $threads

set ::clock_tree_built 1
open_stage $build_dir/5_antenna.odb both
set_dont_use [get_lib_cells -quiet $dont_use]

set block [ord::get_db_block]

# Extracted parasitics of the routes, read for both corners (the rules
# give one nominal corner, as in the final report)
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/5_antenna.spef
}
report_corner_figures $build_dir/5_4_eco_before.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/5_4_eco_before_electrical.rpt

# ============================================================================
# Repair
# ============================================================================

# Slew and capacitance first, then hold at both corners and setup at the
# slow one. Fill comes out so that new cells find room.
set before_insts [dict create]
foreach inst [$block getInsts] {
  dict set before_insts [$inst getName] [[$inst getMaster] getName]
}
remove_fillers
repair_design_all -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $eco_buffer_percent
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100

# Only new and resized cells move: every other cell is locked while the
# placement is legalized, and placed again afterwards
proc place_changed_cells {before_insts} {
  set locked {}
  set new_cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $before_insts $name]} {
      incr new_cells
      continue
    }
    if {[dict get $before_insts $name] ne [[$inst getMaster] getName]} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  return $new_cells
}
puts "eco: [place_changed_cells $before_insts] new cells"

# ============================================================================
# Route
# ============================================================================

# The design is routed again, globally and in detail. An incremental
# global route with the touched nets' wires removed left one net without a
# wire and seven short of a pin in run r3.
filler_placement $fill_cells
connect_supplies
check_placement -verbose
global_route -congestion_iterations 100
detailed_route -output_drc $build_dir/5_4_eco_drc.rpt \
  -droute_end_iter $route_iterations -verbose 1

# New wires can break an antenna rule: one round as in the antenna stage
set violations [check_antennas -report_file $build_dir/5_4_eco_antenna.rpt]
puts "eco antenna check: $violations nets"
if {$violations} {
  remove_fillers
  repair_antennas $antenna_diode -iterations 1 -ratio_margin $antenna_margin
  detailed_placement
  filler_placement $fill_cells
  connect_supplies
  global_route -congestion_iterations 100
  detailed_route -output_drc $build_dir/5_4_eco_drc_antenna.rpt \
    -droute_end_iter $route_iterations -verbose 1
  check_antennas -report_file $build_dir/5_4_eco_antenna_after.rpt

  # The diodes load their nets after the repair (run r3: 2.06 ns of slew at
  # an SRAM BIST pin, 2.9 ns on the test_mode net). Slew and capacitance
  # are repaired once more, and new buffers are routed.
  set before_insts [dict create]
  foreach inst [$block getInsts] {
    dict set before_insts [$inst getName] [[$inst getMaster] getName]
  }
  estimate_parasitics -placement
  remove_fillers
  repair_design_all -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
  set added [place_changed_cells $before_insts]
  filler_placement $fill_cells
  connect_supplies
  puts "eco: $added cells after the diodes"
  if {$added} {
    global_route -congestion_iterations 100
    detailed_route -output_drc $build_dir/5_4_eco_drc_after_diodes.rpt \
      -droute_end_iter $route_iterations -verbose 1
    check_antennas -report_file $build_dir/5_4_eco_antenna_final.rpt
  }
}

write_db $build_dir/5_eco.odb

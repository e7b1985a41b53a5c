# ============================================================================
# eco.tcl : repair on the routed database and an incremental route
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
# Snapshot
# ============================================================================

# Each instance's master and place, and each net's pins, so that the nets
# that the repair touches can be found afterwards
proc instance_state {inst} {
  list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  lsort $pins
}

set before_insts [dict create]
foreach inst [$block getInsts] {
  dict set before_insts [$inst getName] [instance_state $inst]
}
set before_nets [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set before_nets [$net getName] [net_pins $net]
}

# ============================================================================
# Repair
# ============================================================================

# Slew and capacitance first, then hold at both corners and setup at the
# slow one. Fill comes out so that new cells find room.
remove_fillers
global_route -start_incremental
repair_design_all
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $eco_buffer_percent
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100

# Only new and resized cells move: every other cell is locked while the
# placement is legalized, and placed again afterwards
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_insts $name]} continue
  if {[lindex [dict get $before_insts $name] 0] ne [[$inst getMaster] getName]} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# ============================================================================
# Touched nets
# ============================================================================

# A net is routed again when its pins changed, or when a cell on it was
# added, resized, moved or flipped
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before_insts $name] && [dict get $before_insts $name] eq [instance_state $inst]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] 1
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $before_nets $name] || [dict get $before_nets $name] ne [net_pins $net]} {
    dict set touched $name 1
  }
}
set new_cells 0
foreach inst [$block getInsts] {
  if {![dict exists $before_insts [$inst getName]]} {
    incr new_cells
  }
}
set destroyed 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "eco: $new_cells new cells, [dict size $touched] nets touched, $destroyed wires removed"

# ============================================================================
# Route
# ============================================================================

global_route -end_incremental
filler_placement $fill_cells
connect_supplies
check_placement -verbose
detailed_route -output_drc $build_dir/5_4_eco_drc.rpt \
  -droute_end_iter $route_iterations -verbose 1

# Rerouted nets can break an antenna rule again: one round as in the
# antenna stage
set violations [check_antennas -report_file $build_dir/5_4_eco_antenna.rpt]
puts "eco antenna check: $violations nets"
if {$violations} {
  remove_fillers
  repair_antennas $antenna_diode -iterations 1 -ratio_margin $antenna_margin
  detailed_placement
  filler_placement $fill_cells
  connect_supplies
  detailed_route -output_drc $build_dir/5_4_eco_drc_antenna.rpt \
    -droute_end_iter $route_iterations -verbose 1
  check_antennas -report_file $build_dir/5_4_eco_antenna_after.rpt
}

write_db $build_dir/5_eco.odb

# The incremental router leaves a handler that fails with 'invalid command
# name "odb"' once the script's last line has run (seen after a complete
# write_db), so the stage ends here explicitly
puts "eco: database written"
exit 0

# ============================================================================
# global_route.tcl : global route, routed repair and antennas
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] load.tcl]
set_thread_count $threads

set ::clock_tree_built 1
open_stage $build_dir/4_cts.odb both
set_dont_use [get_lib_cells -quiet $dont_use]
source [file join [file dirname [info script]] macro_diodes.tcl]

# ============================================================================
# Diodes at the SRAMs
# ============================================================================

# A diode beside each SRAM input and each gate that an SRAM drives
# (flow/macro_diodes.tcl), fixed on the free site nearest to its place
# before the first route; the other cells make way for it
insert_macro_diodes macro_diode "diodes before the route" 0 1
connect_supplies
detailed_placement

# Legalization moves a few loads away from their diode, where the
# read-data rows are full: such a load gets a diode on the nearest free
# site beside its new place
insert_macro_diodes macro_diode_placed "diodes after legalization" 0 2
connect_supplies
detailed_placement

# ============================================================================
# Clock nets over the fanout limit
# ============================================================================

# The tree builder left a few gated trees with a root that drives 16 leaf
# buffers, above the kit's fanout limit of 8. Their loads are split into
# groups of eight, each behind a buffer of its own at the group's centre.
set block [ord::get_db_block]
set split 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] getMaster] ne [[ord::get_db] findMaster $antenna_diode]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] <= $clock_sink_cluster} continue
  for {set first 0} {$first < [llength $loads]} {incr first $clock_sink_cluster} {
    set group [lrange $loads $first [expr {$first + $clock_sink_cluster - 1}]]
    set x 0
    set y 0
    foreach iterm $group {
      lassign [[$iterm getInst] getLocation] load_x load_y
      incr x $load_x
      incr y $load_y
    }
    set name clock_split_$split
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_root_buffer] ${name}_cell]
    set output [odb::dbNet_create $block $name]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $output
    }
    $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    incr split
  }
}
puts "buffers added to clock nets over the fanout limit: $split"
if {$split} {
  detailed_placement
}

# ============================================================================
# Global route
# ============================================================================

# Overflow stops the stage, since detailed routing would not converge
global_route -congestion_iterations 100 -verbose \
  -congestion_report_file $build_dir/5_1_congestion.rpt

# ============================================================================
# Repair with global-route parasitics
# ============================================================================

# The bulk of design and timing repair is made here, ahead of the one
# detailed route. The margins cover what the extracted routes read worse
# than these estimates on run 12's routed database (runs/closure.rst).
estimate_parasitics -global_routing
report_corner_figures $build_dir/5_1_before_repair.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/5_1_before_repair_electrical.rpt

repair_design_all -slew_margin $route_slew_margin -cap_margin $route_cap_margin \
  -max_wire_length $route_max_wire_length
repair_timing -setup -setup_margin $route_setup_margin -repair_tns 100
repair_timing -hold -hold_margin $route_hold_margin -max_buffer_percent 20
detailed_placement

# Repair can put an SRAM pin or load on a new net and leave its diode on
# the old one, or with another group of loads: the diode follows its pin,
# and a net that this lifts over the fanout limit is split
# (flow/macro_diodes.tcl)
insert_macro_diodes macro_diode_repair "diodes after repair" 1 1
connect_supplies
detailed_placement
insert_macro_diodes macro_diode_repair_placed "diodes after legalization" 1 2
connect_supplies
detailed_placement

# The incremental router stopped on the repaired nets with GRT-0229, so
# the design is routed again in full, which takes a minute
global_route -congestion_iterations 100 -verbose \
  -congestion_report_file $build_dir/5_1_congestion_after_repair.rpt

# ============================================================================
# Antennas
# ============================================================================

# The diodes come last. A repair after them stopped with EST-0104
# (inconsistent parasitics state) even after a new global route, so their
# load is left to the ECO stage, which reads the extracted routes.
repair_flow_antennas $antenna_diode -iterations 5 -ratio_margin $antenna_margin
check_antennas -report_file $build_dir/5_1_antenna.rpt
check_placement -verbose

# ============================================================================
# Guides above the signal layers
# ============================================================================

# The router's top layer has no capacity, so no guide may lie on it
set tech [ord::get_db_tech]
set top_level [[$tech findLayer $max_signal_layer] getRoutingLevel]
set high_guides 0
foreach net [$block getNets] {
  foreach guide [$net getGuides] {
    if {[[$guide getLayer] getRoutingLevel] > $top_level} {
      incr high_guides
    }
  }
}
puts "route guides above $max_signal_layer: $high_guides"
if {$high_guides} {
  error "$high_guides route guides above $max_signal_layer"
}

# ============================================================================
# Timing at global route
# ============================================================================

if {[catch {estimate_parasitics -global_routing} message]} {
  puts "global-route parasitics unavailable ($message): timing below uses placement estimates"
  estimate_parasitics -placement
}
report_corner_figures $build_dir/5_1_global_route_timing.rpt
report_checks -path_delay max -scenes slow -format end -group_path_count 10 > $build_dir/5_1_global_route_paths.rpt
report_checks -path_delay min -scenes fast -format end -group_path_count 10 >> $build_dir/5_1_global_route_paths.rpt
report_checks -path_delay min -scenes slow -format end -group_path_count 10 >> $build_dir/5_1_global_route_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/5_1_electrical.rpt

write_db $build_dir/5_1_global_route.odb

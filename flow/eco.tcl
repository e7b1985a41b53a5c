# ============================================================================
# eco.tcl : last repairs on the routed database, routed incrementally
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] load.tcl]
set_thread_count $threads

set ::clock_tree_built 1
open_stage $build_dir/5_route.odb both
set_dont_use [get_lib_cells -quiet $dont_use]

set block [ord::get_db_block]

# Extracted parasitics of the routes, scaled a corner as sign-off does.
# The nets that a repair adds or changes have none and are taken as wire
# load models (EST-0027), so the bulk of repair is left to the global
# route and this stage touches few nets.
source [file join [file dirname [info script]] parasitics.tcl]
read_corner_spefs $build_dir/5_route
report_corner_figures $build_dir/5_4_eco_before.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/5_4_eco_before_electrical.rpt

# ============================================================================
# Repair
# ============================================================================

# Each instance's master and place, and each net's pins, so that the nets
# that a repair touches lose their old wires before the new route: wires
# left on resized or moved cells stopped the router with DRT-0206
# (checkConnectivity) in run 8.
proc layout_state {} {
  set insts [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set insts [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  set nets [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set nets [$net getName] [lsort $pins]
  }
  list $insts $nets
}

proc remove_touched_wires {before} {
  global fill_cells
  lassign $before before_insts before_nets
  lassign [layout_state] after_insts after_nets
  set touched [dict create]
  set changed_cells 0
  set block [ord::get_db_block]
  dict for {name state} $after_insts {
    if {[dict exists $before_insts $name] && [dict get $before_insts $name] eq $state} continue
    if {[lindex $state 0] ni $fill_cells} {
      incr changed_cells
    }
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] 1
      }
    }
  }
  dict for {name pins} $after_nets {
    if {![dict exists $before_nets $name] || [dict get $before_nets $name] ne $pins} {
      dict set touched $name 1
    }
  }
  set removed 0
  foreach name [dict keys $touched] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr removed
    }
  }
  puts "eco: $changed_cells cells new, resized or moved (fill left out), [dict size $touched] nets touched, $removed wires removed"
}

# The detailed router takes its top layer from set_routing_layers, which
# gives the global router TopMetal1, so it is held to the signal layers
proc route_signal_layers {args} {
  global min_signal_layer max_signal_layer router_top_layer
  set_routing_layers -signal $min_signal_layer-$max_signal_layer
  detailed_route {*}$args
  set_routing_layers -signal $min_signal_layer-$router_top_layer
}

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

# Clock and SRAM pins still over their slew get one buffer beside them for
# each net. In run 13 a tree buffer in the south band fed five registers in
# channel 2 over a leaf that routed round bank 2 (233 fF, 173 ps at the
# typical corner against sign-off's 150 ps), and a sg13g2_o21ai_1, which
# has no stronger size, left an SRAM data pin at 0.61 ns.
proc buffer_slow_pins {pins limit master prefix} {
  set groups [dict create]
  foreach pin $pins {
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew <= $limit} continue
    dict lappend groups [get_full_name [get_nets -of_objects $pin]] $pin
  }
  set count 0
  dict for {net group} $groups {
    set x 0.0
    set y 0.0
    foreach pin $group {
      set box [[sta::sta_to_db_pin $pin] getBBox]
      set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
      set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    set x [ord::dbu_to_microns [expr {round($x / [llength $group])}]]
    set y [ord::dbu_to_microns [expr {round($y / [llength $group])}]]
    insert_buffer -buffer_cell $master -load_pins $group -location [list $x $y] \
      -buffer_name ${prefix}_buffer_$count -net_name ${prefix}_net_$count
    puts [format "eco: %s buffer %d for %d pins of %s" $prefix $count [llength $group] $net]
    incr count
  }
  return $count
}

# Antennas of the detailed routes first: the diodes' nets are then routed
# with the repaired ones in one detailed route. Fill comes out so that new
# cells find room.
set before_insts [dict create]
foreach inst [$block getInsts] {
  dict set before_insts [$inst getName] [[$inst getMaster] getName]
}
set before [layout_state]
remove_fillers
set violations [check_antennas -report_file $build_dir/5_4_eco_antenna_before.rpt]
puts "eco antenna check before repair: $violations nets"
if {$violations} {
  repair_flow_antennas $antenna_diode -iterations 1 -ratio_margin $antenna_margin
}

global_route -start_incremental
buffer_slow_pins [get_pins -hierarchical */CLK] $eco_clock_pin_slew $eco_clock_buffer eco_clock_pin
repair_design_all -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
set sram_inputs [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*"] \
  -filter "direction == input && lib_pin_name !~ *CLK"]
buffer_slow_pins $sram_inputs $eco_sram_pin_slew $eco_pin_buffer eco_sram_pin
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $eco_buffer_percent
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100
puts "eco: [place_changed_cells $before_insts] new cells"
filler_placement $fill_cells
connect_supplies
check_placement -verbose
remove_touched_wires $before

# ============================================================================
# Route
# ============================================================================

# Only the touched nets lose their wires, and the router keeps every other
# net as routed
global_route -end_incremental -congestion_report_file $build_dir/5_4_eco_congestion.rpt
route_signal_layers -output_drc $build_dir/5_4_eco_drc.rpt \
  -droute_end_iter $route_iterations -verbose 1

# ============================================================================
# Antenna rounds
# ============================================================================

# New wires can break an antenna rule again. Each round puts diodes on the
# nets still over the ratio and routes only those nets again.
for {set round 1} {$round <= $antenna_rounds} {incr round} {
  set violations [check_antennas -report_file $build_dir/5_4_eco_antenna_$round.rpt]
  puts "eco antenna round $round: $violations nets"
  if {!$violations} break
  set before_insts [dict create]
  foreach inst [$block getInsts] {
    dict set before_insts [$inst getName] [[$inst getMaster] getName]
  }
  set before [layout_state]
  remove_fillers
  repair_flow_antennas $antenna_diode -iterations 1 -ratio_margin $antenna_margin
  place_changed_cells $before_insts
  filler_placement $fill_cells
  connect_supplies
  remove_touched_wires $before
  route_signal_layers -output_drc $build_dir/5_4_eco_drc_antenna_$round.rpt \
    -droute_end_iter $route_iterations -verbose 1
}
check_antennas -report_file $build_dir/5_4_eco_antenna_after.rpt

write_db $build_dir/5_eco.odb

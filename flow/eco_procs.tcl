# ============================================================================
# eco_procs.tcl : layout bookkeeping and pin buffers of the ECO stages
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
  with_cut_margin {detailed_route {*}$args}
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

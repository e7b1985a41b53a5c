# ============================================================================
# load.tcl : libraries, constraints and stage databases
# ============================================================================

proc read_flow_libraries {} {
  global cell_lib_slow sram_libs_slow
  read_liberty $cell_lib_slow
  foreach lib $sram_libs_slow {
    read_liberty $lib
  }
}

# Slow and fast corners in one session, for the repairs after the tree
proc read_flow_corners {} {
  global cell_lib_slow sram_libs_slow cell_lib_fast sram_libs_fast
  define_corners slow fast
  foreach corner {slow fast} {
    read_liberty -corner $corner [set cell_lib_$corner]
    foreach lib [set sram_libs_$corner] {
      read_liberty -corner $corner $lib
    }
  }
}

# The platform's RC script takes every cut at a tenth of the technology
# LEF's resistance (Via1 2 ohm against 20), and sign-off extracts with the
# LEF's, so the estimates do too
proc lef_cut_resistances {} {
  global tech_lef
  set stream [open $tech_lef]
  set text [read $stream]
  close $stream
  set resistances [dict create]
  set layer ""
  set cut 0
  foreach line [split $text \n] {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> layer]} {
      set cut 0
    } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
      set cut 1
    } elseif {$cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
      dict set resistances $layer $ohms
    } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
      set cut 0
    }
  }
  if {![dict size $resistances]} {
    error "no cut resistance read from $tech_lef"
  }
  return $resistances
}

proc set_lef_via_rc {} {
  dict for {layer ohms} [lef_cut_resistances] {
    if {$layer eq "Cont"} continue
    set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}]
  }
}

proc set_flow_layer_rc {} {
  global layer_rc extraction_cap_scale
  foreach corner [sta::scenes] {
    set scale [expr {[dict exists $extraction_cap_scale $corner] ? [dict get $extraction_cap_scale $corner] : 1.0}]
    dict for {layer figures} $layer_rc {
      lassign $figures resistance capacitance
      set corner_option [expr {[dict exists $extraction_cap_scale $corner] ? [list -corner $corner] : {}}]
      set_layer_rc -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $scale}] {*}$corner_option
    }
  }
}

# Every warning while the SDC is read is taken as an error, so that a name
# that matches nothing stops the flow
proc read_flow_constraints {} {
  global flow_sdc rc_script ideal_clock_slew sram_clock_advance
  rename ::sta::sta_warn ::sta::flow_sta_warn
  proc ::sta::sta_warn {id message} {
    error "STA-$id $message"
  }
  set failed [catch {
    foreach sdc $flow_sdc {
      read_sdc $sdc
    }
  } message]
  rename ::sta::sta_warn {}
  rename ::sta::flow_sta_warn ::sta::sta_warn
  if {$failed} {
    error "constraints: $message"
  }
  source $rc_script
  set_lef_via_rc
  set_flow_layer_rc
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
    return
  }

  # Before the tree the clock ports drive every sink through one net, which
  # would give the ideal clocks a slew of many nanoseconds
  set_clock_transition $ideal_clock_slew [all_clocks]

  # The tree will clock the SRAMs ahead of the channel registers, to cover
  # their input hold and to widen the read paths
  set srams [get_cells -filter "ref_name =~ RM_IHPSG13_*"]
  set_clock_latency [expr {-$sram_clock_advance}] \
    [get_pins -of_objects $srams -filter "lib_pin_name =~ A*_CLK"]
}

# check_setup must be clean. The scan data pins (SCD) are the only
# exception until the chains are stitched.
proc check_flow_constraints {report} {
  check_setup -verbose > $report
  set problems {}
  set stream [open $report]
  foreach line [split [read $stream] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string match Warning:* $line] || [string match */SCD $line]} continue
    lappend problems $line
  }
  close $stream
  if {[llength $problems]} {
    error "check_setup: [llength $problems] problems, see $report"
  }
}

proc set_flow_routing {} {
  global min_signal_layer router_top_layer layer_adjustments
  set_routing_layers -signal $min_signal_layer-$router_top_layer
  foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  set_global_routing_layer_adjustment $router_top_layer 1.0
}

# Runs the script with the plain spacing rule of each cut layer in
# cut_spacing_layers raised by cut_spacing_margin, and restores the rules
# afterwards, whether the script failed or not
proc with_cut_margin {script} {
  global cut_spacing_layers cut_spacing_margin
  set tech [ord::get_db_tech]
  set margin [ord::microns_to_dbu $cut_spacing_margin]
  set raised {}
  foreach name $cut_spacing_layers {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL" || [$layer getType] ne "CUT"} {
      error "with_cut_margin: $name is not a cut layer"
    }
    # The plain rule is the smallest; the adjacent-cut rule is wider
    set plain ""
    foreach rule [$layer getV54SpacingRules] {
      if {$plain eq "" || [$rule getSpacing] < [$plain getSpacing]} {
        set plain $rule
      }
    }
    if {$plain eq ""} {
      error "with_cut_margin: $name has no spacing rule"
    }
    lappend raised $plain [$plain getSpacing]
    $plain setSpacing [expr {[$plain getSpacing] + $margin}]
    puts [format "cut spacing: %s %.3f um while routing" $name [ord::dbu_to_microns [$plain getSpacing]]]
  }
  set status [catch {uplevel 1 $script} result options]
  foreach {rule spacing} $raised {
    $rule setSpacing $spacing
  }
  return -options $options $result
}

# Antenna jumpers go one layer up, so the repair takes Metal5 as the top
proc repair_flow_antennas {args} {
  global min_signal_layer max_signal_layer router_top_layer
  set_routing_layers -signal $min_signal_layer-$max_signal_layer
  repair_antennas {*}$args
  set_routing_layers -signal $min_signal_layer-$router_top_layer
}

proc open_stage {odb {corners single}} {
  read_db $odb
  if {$corners eq "both"} {
    read_flow_corners
  } else {
    read_flow_libraries
  }
  read_flow_constraints
  set_flow_routing
}

# Worst setup and hold slack and setup TNS of each corner, also into a file
proc report_corner_figures {report} {
  set stream [open $report w]
  foreach corner [sta::scenes] {
    puts $stream [format "%-6s setup WNS %8.3f ns  TNS %10.3f ns  hold WNS %8.3f ns  hold TNS %10.3f ns" $corner \
      [sta::worst_slack -scene $corner -max] [sta::total_negative_slack -scene $corner -max] \
      [sta::worst_slack -scene $corner -min] [sta::total_negative_slack -scene $corner -min]]
  }
  close $stream
  set stream [open $report]
  puts [read $stream]
  close $stream
}

# VDDARRAY! of every SRAM is tied to VDD
proc connect_supplies {} {
  add_global_connection -net VDD -pin_pattern {^VDD$}       -power
  add_global_connection -net VDD -pin_pattern {^VDD!$}      -power
  add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$}       -ground
  add_global_connection -net VSS -pin_pattern {^VSS!$}      -ground
  global_connect
}

# Database and timing objects are Tcl handles that spell a memory address,
# and the addresses change from run to run. A list of them is put in order
# by name, never by the handle, so that a stage does its edits in the same
# order every time (two clean runs of 925cbf5 parted at the scan stage:
# the flops were swapped in address order, and each net's pin order
# followed it).
proc sort_db_objects {objects} {
  set named [dict create]
  foreach object $objects {
    dict set named [$object getName] $object
  }
  set sorted {}
  foreach name [lsort [dict keys $named]] {
    lappend sorted [dict get $named $name]
  }
  return $sorted
}

proc sort_sta_objects {objects} {
  set named [dict create]
  foreach object $objects {
    dict set named [get_full_name $object] $object
  }
  set sorted {}
  foreach name [lsort [dict keys $named]] {
    lappend sorted [dict get $named $name]
  }
  return $sorted
}

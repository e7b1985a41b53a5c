# ============================================================================
# check_floorplan.tcl : placed design against the floorplan and scan targets
# ============================================================================

source flow/settings.tcl
source flow/load.tcl

set stage [expr {[info exists ::env(FLOW_STAGE)] ? $::env(FLOW_STAGE) : "3_place"}]
open_stage $build_dir/$stage.odb

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set failures 0

proc result {name ok detail} {
  global failures
  puts [format "%-4s %-22s %s" [expr {$ok ? "pass" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr failures
  }
}

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

# ============================================================================
# Targets of the specification
# ============================================================================

set target_utilization 0.52
set utilization_below  0.08
set utilization_above  0.02
set target_keepout     {350.0 300.0}
set target_aspect      {1.49 1.51}
set target_top_layer   Metal5
set target_pin_layers  {Metal2 Metal3}
set target_taps        {south 3 west 2}

# Edge of every port, by pattern, first match wins
set target_edges {
  pen_*      west
  pix_*      south
  drv_*      south
  core_clk   north
  core_rst_n north
  tck        north
  tms        north
  tdi        north
  tdo        north
  trst_n     north
  test_mode  north
  scan_*     north
}

# ============================================================================
# Settings
# ============================================================================

result settings_utilization [expr {$utilization_target == $target_utilization}] \
  "target $utilization_target, specification $target_utilization"
result settings_keepout [expr {$keepout_width == [lindex $target_keepout 0] && $keepout_height == [lindex $target_keepout 1]}] \
  "$keepout_width x $keepout_height um"
result settings_top_layer [expr {$max_signal_layer eq $target_top_layer}] \
  "signals up to $max_signal_layer, specification $target_top_layer"
result settings_scan [expr {$scan_excluded eq "u_tap." && [lsort $scan_clocks] eq {core_clk pen_clk}}] \
  "scan clocks $scan_clocks, excluded $scan_excluded"

# ============================================================================
# Outline and utilization
# ============================================================================

set die  [$block getDieArea]
set core [$block getCoreArea]
set aspect [expr {double([$die dx]) / [$die dy]}]
result die_aspect [expr {$aspect >= [lindex $target_aspect 0] && $aspect <= [lindex $target_aspect 1]}] \
  [format "%.1f x %.1f um, %.3f" [microns [$die dx]] [microns [$die dy]] $aspect]

set keepout_x0 [expr {[$die xMax] - [ord::microns_to_dbu [lindex $target_keepout 0]]}]
set keepout_y0 [expr {[$die yMax] - [ord::microns_to_dbu [lindex $target_keepout 1]]}]

proc in_keepout {x0 y0 x1 y1} {
  global keepout_x0 keepout_y0 die
  return [expr {$x1 > $keepout_x0 && $y1 > $keepout_y0 && $x0 < [$die xMax] && $y0 < [$die yMax]}]
}

set cell_area 0.0
set macro_area 0.0
set cells_in_keepout 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[in_keepout [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
    incr cells_in_keepout
  }
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller] && ![string match *decap* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}

set overlap_x [expr {max(0, [$core xMax] - max([$core xMin], $keepout_x0))}]
set overlap_y [expr {max(0, [$core yMax] - max([$core yMin], $keepout_y0))}]
set free_area [expr {[microns [$core dx]] * [microns [$core dy]] - [microns $overlap_x] * [microns $overlap_y]}]
set utilization [expr {($cell_area + $macro_area) / $free_area}]
result utilization [expr {$utilization >= $target_utilization - $utilization_below &&
                          $utilization <= $target_utilization + $utilization_above}] \
  [format "%.1f%% (cells %.0f um2, macros %.0f um2, core less keep-out %.0f um2), placed band %.0f%% to %.0f%%" \
    [expr {100 * $utilization}] $cell_area $macro_area $free_area \
    [expr {100 * ($target_utilization - $utilization_below)}] [expr {100 * ($target_utilization + $utilization_above)}]]

# ============================================================================
# Keep-out
# ============================================================================

result keepout_cells [expr {$cells_in_keepout == 0}] "$cells_in_keepout instances"

set rows_in_keepout 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[in_keepout [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
    incr rows_in_keepout
  }
}
result keepout_rows [expr {$rows_in_keepout == 0}] "$rows_in_keepout rows"

set top_metal2 [$tech findLayer TopMetal2]
set shapes_in_keepout 0
set top_metal2_shapes 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set layer [[$box getBlockVia] getTopLayer]
      } else {
        set layer [$box getTechLayer]
      }
      if {$layer eq $top_metal2} {
        incr top_metal2_shapes
      } elseif {[in_keepout [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
        incr shapes_in_keepout
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[in_keepout [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
        incr shapes_in_keepout
      }
    }
  }
}
result keepout_shapes [expr {$shapes_in_keepout == 0}] "$shapes_in_keepout supply or pin shapes below TopMetal2"
result no_topmetal2 [expr {$top_metal2_shapes == 0}] "$top_metal2_shapes TopMetal2 shapes"

# ============================================================================
# Pins and taps
# ============================================================================

set wrong_side {}
set wrong_layer {}
set taps {}
foreach bterm [$block getBTerms] {
  set name [string map {\\ {}} [$bterm getName]]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$box xMin] == [$die xMin]} {
        set side west
      } elseif {[$box xMax] == [$die xMax]} {
        set side east
      } elseif {[$box yMin] == [$die yMin]} {
        set side south
      } elseif {[$box yMax] == [$die yMax]} {
        set side north
      } else {
        set side inside
      }
      if {[$bterm getSigType] in {POWER GROUND}} {
        if {$layer eq "TopMetal1"} {
          dict lappend taps [$bterm getSigType] $side
        }
        continue
      }
      set expected none
      foreach {pattern edge} $target_edges {
        if {[string match $pattern $name]} {
          set expected $edge
          break
        }
      }
      if {$side ne $expected} {
        lappend wrong_side "$name ($side)"
      }
      if {$layer ni $target_pin_layers} {
        lappend wrong_layer "$name ($layer)"
      }
    }
  }
}
result pin_sides [expr {![llength $wrong_side]}] "[llength $wrong_side] misplaced [lrange $wrong_side 0 4]"
result pin_layers [expr {![llength $wrong_layer]}] "[llength $wrong_layer] off $target_pin_layers [lrange $wrong_layer 0 4]"

foreach type {POWER GROUND} {
  set sides [expr {[dict exists $taps $type] ? [dict get $taps $type] : {}}]
  set ok 1
  foreach {side count} $target_taps {
    if {[llength [lsearch -all -exact $sides $side]] != $count} {
      set ok 0
    }
  }
  if {[llength $sides] != 5} {
    set ok 0
  }
  result taps_[string tolower $type] $ok "[llength $sides] TopMetal1 taps: [lsort $sides]"
}

# ============================================================================
# Macros
# ============================================================================

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^g_bank\[(\d)\]\.u_(overlay|phase)\.u_sram$} $name -> bank role]} {
    set sram($role,$bank) $inst
  } elseif {$name eq "u_defer.u_sram"} {
    set sram(defer) $inst
  } elseif {[regexp {^g_wave\[(\d)\]\.u_table\.u_sram$} $name -> copy]} {
    set sram(table,$copy) $inst
  }
}

set mid_x [expr {([$core xMin] + [$core xMax]) / 2}]
foreach bank {0 1 2 3} {
  set phase   $sram(phase,$bank)
  set overlay $sram(overlay,$bank)
  set phase_box   [$phase getBBox]
  set overlay_box [$overlay getBBox]
  set channel [expr {[$overlay_box yMin] - [$phase_box yMax]}]
  set west [expr {[$phase_box xMax] < $mid_x}]
  set ok [expr {[$phase getOrient] eq "MX" && [$overlay getOrient] eq "R0" && $channel > 0 &&
                [$phase_box xMin] == [$overlay_box xMin] && $west == ($bank < 2)}]
  result pair_$bank $ok [format "phase %s, overlay %s, channel %.1f um, %s column" \
    [$phase getOrient] [$overlay getOrient] [microns $channel] [expr {$west ? "west" : "east"}]]
}

set defer_box [$sram(defer) getBBox]
set bank_box  [$sram(phase,0) getBBox]
result defer_bank [expr {[$sram(defer) getOrient] eq "MX" && [$defer_box yMax] < [$bank_box yMin] &&
                         [$defer_box xMin] < [$bank_box xMax] && [$defer_box xMax] > [$bank_box xMin]}] \
  "[$sram(defer) getOrient], under the west column"

set lower_box [$sram(table,0) getBBox]
set upper_box [$sram(table,1) getBBox]
set east_box  [$sram(phase,2) getBBox]
result wave_tables [expr {[$sram(table,0) getOrient] eq "MX" && [$sram(table,1) getOrient] eq "R0" &&
                          [$lower_box yMax] < [$upper_box yMin] && [$upper_box yMax] < [$east_box yMin] &&
                          [$lower_box xMin] < [$east_box xMax] && [$lower_box xMax] > [$east_box xMin]}] \
  "[$sram(table,0) getOrient] under [$sram(table,1) getOrient], facing, under the east column"

set outside_regions 0
set region_members 0
foreach region [$block getRegions] {
  set box [lindex [$region getBoundaries] 0]
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      incr region_members
      set cell [$inst getBBox]
      if {[$cell xMin] < [$box xMin] || [$cell yMin] < [$box yMin] || [$cell xMax] > [$box xMax] || [$cell yMax] > [$box yMax]} {
        incr outside_regions
      }
    }
  }
}
# One read-data region beside each SRAM's DOUT edge
set sram_count [llength [array names sram]]
result read_data_regions [expr {[llength [$block getRegions]] == $sram_count && $region_members > 0 && $outside_regions == 0}] \
  "[llength [$block getRegions]] regions, $region_members registers, $outside_regions outside"

# ============================================================================
# Scan
# ============================================================================

set scan_masters [dict values $scan_equivalents]
set plain 0
set tap_scan 0
set examples {}
foreach clock {core_clk pen_clk} {
  foreach cell [all_registers -clock [get_clocks $clock] -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[[$inst getMaster] isBlock]} continue
    set name [string map {\\ {}} [$inst getName]]
    if {[string first u_tap. $name] != 0 && [[$inst getMaster] getName] ni $scan_masters} {
      incr plain
      lappend examples $name
    }
  }
}
foreach inst [$block getInsts] {
  if {[string first u_tap. [string map {\\ {}} [$inst getName]]] == 0 && [[$inst getMaster] getName] in $scan_masters} {
    incr tap_scan
  }
}
result scan_flops [expr {$plain == 0}] "$plain core_clk or pen_clk flops without scan [lrange [lsort -unique $examples] 0 2]"
result scan_tap [expr {$tap_scan == 0}] "$tap_scan scan flops in u_tap"

# ============================================================================
# Routing layers
# ============================================================================

# Special wires of every signal and clock net in the database, and routed
# wires in the stage's DEF, whose NETS section names each wire's layer
set top_level [[$tech findLayer $target_top_layer] getRoutingLevel]
set high_signal 0
set above {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} {
    lappend above [$layer getName]
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] > $top_level} {
        incr high_signal
      }
    }
  }
}
if {[file exists $build_dir/$stage.def]} {
  set stream [open $build_dir/$stage.def]
  set in_nets 0
  while {[gets $stream line] >= 0} {
    if {[string match "NETS *" $line]} {
      set in_nets 1
    } elseif {[string match "END NETS*" $line]} {
      break
    } elseif {$in_nets} {
      foreach layer $above {
        if {[string first " $layer " $line] >= 0} {
          incr high_signal
        }
      }
    }
  }
  close $stream
}
result signal_layers [expr {$high_signal == 0 && [[$tech findLayer $max_signal_layer] getRoutingLevel] <= $top_level}] \
  "$high_signal signal shapes above $target_top_layer, routing limited to $max_signal_layer"

puts "[expr {$failures ? "FAIL" : "PASS"}]: $failures failed checks on $build_dir/$stage.odb"
if {$failures} {
  exit 1
}

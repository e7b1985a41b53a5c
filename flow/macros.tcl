# ============================================================================
# macros.tcl : SRAM placement and read-data regions
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] load.tcl]
set_thread_count $threads
open_stage $build_dir/2_2_scan.odb

set block [ord::get_db_block]
set core  [$block getCoreArea]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_x1 [$core xMax]
set core_y1 [$core yMax]

set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

proc dbu {microns} {
  return [ord::microns_to_dbu $microns]
}

# ============================================================================
# SRAM instances
# ============================================================================

foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name   [string map {\\ {}} [$inst getName]]
  if {$master eq $bank_master && [regexp {^g_bank\[(\d+)\]\.u_(overlay|phase)\.u_sram$} $name -> bank role]} {
    set sram($role,$bank) $inst
  } elseif {$master eq $bank_master && $name eq "u_defer.u_sram"} {
    set sram(defer) $inst
  } elseif {$master eq $table_master && [regexp {^g_wave\[(\d+)\]\.u_table\.u_sram$} $name -> copy]} {
    set sram(table,$copy) $inst
  } elseif {[[$inst getMaster] isBlock]} {
    error "macro $name ($master) has no place in the floorplan"
  }
}

set expected {defer table,0 table,1}
foreach bank {0 1 2 3} {
  lappend expected overlay,$bank phase,$bank
}
foreach key $expected {
  if {![info exists sram($key)]} {
    error "SRAM $key not found"
  }
}

set bank_width   [[$sram(defer) getMaster] getWidth]
set bank_height  [[$sram(defer) getMaster] getHeight]

# ============================================================================
# Positions from the data flow
# ============================================================================

# Every SRAM has its signal pins along its bottom edge, so R0 faces down and
# MX faces up. A pair is its phase bank (MX) under its channel and its
# overlay bank (R0) over it. Pairs 0 and 1 form the west column and pairs 2
# and 3 the east column, with the span issue and lanes between them. The
# defer bank sits under the west column and the waveform tables face each
# other under the east column, both beside the scan engine at the pixel pins.

# Channel height from the merge unit and scan slice of the largest pair
foreach bank {0 1 2 3} {
  set pair_area($bank) 0.0
}
foreach inst [$block getInsts] {
  if {[regexp {^g_pair\\?\[(\d+)\\?\]\.} [$inst getName] -> bank]} {
    set master [$inst getMaster]
    set pair_area($bank) [expr {$pair_area($bank) +
      [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
}
set largest_pair [tcl::mathfunc::max {*}[lmap bank {0 1 2 3} {set pair_area($bank)}]]
set channel [dbu [expr {max($channel_height, $largest_pair / ($channel_density * [ord::dbu_to_microns $bank_width]))}]]
set channel [expr {(($channel + $row_height - 1) / $row_height) * $row_height}]
puts [format "channel: %.1f um for %.0f um2 of merge and slice logic" [ord::dbu_to_microns $channel] $largest_pair]

set west_x    [expr {$core_x0 + [dbu $west_strip]}]
set east_x    [expr {$core_x1 - [dbu $channel_outer] - $bank_width}]
set column_y  [expr {$core_y0 + [dbu $south_band]}]
set pair_step [expr {2 * $bank_height + $channel + [dbu $pair_gap]}]

proc snap {value origin pitch} {
  return [expr {$origin + round(double($value - $origin) / $pitch) * $pitch}]
}

proc place_sram {inst x y orient} {
  global core_x0 core_y0 site_width row_height
  $inst setOrient $orient
  $inst setLocation [snap $x $core_x0 $site_width] [snap $y $core_y0 $row_height]
  $inst setPlacementStatus FIRM
}

foreach bank {0 1 2 3} {
  set x [expr {$bank < 2 ? $west_x : $east_x}]
  set y [expr {$column_y + ($bank % 2) * $pair_step}]
  place_sram $sram(phase,$bank) $x $y MX
  set phase_top [[$sram(phase,$bank) getBBox] yMax]
  place_sram $sram(overlay,$bank) $x [expr {$phase_top + $channel}] R0
}

place_sram $sram(defer) $west_x $core_y0 MX
place_sram $sram(table,0) $east_x $core_y0 MX
set table_top [[$sram(table,0) getBBox] yMax]
place_sram $sram(table,1) $east_x [expr {$table_top + [dbu $table_channel]}] R0

# ============================================================================
# Legality
# ============================================================================

set grid [[ord::get_db_tech] getManufacturingGrid]
set keepout_x0 [dbu [expr {$die_width - $keepout_width}]]
set keepout_y0 [dbu [expr {$die_height - $keepout_height}]]

set placed [lsort [array names sram]]
foreach key $placed {
  set box [$sram($key) getBBox]
  if {[$box xMin] < $core_x0 || [$box yMin] < $core_y0 || [$box xMax] > $core_x1 || [$box yMax] > $core_y1} {
    error "SRAM $key lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    error "SRAM $key is off the manufacturing grid"
  }
  if {[$box xMax] + [dbu $macro_halo] > $keepout_x0 && [$box yMax] + [dbu $macro_halo] > $keepout_y0} {
    error "SRAM $key or its halo enters the keep-out"
  }
  foreach other $placed {
    if {$other eq $key} continue
    set other_box [$sram($other) getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "SRAM $key overlaps $other"
    }
  }
  puts [format "%-10s %-28s %-3s %9.2f %9.2f" $key [$sram($key) getName] [$sram($key) getOrient] \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
}

# Rows under the macros and their halos
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] > $keepout_x0 && [$box yMax] > $keepout_y0} {
    error "row [$row getName] enters the keep-out"
  }
}

# ============================================================================
# Read-data regions
# ============================================================================

# The registers that take a bank's DOUT, directly or through the forwarding
# mux, are found by tracing the DOUT nets to the D pins of the reading
# unit's registers.
proc dout_registers {sram prefix pattern} {
  set found {}
  set nets {}
  foreach iterm [$sram getITerms] {
    if {[string match A_DOUT* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  for {set depth 0} {$depth < 3 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      foreach sink [$net getITerms] {
        if {![$sink isInputSignal]} continue
        set inst [$sink getInst]
        if {[string first $prefix [string map {\\ {}} [$inst getName]]] != 0} continue
        if {[[$inst getMaster] isSequential]} {
          if {[[$sink getMTerm] getName] eq "D" && [string match $pattern [$inst getName]]} {
            lappend found $inst
          }
          continue
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set nets [sort_db_objects $next]
  }
  return [sort_db_objects $found]
}

# Rows beside the DOUT edge, whole rows only and clear of the halo. The
# pins lie on the bottom edge at R0 and on the top edge at MX.
proc read_data_region {name inst registers} {
  global block core_y0 row_height rows_height halo read_data_reach read_data_region_type
  set box [$inst getBBox]
  if {[$inst getOrient] eq "R0"} {
    set y1 [expr {$core_y0 + (([$box yMin] - $halo - $core_y0) / $row_height) * $row_height}]
    set y0 [expr {$y1 - $rows_height}]
    set reach [expr {[$box yMin] - $y0}]
  } else {
    set y0 [expr {$core_y0 + (([$box yMax] + $halo - $core_y0 + $row_height - 1) / $row_height) * $row_height}]
    set y1 [expr {$y0 + $rows_height}]
    set reach [expr {$y1 - [$box yMax]}]
  }
  if {$reach > [dbu $read_data_reach]} {
    error "read-data region $name reaches beyond $read_data_reach um"
  }
  if {![llength $registers]} {
    error "no read-data register found for $name"
  }

  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [$box xMin] $y0 [$box xMax] $y1
  $region setRegionType $read_data_region_type
  set group [odb::dbGroup_create $region $name]
  foreach register $registers {
    $group addInst $register
  }
  puts [format "%s: %d registers, %.1f um from DOUT" $name [llength $registers] [ord::dbu_to_microns $reach]]
}

set rows_height [expr {$read_data_rows * $row_height}]
set halo [dbu $macro_halo]
foreach bank {0 1 2 3} {
  foreach role {overlay phase} {
    read_data_region read_data_${role}_$bank $sram($role,$bank) \
      [dout_registers $sram($role,$bank) "g_pair\[$bank\].u_merge." $read_data_pattern]
  }
}

# The defer bank is read by the bank controller and each waveform table by
# its lane of the scan engine
read_data_region read_data_defer $sram(defer) \
  [dout_registers $sram(defer) "u_bank_ctrl." $defer_read_pattern]
foreach copy {0 1} {
  read_data_region read_data_table_$copy $sram(table,$copy) \
    [dout_registers $sram(table,$copy) "u_scan.g_dout\[$copy\]." $table_read_pattern]
}

write_db $build_dir/2_3_macros.odb

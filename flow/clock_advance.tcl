# ============================================================================
# clock_advance.tcl : SRAM clock advance over the SRAMs' own registers
# ============================================================================

# Clock arrival of a pin, midway between early and late. Without a corner
# the session must hold exactly one.
proc arrival {pin {corner ""}} {
  set vertex [lindex [$pin vertices] 0]
  set times [::clock_arrival::at_vertex $vertex rise]
  if {![dict exists $times core_clk]} {
    return ""
  }
  if {$corner eq ""} {
    return [lindex [dict get $times core_clk] 1]
  }
  return [dict get $times core_clk $corner]
}

# The registers that an SRAM exchanges data with
proc neighbours {inst} {
  set name [get_full_name $inst]
  set registers {}
  set inputs [get_pins $name/A_* -filter "direction == input && lib_pin_name !~ A_BIST* && lib_pin_name != A_CLK"]
  foreach cell [get_cells -quiet [get_fanin -to $inputs -startpoints_only -only_cells -flat]] {
    lappend registers $cell
  }
  foreach cell [get_cells -quiet [get_fanout -from [get_pins $name/A_DOUT*] -endpoints_only -only_cells -flat]] {
    lappend registers $cell
  }
  return [sort_sta_objects $registers]
}

proc find_neighbours {srams} {
  set found {}
  foreach inst $srams {
    dict set found $inst [neighbours $inst]
  }
  return $found
}

# A_CLK arrival, mean register arrival and register count of every SRAM,
# in ns
proc measure_advance {srams neighbours {corner ""}} {
  sta::worst_slack_cmd max
  set result {}
  foreach inst $srams {
    set total 0.0
    set count 0
    foreach cell [dict get $neighbours $inst] {
      if {[string match RM_IHPSG13_* [get_property $cell ref_name]]} continue
      set pin [lindex [get_pins -quiet -of_objects $cell -filter "lib_pin_name == CLK"] 0]
      if {$pin eq ""} continue
      set time [arrival $pin $corner]
      if {$time eq ""} continue
      set total [expr {$total + $time}]
      incr count
    }
    set macro [arrival [get_pins [get_full_name $inst]/A_CLK] $corner]
    dict set result $inst [list [expr {1e9 * $macro}] [expr {1e9 * $total / $count}] $count]
  }
  return $result
}

proc mean_advance {table} {
  set sum 0.0
  dict for {inst entry} $table {
    lassign $entry macro mean
    set sum [expr {$sum + $mean - $macro}]
  }
  return [expr {$sum / [dict size $table]}]
}

proc write_advance {report table corner} {
  set stream [open $report a]
  puts $stream [format "%-32s %9s %9s %9s %6s" SRAM "A_CLK" "registers" advance count]
  dict for {inst entry} $table {
    lassign $entry macro mean count
    puts $stream [format "%-32s %9.3f %9.3f %9.3f %6d" [get_full_name $inst] $macro $mean [expr {$mean - $macro}] $count]
  }
  puts $stream [format "mean advance %.3f ns at %s\n" [mean_advance $table] $corner]
  close $stream
}

# Delay cells at the heads of the SRAM branches whose macros lead their
# registers by more than the target and the tolerance at the corner given.
# A branch takes as many cells as cover the excess of its macros' mean
# advance, rounded as balance_branches rounds, and the cells are named with
# the prefix. Returns the number of cells.
proc balance_sram_advance {branches srams neighbours target corner prefix} {
  global clock_delay_cell clock_delay_cell_delay clock_advance_tolerance
  set block [ord::get_db_block]
  set advances [dict create]
  dict for {inst entry} [measure_advance $srams $neighbours $corner] {
    lassign $entry macro mean
    dict set advances [[sta::sta_to_db_inst $inst] getName] [expr {$mean - $macro}]
  }
  set cells 0
  dict for {name net} $branches {
    set macros [lsort -unique [lmap pin [clock_sinks $net] {regsub {/[^/]*$} $pin {}}]]
    set sum 0.0
    foreach macro $macros {
      set sum [expr {$sum + [dict get $advances $macro]}]
    }
    set advance [expr {$sum / [llength $macros]}]
    set excess [expr {$advance - $target}]
    set count [expr {$excess > $clock_advance_tolerance ? int($excess / $clock_delay_cell_delay + 0.3) : 0}]
    puts [format "SRAM branch %s: mean advance %.3f ns over %d macros, %d delay cells" $name $advance [llength $macros] $count]
    for {set index 0} {$index < $count} {incr index} {
      set head [[$block findInst clock_head_${name}_cell] findITerm A]
      lassign [[$head getInst] getLocation] x y
      set net_in [place_clock_buffer $clock_delay_cell clock_delay_$prefix${name}_$index [$head getNet] $x $y]
      $head disconnect
      $head connect $net_in
      incr cells
    }
  }
  return $cells
}

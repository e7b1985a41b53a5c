# ============================================================================
# clock_trunk.tcl : core_clk trunk and branches, shared clock net procedures
# ============================================================================

# The plan's tree: core_clk enters at the north edge and runs on a trunk to
# a hub in the middle strip, which branches to the four channels, the
# south band, the north band and the middle strip itself. Every register
# clock pin joins the branch whose tap is nearest, and the tree builder
# then builds one tree under each tap. The branches are balanced
# afterwards by delay cells at their heads.

# A repeater every clock_repeater_distance on a net with one driver and one
# load, along x first and then y. Returns the number of repeaters.
proc buffer_long_net {net} {
  global clock_root_buffer clock_repeater_distance
  set block [ord::get_db_block]
  set driver {}
  set load {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      set load $iterm
    }
  }
  lassign [[$driver getInst] getLocation] x0 y0
  lassign [[$load getInst] getLocation] x1 y1
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set count [expr {int($length / [ord::microns_to_dbu $clock_repeater_distance])}]
  $load disconnect
  set previous $net
  for {set index 1} {$index <= $count} {incr index} {
    set along [expr {double($index) / ($count + 1) * $length}]
    if {$along <= abs($x1 - $x0)} {
      set x [expr {$x0 + round($along * ($x1 > $x0 ? 1 : -1))}]
      set y $y0
    } else {
      set x $x1
      set y [expr {$y0 + round(($along - abs($x1 - $x0)) * ($y1 > $y0 ? 1 : -1))}]
    }
    set name [$net getName]_repeater_$index
    set repeater [odb::dbInst_create $block [[ord::get_db] findMaster $clock_root_buffer] ${name}_cell]
    set output [odb::dbNet_create $block $name]
    [$repeater findITerm A] connect $previous
    [$repeater findITerm X] connect $output
    $repeater setLocation $x $y
    $repeater setPlacementStatus PLACED
    set previous $output
  }
  $load connect $previous
  return $count
}

# Centre of a pin, in dbu
proc iterm_centre {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# A placed buffer from net_in to a new net
proc place_clock_buffer {master name net_in x y} {
  set block [ord::get_db_block]
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_cell]
  set net [odb::dbNet_create $block $name]
  [$cell findITerm A] connect $net_in
  [$cell findITerm X] connect $net
  $cell setLocation [expr {round($x)}] [expr {round($y)}]
  $cell setPlacementStatus PLACED
  return $net
}

# The cells from a clock pin back to the port, nearest first
proc clock_source_cells {iterm} {
  set cells {}
  while {1} {
    set driver ""
    foreach pin [[$iterm getNet] getITerms] {
      if {[$pin isOutputSignal]} {
        set driver $pin
      }
    }
    if {$driver eq ""} {
      return $cells
    }
    set inst [$driver getInst]
    lappend cells [$inst getName]
    set iterm ""
    foreach pin [$inst getITerms] {
      set mterm [$pin getMTerm]
      if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL" && [$pin getNet] ne "NULL"} {
        set iterm $pin
      }
    }
    if {$iterm eq ""} {
      error "clock path of [$inst getName] has no input"
    }
  }
}

# Tap places from the SRAM placement, in dbu: name -> {x y}
proc clock_taps {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {[regexp {g_bank\\?\[(\d)\\?\]\.u_(phase|overlay)} [$inst getName] -> bank kind]} {
      set box($bank,$kind) [$inst getBBox]
    }
  }
  set west_x1 [[set box(0,phase)] xMax]
  set east_x0 [[set box(2,phase)] xMin]
  set middle_x [expr {($west_x1 + $east_x0) / 2}]
  set column_y0 [[set box(0,phase)] yMin]
  set column_y1 [[set box(1,overlay)] yMax]
  set taps [dict create]
  foreach bank {0 1 2 3} {
    set phase $box($bank,phase)
    set overlay $box($bank,overlay)
    dict set taps channel_$bank [list [expr {([$phase xMin] + [$phase xMax]) / 2}] \
      [expr {([$phase yMax] + [$overlay yMin]) / 2}]]
  }
  dict set taps south [list $middle_x [expr {([$core yMin] + $column_y0) / 2}]]
  dict set taps north [list $middle_x [expr {($column_y1 + [$core yMax]) / 2}]]
  dict set taps middle [list $middle_x [expr {($column_y0 + $column_y1) / 2}]]
  return $taps
}

# A branch for each tap: a head buffer at the hub, repeaters and the tap
# buffer. Returns the tap nets: name -> net.
proc build_branches {hub_net hub_x hub_y taps prefix} {
  global clock_root_buffer
  set branches [dict create]
  dict for {name place} $taps {
    lassign $place x y
    set head [place_clock_buffer $clock_root_buffer clock_head_$prefix$name $hub_net $hub_x $hub_y]
    set tap [place_clock_buffer $clock_root_buffer clock_branch_$prefix$name $head $x $y]
    puts "clock branch $prefix$name at ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y]): [buffer_long_net $head] repeaters"
    dict set branches $prefix$name $tap
  }
  return $branches
}

# Builds the trunk from the core_clk pin to the hub and a branch from the
# hub to each tap, and moves every load of core_clk to its nearest tap.
# Returns the branch nets: name -> net.
proc build_clock_trunk {} {
  global clock_root_buffer
  set block [ord::get_db_block]
  set core_net [[$block findBTerm core_clk] getNet]
  set loads [$core_net getITerms]
  set taps [clock_taps]

  set port_box [lindex [[lindex [[$block findBTerm core_clk] getBPins] 0] getBoxes] 0]
  set pin_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
  set pin_y [expr {[$port_box yMin] - [ord::microns_to_dbu 40.0]}]
  lassign [dict get $taps middle] hub_x hub_y

  # Trunk: feed buffer at the pin, repeaters, hub buffer
  set trunk [place_clock_buffer $clock_root_buffer clock_trunk $core_net $pin_x $pin_y]
  set hub_net [place_clock_buffer $clock_root_buffer clock_hub $trunk $hub_x $hub_y]
  puts "clock trunk: [buffer_long_net $trunk] repeaters"

  set branches [build_branches $hub_net $hub_x $hub_y $taps ""]

  # Every former load joins the nearest tap
  set counts [dict create]
  foreach load $loads {
    set box [$load getBBox]
    set px [expr {([$box xMin] + [$box xMax]) / 2}]
    set py [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    set best_distance 0
    dict for {name place} $taps {
      lassign $place x y
      set distance [expr {abs($px - $x) + abs($py - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $name
        set best_distance $distance
      }
    }
    $load disconnect
    $load connect [dict get $branches $best]
    dict incr counts $best
  }
  dict for {name count} $counts {
    puts "clock branch $name: $count clock pins"
  }
  return $branches
}

# Register and SRAM clock pins below a clock net, through buffers,
# inverters and clock gates: a list of pin names
proc clock_sinks {net} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^sg13g2_(buf|inv|slgcp|lgcp)_} $master]} {
        foreach pin [$inst getITerms] {
          if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
            lappend nets [$pin getNet]
          }
        }
      } elseif {[[$iterm getMTerm] getName] in [concat CLK $::clock_sram_pins]} {
        lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $sinks
}

# Mean clock arrival (ns) of each branch's clock pins at the named corner,
# or at the session's one corner
proc branch_arrivals {branch_sinks {corner ""}} {
  sta::worst_slack_cmd max
  set means [dict create]
  dict for {name pins} $branch_sinks {
    set total 0.0
    set count 0
    foreach pin $pins {
      set time [arrival [get_pins $pin] $corner]
      if {$time eq ""} continue
      set total [expr {$total + $time}]
      incr count
    }
    dict set means $name [expr {1e9 * $total / $count}]
  }
  return $means
}

# Delay cells at the heads of the branches that arrive early, until every
# branch's mean lies within the tolerance of the latest one. A branch takes
# as many cells as cover its lag, rounded down unless 0.7 of a cell is
# missing: one cell at a time, the branches overtook each other by a cell's
# delay (0.12 ns against the 0.08 ns tolerance) and ran out of steps. With
# clock_balance_fixed_target the latest branch of the first step stays the
# target. Each step first runs the parasitics command (none on extracted
# routes), measures at the corner given, and names its cells with the
# prefix.
proc balance_branches {branches {parasitics {estimate_parasitics -placement}} {corner ""} {prefix ""}} {
  global clock_delay_cell clock_delay_steps clock_advance_tolerance clock_delay_cell_delay clock_balance_fixed_target
  set block [ord::get_db_block]
  set branch_sinks [dict create]
  dict for {name net} $branches {
    dict set branch_sinks $name [clock_sinks $net]
  }
  set cells 0
  for {set step 0} {$step < $clock_delay_steps} {incr step} {
    eval $parasitics
    set means [branch_arrivals $branch_sinks $corner]
    if {!$clock_balance_fixed_target || $step == 0} {
      set latest [tcl::mathfunc::max {*}[dict values $means]]
    }
    puts "branch step $step: [join [lmap {name mean} $means {format "%s %.3f" $name $mean}] {, }]"
    set added 0
    dict for {name mean} $means {
      set lag [expr {$latest - $mean}]
      if {$lag <= $clock_advance_tolerance} continue
      set count [expr {int($lag / $clock_delay_cell_delay + 0.3)}]

      # Each new cell goes in front of the branch's head buffer, so the
      # hub keeps one load a branch
      for {set index 0} {$index < $count} {incr index} {
        set head [[$block findInst clock_head_${name}_cell] findITerm A]
        set feed [$head getNet]
        lassign [[$head getInst] getLocation] x y
        set net [place_clock_buffer $clock_delay_cell clock_delay_$prefix${name}_${step}_$index $feed $x $y]
        $head disconnect
        $head connect $net
        incr added
      }
    }
    incr cells $added
    if {!$added} break
  }
  puts "branch delay cells: $cells"
  return [branch_arrivals $branch_sinks $corner]
}

# The clock pins over the slew limit, grouped by the instance that drives
# them, on the session's parasitics: driver name -> list of db pins
proc slow_clock_drivers {pins limit} {
  set drivers [dict create]
  foreach pin $pins {
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew <= $limit} continue
    set iterm [sta::sta_to_db_pin $pin]
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isOutputSignal]} {
        dict lappend drivers [[$load getInst] getName] $iterm
      }
    }
  }
  return $drivers
}

# Each buffer that drives a clock pin over the limit takes the next of the
# sizes, a size a round, with the parasitics command run before each round
# (none on extracted routes, whose nets keep their parasitics when a
# driver is resized). Returns the number of resizings.
proc size_up_clock_drivers {pins limit sizes parasitics} {
  set block [ord::get_db_block]
  set resized 0
  for {set round 1} {$round < [llength $sizes]} {incr round} {
    eval $parasitics
    set count 0
    dict for {name iterms} [slow_clock_drivers $pins $limit] {
      set inst [$block findInst $name]
      set index [lsearch -exact $sizes [[$inst getMaster] getName]]
      if {$index < 0 || $index == [llength $sizes] - 1} continue
      set master [lindex $sizes [expr {$index + 1}]]
      puts "clock pin slew: $name from [[$inst getMaster] getName] to $master for [llength $iterms] pins"
      $inst swapMaster [[ord::get_db] findMaster $master]
      incr count
    }
    incr resized $count
    if {!$count} break
  }
  return $resized
}

# The branches of a built tree, by the names of their tap buffers: the
# register branches, or with sram the SRAM branches. Returns name -> tap net.
proc built_branches {{sram 0}} {
  set branches [dict create]
  foreach inst [sort_db_objects [[ord::get_db_block] getInsts]] {
    if {![regexp {^clock_branch_(.*)_cell$} [$inst getName] -> name]} continue
    if {[string match sram_* $name] != $sram} continue
    dict set branches $name [[$inst findITerm X] getNet]
  }
  return $branches
}

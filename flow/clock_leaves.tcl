# ============================================================================
# clock_leaves.tcl : clock gates beside their registers, and leaf drivers
# ============================================================================

# The leaf level of the core_clk tree. Every register clock pin is driven
# by a leaf driver a few tens of microns away, and nothing else hangs
# below one:
# - a gated register by a leaf buffer behind its clock gate, or behind a
#   copy of it. Each gate's registers are split into groups by place, and
#   each group gets a copy of the gate and a leaf buffer at its centre; the
#   copy has the same enable and test enable;
# - a free register by a leaf buffer behind a head buffer, both at the
#   centre of its group, so that free and gated registers sit two cells
#   below the tree. The kit's only clock gate, sg13g2_slgcp_1, reaches the
#   flow's clock pin slew of 0.12 ns at the slow corner with about 17 fF,
#   three or four registers, so it drives the leaf buffer alone. The
#   gated leaves switch only in the cycles that their gate lets through,
#   so their groups may be wider and their buffer larger than the free
#   registers', whose nets switch every cycle. A group of a few registers
#   gets a smaller leaf buffer, which draws about half the energy of an
#   sg13g2_buf_8 in each cycle that its gate passes. A gate or copy may drive
#   up to clock_gate_leaf_fanout leaf buffers, each with its own group.
# The tree builder then builds one tree for each branch over the leaf
# drivers' inputs, so that gated and free registers sit at the same depth
# and are balanced by one tree. Release 1.0 gave each clock gate a tree of
# its own from wherever the placer had put it: 80 registers spread over
# 1.1 mm took 33 buffers, and the gates' trees arrived apart from the
# branch's free registers.

# Centre of a pin, in dbu
proc iterm_centre {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Splits items {key x y} into groups of at most size items and at most
# diameter (dbu) across, by halving at the longer side of their box. Each
# half takes a share of the items in proportion to the groups it will
# hold, so that the groups come out nearly even. Ties in place go by key.
proc split_by_place {items size diameter} {
  set count [llength $items]
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$count <= 1 || ($count <= $size && max($dx, $dy) <= $diameter)} {
    return [list $items]
  }
  set groups [expr {max(2, ($count + $size - 1) / $size)}]
  set index [expr {$dx >= $dy ? 1 : 2}]
  set sorted [lsort -integer -index $index [lsort -index 0 $items]]
  set left [expr {max(1, min($count - 1, int(round(double($count) * ($groups / 2) / $groups))))}]
  concat [split_by_place [lrange $sorted 0 [expr {$left - 1}]] $size $diameter] \
    [split_by_place [lrange $sorted $left end] $size $diameter]
}

# Centre of a group of items {key x y}, in dbu
proc group_centre {group} {
  set x 0
  set y 0
  foreach item $group {
    incr x [lindex $item 1]
    incr y [lindex $item 2]
  }
  list [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
}

# The input pins of a net that are not its driver, in order of name, as
# items {key x y iterm}
proc load_items {net} {
  set items {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set key "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    lappend items [list $key {*}[iterm_centre $iterm] $iterm]
  }
  lsort -index 0 $items
}

# The tap nearest a place: a branch name
proc nearest_tap {taps x y} {
  set best ""
  set best_distance 0
  dict for {name place} $taps {
    lassign $place tap_x tap_y
    set distance [expr {abs($x - $tap_x) + abs($y - $tap_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  return $best
}

# A leaf buffer from net_in to a new clock net: the new net
proc place_leaf_buffer {master name net_in x y} {
  set net [place_clock_buffer $master $name $net_in $x $y]
  $net setSigType CLOCK
  return $net
}

proc move_pins {group net} {
  foreach item $group {
    set iterm [lindex $item 3]
    $iterm disconnect
    $iterm connect $net
  }
}

# Builds the leaf level under the branches that build_clock_trunk made.
# Returns the leaf nets, which the tree builder must leave alone.
proc build_clock_leaves {branches} {
  global clock_gate_master clock_leaf_buffer clock_leaf_head_buffer clock_leaf_size clock_leaf_diameter
  global clock_gate_leaf_buffer clock_gate_leaf_diameter clock_gate_leaf_fanout
  global clock_gate_small_buffer clock_gate_small_group
  set block [ord::get_db_block]
  set taps [clock_taps]
  set size $clock_leaf_size
  set diameter [ord::microns_to_dbu $clock_leaf_diameter]
  set gate_diameter [ord::microns_to_dbu $clock_gate_leaf_diameter]
  set leaf_nets {}
  set copies 0
  set gated 0

  # Clock gates: the first group keeps the gate, every other one a copy
  set gates {}
  dict for {name net} $branches {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[[[$iterm getInst] getMaster] getName] eq $clock_gate_master} {
        lappend gates [$iterm getInst]
      }
    }
  }
  foreach gate [sort_db_objects $gates] {
    set gclk [[$gate findITerm GCLK] getNet]
    if {$gclk eq "NULL"} continue
    set sinks [load_items $gclk]
    foreach item $sinks {
      set inst [[lindex $item 3] getInst]
      if {![[$inst getMaster] isSequential] || [[$inst getMaster] getName] eq $clock_gate_master} {
        error "[lindex $item 0] below clock gate [$gate getName] is not a register"
      }
    }
    incr gated [llength $sinks]
    set inputs {}
    foreach iterm [$gate getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    set index 0
    set leaves 0
    foreach group [split_by_place $sinks [expr {$size * $clock_gate_leaf_fanout}] \
                     [expr {$gate_diameter * $clock_gate_leaf_fanout}]] {
      lassign [group_centre $group] x y
      if {$index == 0} {
        set cell $gate
        set net $gclk
      } else {
        set cell [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_leaf$index"]
        set net [odb::dbNet_create $block "[$gclk getName]_gate$index"]
        foreach {pin input} $inputs {
          [$cell findITerm $pin] connect $input
        }
        [$cell findITerm GCLK] connect $net
        incr copies
      }
      $net setSigType CLOCK
      $cell setLocation $x $y
      $cell setPlacementStatus PLACED
      set clock [$cell findITerm CLK]
      $clock disconnect
      $clock connect [dict get $branches [nearest_tap $taps $x $y]]
      lappend leaf_nets [$net getName]
      foreach part [split_by_place $group $size $gate_diameter] {
        lassign [group_centre $part] part_x part_y
        set master $clock_gate_leaf_buffer
        if {[llength $part] <= $clock_gate_small_group} {
          set master $clock_gate_small_buffer
        }
        set leaf [place_leaf_buffer $master "[$gclk getName]_leaf$leaves" $net $part_x $part_y]
        move_pins $part $leaf
        lappend leaf_nets [$leaf getName]
        incr leaves
      }
      incr index
    }
  }

  # Free registers: a head and a leaf buffer a group
  set buffers 0
  set free 0
  dict for {name net} $branches {
    set sinks {}
    foreach item [load_items $net] {
      set inst [[lindex $item 3] getInst]
      if {[[$inst getMaster] getName] ne $clock_gate_master} {
        lappend sinks $item
      }
    }
    incr free [llength $sinks]
    set index 0
    foreach group [split_by_place $sinks $size $diameter] {
      lassign [group_centre $group] x y
      set head [place_leaf_buffer $clock_leaf_head_buffer clock_head_leaf_${name}_$index $net $x $y]
      set leaf [place_leaf_buffer $clock_leaf_buffer clock_leaf_${name}_$index $head $x $y]
      move_pins $group $leaf
      lappend leaf_nets [$head getName] [$leaf getName]
      incr buffers
      incr index
    }
  }
  puts "clock leaves: $gated gated pins under [llength $gates] gates and $copies copies,\
    $free free pins under $buffers pairs of head and leaf buffers"
  return $leaf_nets
}

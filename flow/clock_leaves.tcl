# ============================================================================
# clock_leaves.tcl : subtrees and leaf drivers below the branch taps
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

# A clock gate at a place, clocked from a branch: the gate itself for
# index 0, else a copy on the same inputs. Returns the cell and its GCLK net.
proc place_gate {gate index x y branch} {
  set block [ord::get_db_block]
  set gclk [[$gate findITerm GCLK] getNet]
  if {$index == 0} {
    set cell $gate
    set net $gclk
  } else {
    set cell [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_leaf$index"]
    set net [odb::dbNet_create $block "[$gclk getName]_gate$index"]
    foreach iterm [$gate getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] ne "CLK"} {
        [$cell findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
      }
    }
    [$cell findITerm GCLK] connect $net
  }
  $net setSigType CLOCK
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  set clock [$cell findITerm CLK]
  $clock disconnect
  $clock connect $branch
  list $cell $net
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
    set index 0
    set leaves 0
    foreach group [split_by_place $sinks [expr {$size * $clock_gate_leaf_fanout}] \
                     [expr {$gate_diameter * $clock_gate_leaf_fanout}]] {
      lassign [group_centre $group] x y
      lassign [place_gate $gate $index $x $y [dict get $branches [nearest_tap $taps $x $y]]] cell net
      if {$index > 0} {
        incr copies
      }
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

# ============================================================================
# Gated subtrees
# ============================================================================

# The default style. A gate drives its registers through a subtree that
# switches only in the cycles it passes: a driver beside the gate and a
# leaf buffer for each group of at most eight registers. The gate and its
# driver sit at the centre of their registers. The leaf style above keeps
# a copy of the gate beside every group, and the copies' clock pins and
# the tree over them switch every cycle (21.3 mW in run 25).

# Splits items {key x y ...} into chunks whose leaf groups (at most size
# items and diameter across) number at most fanout, and whose span stays
# within reach (dbu). Returns a list of chunks, each a list of leaf groups.
proc leaf_chunks {items size diameter fanout reach} {
  set groups [split_by_place $items $size $diameter]
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set span [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], \
                      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  if {[llength $groups] <= $fanout && $span <= $reach} {
    return [list $groups]
  }
  set halves [split_by_place $items [expr {([llength $items] + 1) / 2}] [expr {2 * $span + 1}]]
  set chunks {}
  foreach half $halves {
    lappend chunks {*}[leaf_chunks $half $size $diameter $fanout $reach]
  }
  return $chunks
}

# The buffer for a load: the input pins that it drives, in fF, and the
# wire to their places, estimated from their span
proc load_master {pin_cap places} {
  global clock_subtree_buffers clock_wire_cap
  set xs [lmap place $places {lindex $place 0}]
  set ys [lmap place $places {lindex $place 1}]
  set span [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
                                       + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
  set load [expr {$pin_cap + $clock_wire_cap * $span}]
  foreach entry $clock_subtree_buffers {
    lassign $entry master limit
    if {$load <= $limit} {
      return $entry
    }
  }
  return [lindex $clock_subtree_buffers end]
}

# One subtree a chunk: a driver at the chunk's centre, beside its gate or
# head, and a leaf buffer a group, each sized by its load. Returns the
# subtree's nets.
proc build_subtree {net_in name groups} {
  global clock_register_pin_cap
  set leaves {}
  set centres {}
  set pin_cap 0.0
  foreach group $groups {
    set entry [load_master [expr {[llength $group] * $clock_register_pin_cap}] \
                 [lmap item $group {lrange $item 1 2}]]
    lappend leaves [lindex $entry 0]
    lappend centres [group_centre $group]
    set pin_cap [expr {$pin_cap + [lindex $entry 2]}]
  }
  lassign [group_centre [concat {*}$groups]] x y
  set driver [place_leaf_buffer [lindex [load_master $pin_cap $centres] 0] ${name}_driver $net_in $x $y]
  set nets [list [$driver getName]]
  set index 0
  foreach group $groups master $leaves centre $centres {
    set leaf [place_leaf_buffer $master ${name}_leaf$index $driver {*}$centre]
    move_pins $group $leaf
    lappend nets [$leaf getName]
    incr index
  }
  return $nets
}

# Builds the gated subtrees and the free registers' subtrees under the
# branches. Returns the nets that the tree builder must leave alone.
proc build_clock_subtrees {branches} {
  global clock_gate_master clock_leaf_buffer clock_leaf_head_buffer clock_leaf_size clock_leaf_diameter
  global clock_gate_leaf_buffer clock_gate_leaf_diameter clock_gate_small_buffer clock_subtree_reach
  set block [ord::get_db_block]
  set taps [clock_taps]
  set reach [ord::microns_to_dbu $clock_subtree_reach]
  set gate_diameter [ord::microns_to_dbu $clock_gate_leaf_diameter]
  set diameter [ord::microns_to_dbu $clock_leaf_diameter]
  set fanout 8
  set leaf_nets {}
  set copies 0
  set chunks_built 0
  set ::clock_subtree_roots {}

  # Clock gates: the first chunk keeps the gate, every other one a copy
  set gates {}
  dict for {name net} $branches {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] eq $clock_gate_master} {
        lappend gates [$iterm getInst]
      }
    }
  }
  foreach gate [sort_db_objects $gates] {
    set gclk [[$gate findITerm GCLK] getNet]
    if {$gclk eq "NULL"} continue
    set sinks [load_items $gclk]
    set index 0
    foreach chunk [leaf_chunks $sinks $clock_leaf_size $gate_diameter $fanout $reach] {
      lassign [group_centre [concat {*}$chunk]] x y
      if {$index == 0} {
        foreach item [load_items $gclk] {
          [lindex $item 3] disconnect
        }
      } else {
        incr copies
      }
      lassign [place_gate $gate $index $x $y [dict get $branches [nearest_tap $taps $x $y]]] cell net
      lappend ::clock_subtree_roots [$cell getName]
      lappend leaf_nets [$net getName] {*}[build_subtree $net [$net getName]_tree $chunk]
      incr index
      incr chunks_built
    }
  }

  # Free registers: a head in place of the gate
  set heads 0
  dict for {name net} $branches {
    set sinks {}
    foreach item [load_items $net] {
      if {[[[[lindex $item 3] getInst] getMaster] getName] ne $clock_gate_master} {
        lappend sinks $item
      }
    }
    if {![llength $sinks]} continue
    set index 0
    foreach chunk [leaf_chunks $sinks $clock_leaf_size $diameter $fanout $reach] {
      lassign [group_centre [concat {*}$chunk]] x y
      set head [place_leaf_buffer $clock_leaf_head_buffer clock_free_head_${name}_$index $net $x $y]
      lappend ::clock_subtree_roots clock_free_head_${name}_${index}_cell
      lappend leaf_nets [$head getName] {*}[build_subtree $head clock_free_${name}_$index $chunk]
      incr index
      incr heads
    }
  }
  puts "clock subtrees: [llength $gates] gates and $copies copies, $heads free heads, $chunks_built gated chunks"
  return $leaf_nets
}

# Delay cells in front of the subtrees whose registers arrive early: a
# subtree whose mean lies more than the tolerance before the mean of all
# subtrees' registers takes as many cells as cover its lag, rounded as
# balance_branches rounds. Returns the number of cells.
proc balance_subtrees {roots} {
  global clock_delay_cell clock_delay_cell_delay clock_subtree_tolerance
  set block [ord::get_db_block]
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set means [dict create]
  set total 0.0
  set count 0
  foreach root $roots {
    set inst [$block findInst $root]
    set output [expr {[$inst findITerm GCLK] ne "NULL" ? "GCLK" : "X"}]
    set sum 0.0
    set pins 0
    foreach pin [clock_sinks [[$inst findITerm $output] getNet]] {
      set time [arrival [get_pins $pin]]
      if {$time eq ""} continue
      set sum [expr {$sum + $time}]
      incr pins
    }
    if {!$pins} continue
    dict set means $root [expr {1e9 * $sum / $pins}]
    set total [expr {$total + 1e9 * $sum}]
    incr count $pins
  }
  set mean [expr {$total / $count}]
  set cells 0
  dict for {root root_mean} $means {
    set lag [expr {$mean - $root_mean}]
    if {$lag <= $clock_subtree_tolerance} continue
    set inst [$block findInst $root]
    set input [$inst findITerm [expr {[$inst findITerm CLK] ne "NULL" ? "CLK" : "A"}]]
    lassign [$inst getLocation] x y
    for {set index 0} {$index < int($lag / $clock_delay_cell_delay + 0.3)} {incr index} {
      set net [place_clock_buffer $clock_delay_cell clock_subtree_delay_${cells} [$input getNet] $x $y]
      $input disconnect
      $input connect $net
      incr cells
    }
  }
  puts [format "subtree balance: mean %.3f ns over %d registers, %d delay cells" $mean $count $cells]
  return $cells
}

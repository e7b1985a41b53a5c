# ============================================================================
# macro_diodes.tcl : antenna diodes at the SRAMs' inputs and loads
# ============================================================================

# The SRAMs' abstracts give their input gates and their own wire only as
# LEF antenna figures, and an SRAM's output driver is joined to its pin
# through the SRAM's own metal, which the router does not see. The kit's
# rule is judged on the GDS with the metal and gates inside the SRAMs, so
# a net into an SRAM can break it where check_antennas passes, and any
# route can move the fault to another net. Every SRAM input therefore has
# a diode of its own on its net beside its pin, and every gate that an
# SRAM output drives has one of its own beside it, placed before the nets
# are routed so that the short wire to the pin joins it on the lowest
# layers.
#
# The procedures need flow/settings.tcl (antenna_diode, macro_halo and the
# macro_diode_ settings), flow/load.tcl (sort_db_objects) and a database
# with its cells placed.

# Input and output pins of the block's macros, in name order, with their
# net; power, ground and unconnected pins left out
proc macro_signal_pins {direction} {
  set pins {}
  foreach inst [sort_db_objects [[ord::get_db_block] getInsts]] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
      if {[$iterm getIoType] ne $direction} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      lappend pins $iterm
    }
  }
  return $pins
}

proc iterm_label {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Centre of a pin in database units
proc iterm_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Each pin of macro_diode_pins needs a diode of its own on its net within
# the reach of the pin (Manhattan distance between the pin's centre and
# the diode's pin). The pins are matched in their order, each to the
# nearest diode of its net that no earlier pin took; claimed holds the
# diodes taken so far (an array name in the caller).
proc claim_diode_beside {iterm claimed_name} {
  global antenna_diode macro_diode_reach
  upvar $claimed_name claimed
  set reach [ord::microns_to_dbu $macro_diode_reach]
  lassign [iterm_centre $iterm] x y
  set best ""
  set best_distance 0
  foreach other [[$iterm getNet] getITerms] {
    set diode [$other getInst]
    if {[[$diode getMaster] getName] ne $antenna_diode} continue
    if {[info exists claimed([$diode getName])]} continue
    lassign [iterm_centre $other] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$distance <= $reach && ($best eq "" || $distance < $best_distance)} {
      set best [$diode getName]
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    return 0
  }
  set claimed($best) 1
  return 1
}

# Every pin that needs a diode beside it: each SRAM input, and each input
# of a standard cell on a net that an SRAM output drives. The list holds
# pairs of the pin and its kind (input or load).
proc macro_diode_pins {} {
  global antenna_diode
  set pins {}
  foreach iterm [macro_signal_pins INPUT] {
    lappend pins [list $iterm input]
  }
  foreach output [macro_signal_pins OUTPUT] {
    set loads [dict create]
    foreach iterm [[$output getNet] getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock] || [$master getName] eq $antenna_diode} continue
      if {[$iterm getIoType] ne "INPUT"} continue
      dict set loads [iterm_label $iterm] $iterm
    }
    foreach name [lsort [dict keys $loads]] {
      lappend pins [list [dict get $loads $name] load]
    }
  }
  return $pins
}

# Pins of macro_diode_pins without a diode of their own beside them
proc missing_macro_diodes {} {
  array set claimed {}
  set missing {}
  foreach entry [macro_diode_pins] {
    if {![claim_diode_beside [lindex $entry 0] claimed]} {
      lappend missing $entry
    }
  }
  return $missing
}

# Rows as lists of their y, first and end x, site step and orientation
proc diode_rows {} {
  set rows {}
  foreach row [[ord::get_db_block] getRows] {
    lassign [$row getOrigin] x0 y
    set step [$row getSpacing]
    lappend rows [list $y $x0 [expr {$x0 + [$row getSiteCount] * $step}] $step [$row getOrient]]
  }
  return $rows
}

# Sites that fixed diodes already take, or with all set those of every
# placed standard cell, as keys "y,x" of an array in the caller, and the
# hard blockages, under the key blockages
proc diode_sites_taken {taken_name all} {
  global antenna_diode
  upvar $taken_name taken
  set block [ord::get_db_block]
  set step [[[lindex [$block getRows] 0] getSite] getWidth]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] in {NONE UNPLACED}} continue
    if {!$all && ([[$inst getMaster] getName] ne $antenna_diode || ![$inst isFixed])} continue
    set box [$inst getBBox]
    for {set x [$box xMin]} {$x < [$box xMax]} {incr x $step} {
      set taken([$box yMin],$x) 1
    }
  }
  set taken(blockages) {}
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      set box [$blockage getBBox]
      lappend taken(blockages) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}

# The free site nearest to a diode centre (cx, cy) within four rows, as
# the diode's lower-left corner and the row's orientation, or "" if none
# lies within 100 um. Only fixed diodes, hard blockages and the boxes in
# avoid take a site: the caller's detailed_placement moves the other cells
# out of the way. The site is marked taken.
proc free_diode_site {cx cy width height rows taken_name {avoid {}}} {
  upvar $taken_name taken
  set best ""
  set best_cost 0
  foreach row $rows {
    lassign $row y x0 x1 step orient
    set dy [expr {abs($y + $height / 2 - $cy)}]
    if {$dy > 4 * $height} continue
    set k [expr {round(($cx - $width / 2 - $x0) / double($step))}]
    for {set d 0} {$d <= 2 * int(100000 / $step)} {incr d} {
      set offset [expr {$d % 2 ? -($d + 1) / 2 : $d / 2}]
      set x [expr {$x0 + ($k + $offset) * $step}]
      set cost [expr {abs($x + $width / 2 - $cx) + $dy}]
      if {$best ne "" && $cost >= $best_cost && $d > 1} break
      if {$x < $x0 || $x + $width > $x1} continue
      set free 1
      for {set s $x} {$s < $x + $width} {incr s $step} {
        if {[info exists taken($y,$s)]} {
          set free 0
          break
        }
      }
      foreach box [concat $taken(blockages) $avoid] {
        lassign $box bx0 by0 bx1 by1
        if {$x < $bx1 && $x + $width > $bx0 && $y < $by1 && $y + $height > $by0} {
          set free 0
        }
      }
      if {$free && ($best eq "" || $cost < $best_cost)} {
        set best [list $x $y $orient]
        set best_cost $cost
      }
    }
  }
  if {$best ne ""} {
    lassign $best x y
    set step [lindex $rows 0 3]
    for {set s $x} {$s < $x + $width} {incr s $step} {
      set taken($y,$s) 1
    }
  }
  return $best
}

# Diodes that these procedures added carry macro_diode_ in their name
proc is_macro_diode {inst} {
  global antenna_diode
  return [expr {[[$inst getMaster] getName] eq $antenna_diode && [string match *macro_diode_* [$inst getName]]}]
}

# A diode for each pin without one of its own. A repair that puts a pin on
# a new net leaves its diode on the old one: such a diode, claimed by no
# pin and within the reach of a pin without one, moves to that pin's net.
# Otherwise a new diode goes just outside the halo, across the SRAM edge
# nearest to the pin, for an SRAM input, and at the load's pin for a load.
# Diodes of these procedures that no pin claims then are removed, so that
# they load no net. With fix 1, a new diode is fixed on the site nearest to
# its place that no fixed diode takes, and the caller's detailed_placement
# moves the other cells out of its way; with fix 2, on the nearest site
# that no cell takes; with fix 0 the caller legalizes it. With split set,
# nets over the fanout limit are split (below). Prints the counts under
# the label and returns the number of pins that had no diode.
proc insert_macro_diodes {prefix label {split 1} {fix 0}} {
  global antenna_diode macro_halo macro_diode_reach
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $antenna_diode]
  set width  [$master getWidth]
  set height [$master getHeight]
  set halo   [ord::microns_to_dbu $macro_halo]
  set reach  [ord::microns_to_dbu $macro_diode_reach]
  set core   [$block getCoreArea]

  array set claimed {}
  set lacking {}
  foreach entry [macro_diode_pins] {
    if {![claim_diode_beside [lindex $entry 0] claimed]} {
      lappend lacking $entry
    }
  }
  set spares {}
  set spare_places {}
  foreach inst [sort_db_objects [$block getInsts]] {
    if {[is_macro_diode $inst] && ![info exists claimed([$inst getName])]} {
      lappend spares $inst
      lappend spare_places [iterm_centre [$inst findITerm A]]
    }
  }

  set added 0
  set moved 0
  set unfixed 0
  foreach entry $lacking {
    lassign $entry iterm kind
    lassign [iterm_centre $iterm] x y
    set best -1
    set best_distance 0
    set index 0
    foreach place $spare_places {
      lassign $place dx dy
      set distance [expr {abs($dx - $x) + abs($dy - $y)}]
      if {$distance <= $reach && ($best < 0 || $distance < $best_distance)} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    if {$best >= 0} {
      set diode [lindex $spares $best]
      set spares [lreplace $spares $best $best]
      set spare_places [lreplace $spare_places $best $best]
      [$diode findITerm A] disconnect
      [$diode findITerm A] connect [$iterm getNet]
      incr moved
      continue
    }
    if {$kind eq "input"} {
      set box [[$iterm getInst] getBBox]
      set gaps [dict create \
        south [expr {$y - [$box yMin]}] north [expr {[$box yMax] - $y}] \
        west  [expr {$x - [$box xMin]}] east  [expr {[$box xMax] - $x}]]
      set side [lindex [lsort -stride 2 -index 1 -integer $gaps] 0]
      switch $side {
        south { set y [expr {[$box yMin] - $halo - $height}]; set x [expr {$x - $width / 2}] }
        north { set y [expr {[$box yMax] + $halo}];           set x [expr {$x - $width / 2}] }
        west  { set x [expr {[$box xMin] - $halo - $width}];  set y [expr {$y - $height / 2}] }
        east  { set x [expr {[$box xMax] + $halo}];           set y [expr {$y - $height / 2}] }
      }
    } else {
      set x [expr {$x - $width / 2}]
      set y [expr {$y - $height / 2}]
    }
    set x [expr {max([$core xMin], min($x, [$core xMax] - $width))}]
    set y [expr {max([$core yMin], min($y, [$core yMax] - $height))}]
    set diode [odb::dbInst_create $block $master ${prefix}_$added]
    [$diode findITerm A] connect [$iterm getNet]
    if {$fix} {
      if {![info exists rows]} {
        set rows [diode_rows]
        diode_sites_taken taken [expr {$fix == 2}]
      }
      # A load keeps its own place: its diode goes beside it
      set avoid {}
      if {$kind eq "load"} {
        set box [[$iterm getInst] getBBox]
        set avoid [list [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
      }
      set site [free_diode_site [expr {$x + $width / 2}] [expr {$y + $height / 2}] $width $height $rows taken $avoid]
    } else {
      set site ""
    }
    if {$site ne ""} {
      lassign $site site_x site_y orient
      $diode setOrient $orient
      $diode setLocation $site_x $site_y
      $diode setPlacementStatus FIRM
    } else {
      # No free site within four rows, or fix 0: the caller legalizes it
      if {$fix} {
        incr unfixed
      }
      $diode setLocation $x $y
      $diode setPlacementStatus PLACED
    }
    incr added
  }

  foreach spare $spares {
    odb::dbInst_destroy $spare
  }
  puts "$label: [llength $lacking] SRAM pins and loads without a diode of their own;\
    $moved diodes moved to their new net, $added added ($unfixed without a free site near, left to\
    legalization), [llength $spares] left over and removed"
  remove_unloaded_buffers $label
  if {$split} {
    split_macro_diode_nets $prefix $label
  }
  return [llength $lacking]
}

# A repair can give a buffer nothing but diodes to drive. Once they have
# followed their pins, such a buffer drives nothing, and its net's old
# route guides would stop the detailed router: it is removed, and so is a
# buffer that drove only removed ones.
proc remove_unloaded_buffers {label} {
  set block [ord::get_db_block]
  set removed 0
  set found 1
  while {$found} {
    set found 0
    foreach inst [sort_db_objects [$block getInsts]] {
      set master [[$inst getMaster] getName]
      if {![regexp {^sg13g2_(buf|inv)_[0-9]+$} $master] || [$inst isDoNotTouch]} continue
      set output ""
      foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
          set output [$iterm getNet]
        }
      }
      if {$output eq "" || $output eq "NULL"} continue
      if {[llength [$output getBTerms]]} continue
      set loaded 0
      foreach iterm [$output getITerms] {
        if {[$iterm getIoType] ne "OUTPUT"} {
          set loaded 1
          break
        }
      }
      if {$loaded} continue
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr removed
      set found 1
    }
  }
  puts "$label: $removed buffers left without a load and removed"
}

# A diode counts against its driver's fanout limit. After a repair has
# grouped a net's loads without regard to the diodes, the moves above can
# lift a net over the limit: its loads then go behind new buffers, in
# groups along the net that each keep a pin and its diode together. Nets
# of tie cells are left alone, since a constant has no fanout limit.
proc split_macro_diode_nets {prefix label} {
  global macro_diode_fanout macro_diode_buffer macro_diode_reach
  set block  [ord::get_db_block]
  set buffer_master [[ord::get_db] findMaster $macro_diode_buffer]
  set reach  [ord::microns_to_dbu $macro_diode_reach]
  set needs [dict create]
  foreach entry [macro_diode_pins] {
    dict set needs [iterm_label [lindex $entry 0]] 1
  }
  set nets [dict create]
  foreach inst [$block getInsts] {
    if {[is_macro_diode $inst]} {
      set net [[$inst findITerm A] getNet]
      dict set nets [$net getName] $net
    }
  }

  set buffers 0
  foreach name [lsort [dict keys $nets]] {
    set net [dict get $nets $name]
    set loads {}
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "INPUT"} {
        lappend loads $iterm
      } elseif {[$iterm getIoType] eq "OUTPUT"} {
        set driver $iterm
      }
    }
    if {[llength $loads] <= $macro_diode_fanout} continue
    if {$driver ne "" && [string match *tie* [[[$driver getInst] getMaster] getName]]} continue

    # Units: each pin that needs a diode with the nearest free diode of
    # the net within reach, and every other load alone
    set diodes {}
    set others {}
    foreach iterm $loads {
      if {[is_macro_diode [$iterm getInst]]} {
        lappend diodes $iterm
      } else {
        lappend others $iterm
      }
    }
    set units {}
    foreach iterm [lsort -command compare_iterm_labels $others] {
      set unit [list $iterm]
      if {[dict exists $needs [iterm_label $iterm]]} {
        lassign [iterm_centre $iterm] x y
        set best -1
        set best_distance 0
        set index 0
        foreach diode $diodes {
          lassign [iterm_centre $diode] dx dy
          set distance [expr {abs($dx - $x) + abs($dy - $y)}]
          if {$distance <= $reach && ($best < 0 || $distance < $best_distance)} {
            set best $index
            set best_distance $distance
          }
          incr index
        }
        if {$best >= 0} {
          lappend unit [lindex $diodes $best]
          set diodes [lreplace $diodes $best $best]
        }
      }
      lappend units $unit
    }
    foreach diode $diodes {
      lappend units [list $diode]
    }

    # Groups of whole units along x, then y, each within the limit
    set keyed {}
    foreach unit $units {
      lassign [iterm_centre [lindex $unit 0]] x y
      lappend keyed [list $x $y $unit]
    }
    set groups {}
    set group {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
      set unit [lindex $item 2]
      if {[llength $group] + [llength $unit] > $macro_diode_fanout} {
        lappend groups $group
        set group {}
      }
      lappend group {*}$unit
    }
    lappend groups $group
    if {[llength $groups] > $macro_diode_fanout} {
      puts "$label: net $name keeps [llength $groups] buffers over the fanout limit"
    }

    foreach group $groups {
      set x 0
      set y 0
      foreach iterm $group {
        lassign [iterm_centre $iterm] load_x load_y
        incr x $load_x
        incr y $load_y
      }
      set buffer [odb::dbInst_create $block $buffer_master ${prefix}_split_$buffers]
      set output [odb::dbNet_create $block ${prefix}_split_net_$buffers]
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $output
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $output
      }
      $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
      $buffer setPlacementStatus PLACED
      incr buffers
    }
  }
  puts "$label: $buffers buffers added to nets over the fanout limit"
}

proc compare_iterm_labels {a b} {
  return [string compare [iterm_label $a] [iterm_label $b]]
}

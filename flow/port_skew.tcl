# ============================================================================
# port_skew.tcl : core_clk port registers held near the mean clock arrival
# ============================================================================

# Port budgets count from the mean clock arrival at the registers, so a
# port register that the tree clocks far from that mean moves its port's
# window. Sign-off holds these registers to 0.5 ns of the mean at every
# corner. In run 15 the tree builder put the middle branch's plain
# registers on a subtree of their own (clkbuf_regs_*) that arrived about
# 1 ns before the branch's gated subtrees, and one scan chain head,
# u_bank_ctrl.gnt_d1[3], sat on it: 0.96 ns early at slow. The procedures
# here find those registers, give an early one delay cells ahead of its
# clock pin, and move a late one's clock pin up the tree, one buffer at a
# time (run 17 ended with a chain tail 0.445 ns late). Needs
# clock_advance.tcl (arrival) and the SDC helper that the constraints
# source (mean_clock_arrival).

# Clock pins of the core_clk registers at the ends of paths from and to the
# ports: every port but the clocks and the scan controls, which functional
# operation holds constant. A list of pin names.
proc port_register_clock_pins {} {
  set pins {}
  foreach port [concat [all_inputs] [all_outputs]] {
    if {[get_full_name $port] in {core_clk pen_clk tck scan_en test_mode}} continue
    if {[get_property $port direction] eq "input"} {
      set ends [find_timing_paths -path_delay max -from $port -group_path_count 100000 -endpoint_path_count 1]
      set side endpoint
    } else {
      set ends [find_timing_paths -path_delay max -to $port -group_path_count 100000 -endpoint_path_count 1]
      set side startpoint
    }
    foreach path_end $ends {
      set pin [get_property $path_end $side]
      if {[$pin is_top_level_port]} continue
      set clock [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "lib_pin_name == CLK"]
      if {$clock eq "" || [arrival $clock slow] eq ""} continue
      lappend pins [get_full_name $clock]
    }
  }
  return [lsort -unique $pins]
}

# Offset of a clock pin from the mean core_clk arrival at each corner, in ns
proc port_register_offsets {pin means} {
  set offsets {}
  dict for {corner mean} $means {
    dict set offsets $corner [expr {1e9 * [arrival [get_pins $pin] $corner] - $mean}]
  }
  return $offsets
}

# One delay cell between a clock pin and its net, at the pin's cell
proc delay_clock_pin {pin name} {
  global clock_delay_cell
  set block [ord::get_db_block]
  set iterm [sta::sta_to_db_pin [get_pins $pin]]
  set inst [$iterm getInst]
  set net [odb::dbNet_create $block $name]
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $clock_delay_cell] ${name}_cell]
  [$cell findITerm A] connect [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  [$cell findITerm X] connect $net
  $cell setLocation {*}[$inst getLocation]
  $cell setPlacementStatus PLACED
}

# A clock pin moved from its leaf net to the net that feeds the leaf's
# buffer, which must be a plain buffer whose input net stays within the
# fanout limit, and whose own net keeps another load. Returns 1 if moved.
proc advance_clock_pin {pin max_fanout} {
  set iterm [sta::sta_to_db_pin [get_pins $pin]]
  set net [$iterm getNet]
  set driver ""
  set loads 0
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      set driver $other
    } else {
      incr loads
    }
  }
  if {$driver eq "" || $loads < 2} {
    return 0
  }
  set buffer [$driver getInst]
  if {![regexp {^sg13g2_buf_} [[$buffer getMaster] getName]]} {
    return 0
  }
  set feed [[$buffer findITerm A] getNet]
  if {$feed eq "NULL" || [llength [$feed getITerms]] > $max_fanout} {
    return 0
  }
  $iterm disconnect
  $iterm connect $feed
  return 1
}

# Each step gives a port register that arrives more than the target before
# the mean at the slow corner one delay cell ahead of its clock pin, and
# moves one that arrives more than the target after it one buffer up the
# tree. A register stops when it is within the target, when it reaches the
# mean at the fast corner, or after max_steps changes. refresh is run
# before each step's measurement (the parasitic estimate at placement;
# nothing once routed parasitics are read). Returns the number of changes
# and writes one line a register to the report.
proc balance_port_registers {target max_steps prefix refresh report} {
  set pins [port_register_clock_pins]
  set cells [dict create]
  set moves [dict create]
  set before [dict create]
  set stuck [dict create]
  set added 0
  set moved 0
  for {set step 0} {$step <= $max_steps} {incr step} {
    eval $refresh
    set means [dict create]
    foreach corner {slow fast} {
      dict set means $corner [mean_clock_arrival core_clk $corner]
    }
    set changed 0
    foreach pin $pins {
      set offsets [port_register_offsets $pin $means]
      if {$step == 0} {
        dict set before $pin $offsets
      }
      if {$step == $max_steps || [dict exists $stuck $pin]} continue
      set slow [dict get $offsets slow]
      set fast [dict get $offsets fast]
      if {$slow < -$target && $fast < 0.0} {
        delay_clock_pin $pin ${prefix}_$added
        dict incr cells $pin
        incr added
        incr changed
      } elseif {$slow > $target && $fast > 0.0} {
        if {[advance_clock_pin $pin 8]} {
          dict incr moves $pin
          incr moved
          incr changed
        } else {
          dict set stuck $pin 1
        }
      }
    }
    if {!$changed} break
  }
  set stream [open $report w]
  puts $stream [format "mean core_clk arrival: slow %.3f ns, fast %.3f ns; target %.2f ns at slow" \
    [dict get $means slow] [dict get $means fast] $target]
  puts $stream [format "%-56s %8s %8s %5s %5s %8s %8s" "port register clock pin" "slow" "fast" cells moves "slow" "fast"]
  foreach pin $pins {
    set offsets [port_register_offsets $pin $means]
    puts $stream [format "%-56s %+8.3f %+8.3f %5d %5d %+8.3f %+8.3f" $pin \
      [dict get $before $pin slow] [dict get $before $pin fast] \
      [expr {[dict exists $cells $pin] ? [dict get $cells $pin] : 0}] \
      [expr {[dict exists $moves $pin] ? [dict get $moves $pin] : 0}] \
      [dict get $offsets slow] [dict get $offsets fast]]
  }
  puts $stream [format "%d port registers, %d given %d delay cells, %d moved up the tree by %d buffers, %d late that could not move" \
    [llength $pins] [dict size $cells] $added [dict size $moves] $moved [dict size $stuck]]
  close $stream
  set stream [open $report]
  puts [read $stream]
  close $stream
  return [expr {$added + $moved}]
}

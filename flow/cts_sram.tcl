# ============================================================================
# cts_sram.tcl : SRAM clock tree and its advance over the registers
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] load.tcl]
set_thread_count $threads

# A second tree builder run in the session of the first stops with
# CTS-0065, so the SRAM tree is built here
open_stage $build_dir/4_1_cts_tree.odb

set block [ord::get_db_block]
set_dont_use [get_lib_cells -quiet $dont_use]
set core_net [[$block findBTerm core_clk] getNet]
set sram_net [$block findNet sram_clk]

# ============================================================================
# SRAM tree
# ============================================================================

# Its root buffer sits beside the core_clk pin, and the tree builder
# balances the eleven macros below it
set port_box [lindex [[lindex [[$block findBTerm core_clk] getBPins] 0] getBoxes] 0]
set root_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set root_y [expr {[$port_box yMin] - [ord::microns_to_dbu 40.0]}]
set sram_root [odb::dbInst_create $block [[ord::get_db] findMaster $clock_root_buffer] sram_clk_root]
[$sram_root findITerm A] connect $core_net
[$sram_root findITerm X] connect $sram_net
$sram_root setLocation $root_x $root_y
$sram_root setPlacementStatus PLACED

estimate_parasitics -placement
clock_tree_synthesis -clk_nets sram_clk -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -distance_between_buffers $clock_buffer_distance -apply_ndr none -sink_clustering_enable \
  -macro_clustering_size $sram_cluster_size -macro_clustering_max_diameter $sram_cluster_diameter

# The tree builder moves the root buffer to the middle of the SRAMs. A feed
# buffer stays at the pin, and the wire between the two gets repeaters.
proc buffer_long_net {net} {
  global block clock_root_buffer clock_repeater_distance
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

set feed [odb::dbInst_create $block [[ord::get_db] findMaster $clock_root_buffer] sram_clk_feed_cell]
set feed_net [odb::dbNet_create $block sram_clk_feed]
[$sram_root findITerm A] disconnect
[$sram_root findITerm A] connect $feed_net
[$feed findITerm A] connect $core_net
[$feed findITerm X] connect $feed_net
$feed setLocation $root_x $root_y
$feed setPlacementStatus PLACED
puts "repeaters from the pin to the SRAM tree: [buffer_long_net $feed_net]"

# ============================================================================
# Advance
# ============================================================================

source [file join [file dirname [info script]] clock_advance.tcl]

set srams [get_cells -filter "ref_name =~ RM_IHPSG13_*"]
set neighbours [find_neighbours $srams]

set_propagated_clock [all_clocks]
set_clock_latency 0 [get_pins -of_objects $srams -filter "lib_pin_name == A_CLK"]

# ============================================================================
# Clock pin slew
# ============================================================================

# The tree builder left leaf nets that reach a sink far from its buffer
# (an SRAM pin 1 mm away, a gated register 900 um away). Sign-off bounds
# clock pin slew at 150 ps at the typical corner. A pin over the limit at
# the slow corner gets a buffer beside it.
estimate_parasitics -placement
set pin_buffers 0
foreach pin [concat [get_pins -hierarchical */CLK] [get_pins -hierarchical */A_CLK]] {
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  if {$slew <= $clock_pin_slew} continue
  set iterm [sta::sta_to_db_pin $pin]
  set box [$iterm getBBox]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  insert_buffer -buffer_cell $clock_pin_buffer -load_pins [list $pin] -location [list $x $y] \
    -buffer_name clock_pin_buffer_$pin_buffers -net_name clock_pin_net_$pin_buffers
  puts [format "clock pin buffer %d: %s, %.3f ns" $pin_buffers [get_full_name $pin] $slew]
  incr pin_buffers
}
puts "clock pins given a buffer: $pin_buffers"

# A delay cell goes between the port and whichever root arrives too early,
# the SRAM feed or every other load of core_clk. Each one moves the advance
# by about one cell delay, so the loop ends within a few steps.
proc insert_delay {name loads} {
  global block core_net root_x root_y clock_delay_cell
  set net [odb::dbNet_create $block $name]
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $clock_delay_cell] ${name}_cell]
  [$cell findITerm A] connect $core_net
  [$cell findITerm X] connect $net
  foreach load $loads {
    $load disconnect
    $load connect $net
  }
  $cell setLocation $root_x $root_y
  $cell setPlacementStatus PLACED
}

for {set step 0} {$step < $clock_delay_steps} {incr step} {
  estimate_parasitics -placement
  set table [measure_advance $srams $neighbours]
  set advance [mean_advance $table]
  puts [format "step %d: mean SRAM advance %.3f ns" $step $advance]
  if {abs($advance - $sram_clock_advance) <= $clock_advance_tolerance} break
  set late_sram [expr {$advance > $sram_clock_advance}]
  set loads {}
  foreach load [$core_net getITerms] {
    if {![$load isInputSignal]} continue
    set on_sram_side [string match clock_delay_sram_* [[$load getInst] getName]]
    if {[[$load getInst] getName] eq "sram_clk_feed_cell"} {
      set on_sram_side 1
    }
    if {$on_sram_side == $late_sram} {
      lappend loads $load
    }
  }
  insert_delay clock_delay_[expr {$late_sram ? "sram" : "register"}]_$step $loads
}

# ============================================================================
# Report
# ============================================================================

estimate_parasitics -placement
file delete $build_dir/4_1_cts_advance.rpt
write_advance $build_dir/4_1_cts_advance.rpt [measure_advance $srams $neighbours] $corner_slow
puts [read [open $build_dir/4_1_cts_advance.rpt]]

report_clock_skew > $build_dir/4_1_cts_skew.rpt
report_clock_latency -include_internal_latency > $build_dir/4_1_cts_latency.rpt

detailed_placement
check_placement -verbose

write_db $build_dir/4_1_cts.odb

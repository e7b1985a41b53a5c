# ============================================================================
# cts_sram.tcl : SRAM clock tree and its advance over the registers
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] load.tcl]
set_thread_count $threads

open_stage $build_dir/4_1_cts_tree.odb

set block [ord::get_db_block]
set_dont_use [get_lib_cells -quiet $dont_use]
set core_net [[$block findBTerm core_clk] getNet]
set sram_net [$block findNet sram_clk]

# ============================================================================
# SRAM tree
# ============================================================================

# The tree builder's SRAM tree cloned its root onto core_clk in run 8 and
# clocked the west banks 1.3 ns ahead of the east ones. The SRAM clock is
# built like the register trunk instead: a feed buffer at the pin,
# repeaters to a hub in the middle strip, and a branch to each channel and
# to the south band's macros, whose tap sits between the pins it drives.
source [file join [file dirname [info script]] clock_trunk.tcl]

set groups [dict create]
foreach pin [$sram_net getITerms] {
  set name [[$pin getInst] getName]
  if {[regexp {^g_bank\\?\[(\d)\\?\]} $name -> bank]} {
    set group channel_$bank
  } elseif {[string match u_defer* $name]} {
    set group defer
  } else {
    set group tables
  }
  dict lappend groups $group $pin
}
set taps [dict create]
dict for {group pins} $groups {
  set sum_x 0
  set sum_y 0
  foreach pin $pins {
    set box [$pin getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  dict set taps $group [list [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]]
}

set port_box [lindex [[lindex [[$block findBTerm core_clk] getBPins] 0] getBoxes] 0]
set root_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set root_y [expr {[$port_box yMin] - [ord::microns_to_dbu 40.0]}]
lassign [dict get [clock_taps] middle] hub_x hub_y
set feed_net [place_clock_buffer $clock_root_buffer sram_clk_feed $core_net $root_x $root_y]
set sram_hub [place_clock_buffer $clock_root_buffer sram_clk_hub $feed_net $hub_x $hub_y]
puts "repeaters from the pin to the SRAM hub: [buffer_long_net $feed_net]"
set sram_branches [build_branches $sram_hub $hub_x $hub_y $taps sram_]
dict for {group pins} $groups {
  foreach pin $pins {
    $pin disconnect
    $pin connect [dict get $sram_branches sram_$group]
  }
}
odb::dbNet_destroy $sram_net

# ============================================================================
# Advance
# ============================================================================

source [file join [file dirname [info script]] clock_advance.tcl]

set srams [get_cells -filter "ref_name =~ RM_IHPSG13_*"]
set neighbours [find_neighbours $srams]

if {"A_BIST_CLK" in $clock_sram_pins} {
  set sram_clock_pins [get_pins -of_objects $srams -filter "lib_pin_name =~ A*_CLK"]
} else {
  set sram_clock_pins [get_pins -hierarchical */A_CLK]
}
set_propagated_clock [all_clocks]
set_clock_latency 0 $sram_clock_pins

# The SRAM branches' own balance, by delay cells at their heads
set means [balance_branches $sram_branches]
dict for {name mean} $means {
  puts [format "SRAM branch %-18s %.3f ns" $name $mean]
}

# ============================================================================
# Clock pin slew
# ============================================================================

# The tree builder left nets that reach a sink far from its buffer (an SRAM
# pin 1 mm away, a gate 450 um away), and some subtree leaves come out over
# the limit once their registers are placed. Sign-off bounds clock pin slew
# at 150 ps at the typical corner, and the flow at clock_pin_slew at the
# slow corner. A buffer beside such a pin puts a stage above everything
# below it, and its input still sees the long wire, so its registers come
# out the latest of the tree. The driver of each pin over the limit is first
# sized up instead, a size a round. Pins still over it behind a driver of
# the largest size move to a new buffer of that size at their centre, fed
# from the driver's own input, so that they keep their depth in the tree;
# where every load of the net is over, the farther half moves. Only a pin
# still over the limit after that, or one behind a clock gate, gets a buffer
# beside it.
set slew_pins [concat [get_pins -hierarchical */CLK] $sram_clock_pins]

set resized [size_up_clock_drivers $slew_pins $clock_pin_slew $clock_slew_sizes {estimate_parasitics -placement}]

set split 0
set largest [lindex $clock_slew_sizes end]
estimate_parasitics -placement
dict for {name iterms} [slow_clock_drivers $slew_pins $clock_pin_slew] {
  set inst [$block findInst $name]
  if {[[$inst getMaster] getName] ne $largest} continue
  set net [[lindex $iterms 0] getNet]
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]
  lassign [$inst getLocation] x0 y0
  if {[llength $iterms] == [llength $loads]} {
    if {[llength $loads] < 2} continue
    set order [lsort -integer -index 0 [lmap iterm $loads {
      lassign [iterm_centre $iterm] x y
      list [expr {abs($x - $x0) + abs($y - $y0)}] $iterm
    }]]
    set iterms [lmap entry [lrange $order [expr {[llength $order] / 2}] end] {lindex $entry 1}]
  }
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [iterm_centre $iterm] x y
    incr sum_x $x
    incr sum_y $y
  }
  set input [[$inst findITerm A] getNet]
  set output [place_clock_buffer $largest clock_slew_split_$split $input \
    [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
  $output setSigType CLOCK
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $output
  }
  puts "clock pin slew: clock_slew_split_$split beside $name for [llength $iterms] of [llength $loads] pins"
  incr split
}

estimate_parasitics -placement
set pin_buffers 0
foreach pin $slew_pins {
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  if {$slew <= $clock_pin_slew} continue
  set iterm [sta::sta_to_db_pin $pin]
  lassign [iterm_centre $iterm] x y
  insert_buffer -buffer_cell $clock_pin_buffer -load_pins [list $pin] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name clock_pin_buffer_$pin_buffers -net_name clock_pin_net_$pin_buffers
  puts [format "clock pin buffer %d: %s, %.3f ns" $pin_buffers [get_full_name $pin] $slew]
  incr pin_buffers
}
puts "clock pin slew: $resized drivers sized up, $split split, $pin_buffers pins given a buffer"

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

# Every SRAM clock pin runs through the feed, so that no cell added on
# the way bypasses the delay cells (run 8's tree builder had cloned the
# SRAM root onto core_clk)
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach name $clock_sram_pins {
    if {[lsearch -exact [clock_source_cells [$inst findITerm $name]] sram_clk_feed_cell] < 0} {
      error "[$inst getName]/$name is not clocked through the SRAM feed"
    }
  }
}

detailed_placement
check_placement -verbose

write_db $build_dir/4_1_cts.odb

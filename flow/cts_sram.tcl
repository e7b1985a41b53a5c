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

# The tree builder left leaf nets that reach a sink far from its buffer
# (an SRAM pin 1 mm away, a gated register 900 um away). Sign-off bounds
# clock pin slew at 150 ps at the typical corner. A pin over the limit at
# the slow corner gets a buffer beside it.
estimate_parasitics -placement
set pin_buffers 0
foreach pin [concat [get_pins -hierarchical */CLK] $sram_clock_pins] {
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

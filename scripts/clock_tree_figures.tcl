# ============================================================================
# clock_tree_figures.tcl : the core_clk tree of one stage database, in figures
# ============================================================================

# openroad -no_init -exit scripts/clock_tree_figures.tcl with FLOW_BUILD,
# CLOCK_DB (a stage database after the tree) and CLOCK_REPORT set, and
# optionally CLOCK_SPEF (a routed stage's SPEF), CLOCK_CORNER (slow, typ
# or fast; slow unless given) and CLOCK_SPREAD_BAR (ns), against which the
# register arrival spread is judged. A spread over the bar while the file
# named by CLOCK_PENDING holds a row clock_spread is printed as OPEN and
# does not fail.
# Writes, for core_clk:
# - the clock network's cells by master (buffers, inverters, clock gates
#   and delay cells that drive a clock net),
# - the capacitance that the clock network switches, split into the part
#   above the clock gates, which switches every cycle, and the part below;
# - register clock arrival (min, mean, max, spread) at the corner, with the
#   SRAM clock pins apart, and the clock pins over the tree's slew target.
# The figures are estimates of the stage's own parasitics; sign-off's
# power table is the measure of power.

source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow load.tcl]
set corner [expr {[info exists ::env(CLOCK_CORNER)] ? $::env(CLOCK_CORNER) : "slow"}]
set ::clock_tree_built 1
read_db $::env(CLOCK_DB)
if {$corner eq "slow"} {
  read_flow_libraries
} else {
  read_liberty [dict get $view_cell_libs $corner]
  foreach master $sram_masters {
    read_liberty $sram_dir/lib/${master}_[dict get $view_sram_corners $corner].lib
  }
}
read_flow_constraints
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
} else {
  estimate_parasitics -placement
}
sta::worst_slack_cmd max

set block [ord::get_db_block]
set core_net [[$block findBTerm core_clk] getNet]

# Walk the clock network from the port: nets above a clock gate are free
# running, nets below one are gated
set cells [dict create]
set free_cap 0.0
set gated_cap 0.0
set free_nets 0
set gated_nets 0
set register_pins {}
set gated_pins {}
set free_pins {}
set sram_pins {}
set queue [list $core_net 0]
set seen [dict create]
while {[llength $queue]} {
  set queue [lassign $queue net gated]
  if {[dict exists $seen [$net getName]]} continue
  dict set seen [$net getName] 1
  set cap 0.0
  set sta_net [get_nets -quiet [$net getName]]
  if {$sta_net ne ""} {
    foreach scene [sta::scenes] {
      set cap [expr {max($cap, 1e12 * [$sta_net capacitance $scene max])}]
    }
  }
  if {$gated} {
    set gated_cap [expr {$gated_cap + $cap}]
    incr gated_nets
  } else {
    set free_cap [expr {$free_cap + $cap}]
    incr free_nets
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[[$inst getMaster] isBlock]} {
      lappend sram_pins "[$inst getName]/$pin"
      continue
    }
    if {[regexp {^sg13g2_(buf|inv|slgcp|lgcp|dlygate)} $master]} {
      dict incr cells $master
      set below [expr {$gated || [regexp {gcp} $master]}]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet] $below
        }
      }
    } elseif {[[$inst getMaster] isSequential]} {
      lappend register_pins "[$inst getName]/$pin"
      if {$gated} {
        lappend gated_pins "[$inst getName]/$pin"
      } else {
        lappend free_pins "[$inst getName]/$pin"
      }
    }
  }
}

proc arrival_figures {pins} {
  set times {}
  foreach name $pins {
    set pin [get_pins $name]
    set time [get_property $pin arrival_max_rise]
    if {$time eq "" || $time eq "INF" || $time eq "-INF"} {
      error "no clock arrival at $name"
    }
    lappend times $time
  }
  set count [llength $times]
  set sum 0.0
  foreach time $times {
    set sum [expr {$sum + $time}]
  }
  list $count [tcl::mathfunc::min {*}$times] [expr {$sum / $count}] [tcl::mathfunc::max {*}$times]
}

set stream [open $::env(CLOCK_REPORT) w]
puts $stream "clock tree figures of $::env(CLOCK_DB) at the $corner corner"
puts $stream "parasitics: [expr {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne "" ? $::env(CLOCK_SPEF) : "estimated from placement"}]"
puts $stream ""
puts $stream "cells on core_clk by master:"
set total 0
foreach master [lsort [dict keys $cells]] {
  puts $stream [format "  %-24s %6d" $master [dict get $cells $master]]
  incr total [dict get $cells $master]
}
puts $stream [format "  %-24s %6d" total $total]
puts $stream [format "switched capacitance: %.1f pF on %d free-running nets, %.1f pF on %d gated nets" \
  $free_cap $free_nets $gated_cap $gated_nets]
lassign [arrival_figures $register_pins] count low mean high
puts $stream [format "register clock arrival: %d pins, min %.3f mean %.3f max %.3f ns, spread %.3f ns" \
  $count $low $mean $high [expr {$high - $low}]]
foreach {kind pins} [list gated $gated_pins free $free_pins] {
  lassign [arrival_figures $pins] count kind_low kind_mean kind_high
  puts $stream [format "  %s registers: %d pins, min %.3f mean %.3f max %.3f ns" $kind $count $kind_low $kind_mean $kind_high]
}
lassign [arrival_figures $sram_pins] count sram_low sram_mean sram_high
puts $stream [format "SRAM clock arrival: %d pins, min %.3f mean %.3f max %.3f ns, %.3f ns ahead of the register mean" \
  $count $sram_low $sram_mean $sram_high [expr {$mean - $sram_mean}]]
set slow_pins 0
foreach name $register_pins {
  set pin [get_pins $name]
  if {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) > $clock_pin_slew} {
    incr slow_pins
  }
}
puts $stream [format "register clock pins over %.3f ns of slew: %d" $clock_pin_slew $slow_pins]
set failed 0
if {[info exists ::env(CLOCK_SPREAD_BAR)] && $::env(CLOCK_SPREAD_BAR) ne ""} {
  set spread [expr {$high - $low}]
  set failed [expr {$spread > $::env(CLOCK_SPREAD_BAR)}]
  set verdict [expr {$failed ? "FAIL" : "pass"}]
  if {$failed && [info exists ::env(CLOCK_PENDING)] && $::env(CLOCK_PENDING) ne ""} {
    set pending [open $::env(CLOCK_PENDING)]
    foreach line [split [read $pending] \n] {
      if {[lindex $line 0] eq "clock_spread"} {
        set failed 0
        set verdict "OPEN (pending row clock_spread)"
      }
    }
    close $pending
  }
  puts $stream [format "clock-tree: %s, %s register arrival spread %.3f ns against %.3f ns" \
    $verdict $corner $spread $::env(CLOCK_SPREAD_BAR)]
}
close $stream
puts [read [open $::env(CLOCK_REPORT)]]
if {$failed} {
  exit 1
}

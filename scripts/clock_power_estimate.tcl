# ============================================================================
# clock_power_estimate.tcl : clock network power of a stage, from an activity
# ============================================================================

# openroad -no_init -exit scripts/clock_power_estimate.tcl with CLOCK_DB (a
# stage database after the tree), CLOCK_ACTIVITY (the activity.tcl of an
# earlier sign-off run) and CLOCK_REPORT set, and optionally CLOCK_SPEF.
# Pins that the earlier run knew keep its activity. The new tree's cells
# take the activity of the clock above them, and a copy of a clock gate
# takes that of its original, whose enable it shares. Power is at the
# typical corner, as sign-off reads it. The figure serves to compare tree
# styles at the tree stage; sign-off's power table is the measure.

source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow load.tcl]
set ::clock_tree_built 1
read_db $::env(CLOCK_DB)
read_liberty [dict get $view_cell_libs typ]
foreach master $sram_masters {
  read_liberty $sram_dir/lib/${master}_[dict get $view_sram_corners typ].lib
}
read_flow_constraints
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
} else {
  estimate_parasitics -placement
}
set_load -pin_load 0.02 [all_outputs]

# Activity of the earlier run, by pin name
namespace eval ::so {}
source $::env(CLOCK_ACTIVITY)

proc known_activity {name} {
  set key [string map {\\ {} / .} $name]
  if {[info exists ::so::activity($key)]} {
    return $::so::activity($key)
  }
  return ""
}

# Walk the clock network from the port, giving every cell pin on it an
# activity, and group the cells by their place in the tree
set block [ord::get_db_block]
set clock_activity [known_activity core_clk]
set queue [list [[$block findBTerm core_clk] getNet] $clock_activity]
set seen [dict create]
set groups [dict create]
while {[llength $queue]} {
  set queue [lassign $queue net activity]
  if {[dict exists $seen [$net getName]]} continue
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^sg13g2_(buf|inv|slgcp|lgcp|dlygate)} $master]} continue
    set name [$inst getName]
    sta::set_power_pin_activity [get_pins "$name/[[$iterm getMTerm] getName]"] {*}$activity
    set output_activity $activity
    if {[regexp {gcp} $master]} {
      regsub {_leaf[0-9]+$} $name {} original
      foreach pin [$inst getITerms] {
        set pin_name [[$pin getMTerm] getName]
        set known [known_activity "$original/$pin_name"]
        if {$known eq "" || [$pin getNet] eq "NULL" || $pin_name eq "CLK"} continue
        sta::set_power_pin_activity [get_pins "$name/$pin_name"] {*}$known
        if {[$pin isOutputSignal]} {
          set output_activity $known
        }
      }
      set group [expr {$original eq $name ? "clock gates" : "clock gate copies"}]
    } elseif {$activity eq $clock_activity} {
      set group "free-running $master"
    } else {
      set group "gated $master"
    }
    dict lappend groups $group $inst
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        sta::set_power_pin_activity [get_pins "$name/[[$output getMTerm] getName]"] {*}$output_activity
        lappend queue [$output getNet] $output_activity
      }
    }
  }
}

# Power by group, in mW: internal, switching, total
set stream [open $::env(CLOCK_REPORT) w]
puts $stream "clock network power of $::env(CLOCK_DB) at typical, with the activity of $::env(CLOCK_ACTIVITY)"
puts $stream [format "%-30s %6s %9s %9s %9s" group cells internal switching total]
set sum 0.0
foreach group [lsort [dict keys $groups]] {
  set internal 0.0
  set switching 0.0
  set total 0.0
  foreach inst [dict get $groups $group] {
    lassign [sta::instance_power [get_cells [$inst getName]] [sta::cmd_scene]] cell_internal cell_switching leakage cell_total
    set internal [expr {$internal + $cell_internal}]
    set switching [expr {$switching + $cell_switching}]
    set total [expr {$total + $cell_total}]
  }
  puts $stream [format "%-30s %6d %9.3f %9.3f %9.3f" $group [llength [dict get $groups $group]] \
    [expr {1e3 * $internal}] [expr {1e3 * $switching}] [expr {1e3 * $total}]]
  set sum [expr {$sum + $total}]
}
puts $stream [format "%-30s %6s %9s %9s %9.3f" total "" "" "" [expr {1e3 * $sum}]]
close $stream
puts [read [open $::env(CLOCK_REPORT)]]

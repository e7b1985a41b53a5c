# ============================================================================
# detail_place.tcl : design repair and legal placement
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] load.tcl]
set_thread_count $threads
set input [expr {[info exists ::env(FLOW_PLACE_INPUT)] ? $::env(FLOW_PLACE_INPUT) : "3_1_global_place"}]
open_stage $build_dir/$input.odb

set_dont_use [get_lib_cells -quiet $dont_use]

# ============================================================================
# Shared tie cells
# ============================================================================

# The floorplan gives every tied pin a tie cell of its own (8,758 in run
# r3, 1.2 points of utilization), and global placement puts each beside
# its pin. Neighbouring ties of one kind are now merged: a tie keeps up to
# eight pins within the reach below, and the others go.
set block [ord::get_db_block]
set tie_reach [ord::microns_to_dbu $tie_share_reach]
set removed 0
foreach kind [list $tie_low $tie_high] {
  lassign $kind master_name pin_name
  set ties {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} continue
    lassign [$inst getLocation] x y
    lappend ties [list $inst $x $y]
  }
  set ties [lsort -integer -index 1 [lsort -integer -index 2 $ties]]
  set used {}
  set count [llength $ties]
  for {set i 0} {$i < $count} {incr i} {
    if {[dict exists $used $i]} continue
    lassign [lindex $ties $i] keeper x0 y0
    set net [[$keeper findITerm $pin_name] getNet]
    set loads [expr {[llength [$net getITerms]] - 1}]
    for {set j [expr {$i + 1}]} {$j < $count && $loads < $tie_share_fanout} {incr j} {
      if {[dict exists $used $j]} continue
      lassign [lindex $ties $j] other x y
      if {abs($y - $y0) > $tie_reach} continue
      if {abs($x - $x0) + abs($y - $y0) > $tie_reach} continue
      set other_net [[$other findITerm $pin_name] getNet]
      set pins {}
      foreach iterm [$other_net getITerms] {
        if {[$iterm getInst] ne $other} {
          lappend pins $iterm
        }
      }
      if {$loads + [llength $pins] > $tie_share_fanout} continue
      foreach iterm $pins {
        $iterm disconnect
        $iterm connect $net
      }
      incr loads [llength $pins]
      odb::dbInst_destroy $other
      odb::dbNet_destroy $other_net
      dict set used $j 1
      incr removed
    }
  }
}
puts "tie cells merged away: $removed"

# ============================================================================
# Repair and legalization
# ============================================================================

# Every input and output port gets a buffer beside its pin. test_mode is
# held by case analysis, which buffer_ports skips, so it is lifted here.
estimate_parasitics -placement
unset_case_analysis [get_ports test_mode]
buffer_ports -inputs -outputs
set_case_analysis 0 [get_ports test_mode]

# Slew, capacitance and the fanout limit of 8 on every net but the ideal
# clocks, so that placed timing is not read from unbuffered resets. scan_en
# is free in the flow's constraints, so its 9,000 loads get a buffer tree.
repair_design_all
detailed_placement

# Sizing only where the legal placement misses. Legalizing after the sizing
# moved cells up to 164 um and cost 0.8 ns, so the placement is legal before
# it and only the changed cells move after it.
estimate_parasitics -placement
repair_timing -setup
detailed_placement
optimize_mirroring

# ============================================================================
# Checks
# ============================================================================

check_placement -verbose
check_flow_constraints $build_dir/3_check_setup.rpt

write_db  $build_dir/3_place.odb
write_def $build_dir/3_place.def

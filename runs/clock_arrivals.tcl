# ============================================================================
# clock_arrivals.tcl : core_clk register arrivals by branch and by subtree
# ============================================================================

# openroad -no_init -exit runs/clock_arrivals.tcl with FLOW_BUILD, CLOCK_DB
# (a stage database after the tree) and optionally CLOCK_SPEF (a routed
# stage's SPEF at the slow corner; placement estimates without it). Prints,
# at the slow corner, the latest rise arrival of every core_clk register
# clock pin (clock gates and SRAMs left out, as in
# scripts/clock_tree_figures.tcl), grouped by the branch tap above it and by
# the subtree root (clock gate or free head) above it, the ten latest and
# ten earliest subtrees with the arrival at their root's clock pin, and a
# histogram in steps of 0.05 ns. Made for the records of runs/clock_tree.rst,
# section 9; it judges nothing.

source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow load.tcl]
set ::clock_tree_built 1
read_db $::env(CLOCK_DB)
read_flow_libraries
read_flow_constraints
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
} else {
  estimate_parasitics -placement
}
sta::worst_slack_cmd max
set block [ord::get_db_block]
set core_net [[$block findBTerm core_clk] getNet]

proc late {name} {
  get_property [get_pins $name] arrival_max_rise
}

# The cells from a register's clock pin up to the port, nearest first, each
# as {instance master input-pin input-net}
proc clock_path {iterm} {
  set path {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver $pin
      }
    }
    if {$driver eq ""} break
    set inst [$driver getInst]
    set input ""
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL" && [[$pin getMTerm] getName] in {A CLK}} {
        set input $pin
      }
    }
    if {$input eq ""} break
    lappend path [list [$inst getName] [[$inst getMaster] getName] \
      "[$inst getName]/[[$input getMTerm] getName]" [[$input getNet] getName]]
    set net [$input getNet]
  }
  return $path
}

set branches [dict create]
set roots [dict create]
set root_pins [dict create]
set times {}
foreach inst [sort_db_objects [$block getInsts]] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential] || [regexp {gcp} [$master getName]]} continue
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
  set path [clock_path $iterm]
  if {[lindex $path end 3] ne [$core_net getName]} continue
  set time [late "[$inst getName]/CLK"]
  lappend times $time
  set branch none
  set root none
  foreach step $path {
    lassign $step cell cell_master pin
    if {$root eq "none" && ([regexp {slgcp} $cell_master] || [string match clock_free_head_* $cell])} {
      set root $cell
      dict set root_pins $cell $pin
    }
    if {[regexp {^clock_branch_(.*)_cell$} $cell -> name]} {
      set branch $name
    }
  }
  dict lappend branches $branch $time
  dict lappend roots $root $time
}

proc figures {values} {
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  list [llength $values] [tcl::mathfunc::min {*}$values] [expr {$sum / [llength $values]}] \
    [tcl::mathfunc::max {*}$values]
}

lassign [figures $times] count low mean high
puts [format "core_clk registers: %d, min %.3f mean %.3f max %.3f ns, spread %.3f ns" \
  $count $low $mean $high [expr {$high - $low}]]
puts "by branch (registers, min, mean, max in ns):"
dict for {name values} $branches {
  puts [format "  %-12s %5d %.3f %.3f %.3f" $name {*}[figures $values]]
}
set rows {}
dict for {name values} $roots {
  set input [expr {[dict exists $root_pins $name] ? [late [dict get $root_pins $name]] : 0.0}]
  lappend rows [list $name {*}[figures $values] $input]
}
puts "latest subtrees (root, registers, min, mean, max, arrival at the root's clock pin):"
foreach row [lrange [lsort -real -index 4 $rows] end-9 end] {
  puts [format "  %-56s %4d %.3f %.3f %.3f  %.3f" {*}$row]
}
puts "earliest subtrees:"
foreach row [lrange [lsort -real -index 2 $rows] 0 9] {
  puts [format "  %-56s %4d %.3f %.3f %.3f  %.3f" {*}$row]
}
set bins [dict create]
foreach time $times {
  dict incr bins [expr {int(($time - $low) / 0.05)}]
}
puts "registers by arrival, 0.05 ns steps from the earliest:"
foreach bin [lsort -integer [dict keys $bins]] {
  puts [format "  +%.2f %5d" [expr {$bin * 0.05}] [dict get $bins $bin]]
}

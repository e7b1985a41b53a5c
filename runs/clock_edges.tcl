# ============================================================================
# clock_edges.tcl : core_clk nets as driver-to-load lines, for a picture
# ============================================================================

# openroad -no_init -exit runs/clock_edges.tcl with CLOCK_DB and CLOCK_EDGES
# set. Each line is KIND x0 y0 x1 y1 in um: trunk (a net driven by an
# sg13g2_buf_16), free (other nets above the clock gates), gated (below a
# gate) or macro and die (outlines).
read_db $::env(CLOCK_DB)
set block [ord::get_db_block]
set stream [open $::env(CLOCK_EDGES) w]

proc um {value} {
  format %.1f [ord::dbu_to_microns $value]
}

proc centre {iterm} {
  set box [$iterm getBBox]
  list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set die [$block getDieArea]
puts $stream "die [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $stream "macro [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
  }
}

set port [lindex [[lindex [[$block findBTerm core_clk] getBPins] 0] getBoxes] 0]
set queue [list [[$block findBTerm core_clk] getNet] 0 [um [$port xMin]] [um [$port yMin]]]
set seen [dict create]
while {[llength $queue]} {
  set queue [lassign $queue net gated x0 y0]
  if {[dict exists $seen [$net getName]]} continue
  dict set seen [$net getName] 1
  set kind [expr {$gated ? "gated" : "free"}]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_buf_16" && !$gated} {
        set kind trunk
      }
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [centre $iterm] x1 y1
    puts $stream "$kind $x0 $y0 $x1 $y1"
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv|slgcp|lgcp|dlygate)} $master]} {
      set below [expr {$gated || [regexp {gcp} $master]}]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet] $below $x1 $y1
        }
      }
    }
  }
}
close $stream

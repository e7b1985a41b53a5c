# ============================================================================
# final.tcl : checks and the final database
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] load.tcl]
set_thread_count $threads

set ::clock_tree_built 1
open_stage $build_dir/5_eco_fix.odb

set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# ============================================================================
# Checks
# ============================================================================

check_placement -verbose
check_antennas -report_file $build_dir/6_antenna.rpt

# Every signal net with two pins or more has a wire. Diodes and ECO cells
# routed by a detailed route without a new global route left nets without
# one (run r3: three after the antenna rounds, one after the ECO).
set unrouted {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
puts "signal nets without a wire: [llength $unrouted]"
if {[llength $unrouted]} {
  error "[llength $unrouted] signal nets without a wire: [lrange $unrouted 0 9]"
}
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $build_dir/6_grid_$net.rpt
}

# The database and DEF are written ahead of any extraction, which would
# drop the router's patches
write_db  $build_dir/6_final.odb
write_def $build_dir/6_final.def

# Routed signal and clock wires above the top signal layer, read from the
# NETS section of the DEF
set above {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" &&
      [$layer getRoutingLevel] > [[$tech findLayer $max_signal_layer] getRoutingLevel]} {
    lappend above [$layer getName]
  }
}
set stream [open $build_dir/6_final.def]
set in_nets 0
set high 0
while {[gets $stream line] >= 0} {
  if {[string match "NETS *" $line]} {
    set in_nets 1
  } elseif {[string match "END NETS*" $line]} {
    break
  } elseif {$in_nets} {
    foreach layer $above {
      if {[string first " $layer " $line] >= 0} {
        incr high
      }
    }
  }
}
close $stream
puts "signal wires above $max_signal_layer: $high"
if {$high} {
  error "$high signal wires above $max_signal_layer"
}

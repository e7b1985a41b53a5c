# ============================================================================
# eco_fix.tcl : last setup endpoints, by shortening buffer chains
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] load.tcl]
set_thread_count $threads

set ::clock_tree_built 1
open_stage $build_dir/5_eco.odb both
set_dont_use [get_lib_cells -quiet $dont_use]

set block [ord::get_db_block]

source [file join [file dirname [info script]] parasitics.tcl]
source [file join [file dirname [info script]] eco_procs.tcl]
read_corner_spefs $build_dir/5_eco
report_corner_figures $build_dir/5_5_eco_fix_before.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/5_5_eco_fix_before_electrical.rpt

set before_insts [dict create]
foreach inst [$block getInsts] {
  dict set before_insts [$inst getName] [[$inst getMaster] getName]
}
set before [layout_state]
remove_fillers

# ============================================================================
# Buffer chains on failing paths
# ============================================================================

# Setup repair at global route can string long chains of single-fanout
# rebuffer cells onto an SRAM input path (run 15: 50 sg13g2_buf_1 in series
# ahead of g_bank[1].u_overlay A_DIN[42], 5.6 ns at slow), and the ECO's
# repair could not undo them. For each endpoint short of the margin, the
# chain's last buffers are removed, no more than its hold slack at the fast
# corner allows. Path ends give their slack in seconds.
proc chain_buffers {path_end} {
  set chain {}
  foreach pin [[$path_end path] pins] {
    set inst [$pin instance]
    if {$inst eq "NULL" || [$pin is_load]} continue
    set cell [get_full_name $inst]
    if {[string match rebuffer* $cell] && [llength [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"]] == 1} {
      lappend chain $cell
    }
  }
  return $chain
}

# Every path through a chain enters at its first buffer, so the hold slack
# through the chain's last buffer bounds what the removal may take. The
# endpoint's own hold path can come in beside the chain, and a removal
# leaves it as it is.
# Each path end is read out before any hold query: a later find_timing_paths
# frees the path ends of the earlier one, and reading one after that ended
# in a segmentation fault in sta::Path::vertex (run 19, two endpoints under
# the margin). A round retimes the paths after its removals, and the
# rounds end when an endpoint short of the margin has nothing left to give.
set merged {}
set removed_total 0
for {set round 1} {$round <= $eco_fix_rounds} {incr round} {
  set setup_ends {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 20 -slack_max $eco_fix_setup_margin -sort_by_slack] {
    lappend setup_ends [list [get_full_name [$path_end pin]] [expr {[$path_end slack] * 1e9}] [chain_buffers $path_end]]
  }

  set removed {}
  foreach setup_end $setup_ends {
    lassign $setup_end endpoint slack chain
    if {[llength $chain] < 2} {
      puts [format "eco fix: %s %.3f ns, no buffer chain" $endpoint $slack]
      continue
    }
    set hold_paths [find_timing_paths -path_delay min -through [get_pins -of_objects [get_cells [lindex $chain end]] -filter "direction == output"]]
    set hold [expr {[[lindex $hold_paths 0] slack] * 1e9}]
    set wanted [expr {int(ceil(($eco_fix_setup_margin - $slack) / $eco_fix_buffer_setup))}]
    set allowed [expr {int(floor(($hold - $eco_fix_hold_margin) / $eco_fix_buffer_hold))}]
    set count [expr {min($wanted, $allowed, [llength $chain] - 1)}]
    puts [format "eco fix: round %d, %s setup %.3f ns, hold through the chain %.3f ns, chain of %d, removing %d" \
      $round $endpoint $slack $hold [llength $chain] $count]
    if {$count <= 0} continue
    foreach cell [lrange $chain end-[expr {$count - 1}] end] {
      if {$cell ni $removed} {
        lappend removed $cell
      }
    }
  }
  if {![llength $removed]} break

  # The buffers are removed before the incremental route starts, since the
  # router's bookkeeping stopped on their pins with GRT-0703. Each net that
  # a removal leaves is then reconnected at its driver, so that the router
  # takes it as changed.
  foreach cell $removed {
    foreach pin [get_pins -of_objects [get_cells $cell]] {
      lappend merged [get_full_name [get_nets -of_objects $pin]]
    }
  }
  remove_buffers {*}$removed
  incr removed_total [llength $removed]
}
puts "eco fix: $removed_total buffers removed"

global_route -start_incremental
foreach name [lsort -unique $merged] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm disconnect
      $iterm connect $net
      break
    }
  }
}

# ============================================================================
# Port register skew
# ============================================================================

# The tree stage judged the port registers on estimated parasitics, and
# one still far from the mean on the routed ones is mended again
source [file join [file dirname [info script]] clock_advance.tcl]
source [file join [file dirname [info script]] port_skew.tcl]
balance_port_registers $eco_port_skew_target $eco_port_skew_cells eco_fix_port_skew_delay "" \
  $build_dir/5_5_eco_fix_port_skew.rpt

# ============================================================================
# Pins over their slew
# ============================================================================

# The ECO's own pin buffers were judged on wire load models for the nets
# it had changed. Here every net reads its routed parasitics.
set sram_inputs [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*"] \
  -filter "direction == input && lib_pin_name !~ *CLK"]
buffer_slow_pins [get_pins -hierarchical */CLK] $eco_clock_pin_slew $eco_clock_buffer eco_fix_clock_pin
buffer_slow_pins $sram_inputs $eco_sram_pin_slew $eco_pin_buffer eco_fix_sram_pin

# ============================================================================
# SRAM outputs over their load
# ============================================================================

# The read-data regions hold a bank's registers near its DOUT edge, not
# each register by its own pin, and the defer bank's merge gates read DOUT
# too, so a DOUT net can still run far along the edge
proc pin_centre {pin} {
  set box [[sta::sta_to_db_pin $pin] getBBox]
  list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set sram_outputs [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*"] -filter "direction == output"]
set heavy 0
foreach pin $sram_outputs {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} continue
  set load 0.0
  foreach scene [sta::scenes] {
    set load [expr {max($load, 1e12 * [$net capacitance $scene max])}]
  }
  if {$load <= $eco_sram_output_load} continue
  set loads [get_pins -of_objects $net -filter "direction == input"]
  lassign [pin_centre $pin] x y
  set load_x 0.0
  set load_y 0.0
  foreach sink $loads {
    lassign [pin_centre $sink] load_x1 load_y1
    set load_x [expr {$load_x + $load_x1 / [llength $loads]}]
    set load_y [expr {$load_y + $load_y1 / [llength $loads]}]
  }

  # The buffer goes towards the loads, as far as the read-data rows
  set distance [expr {hypot($load_x - $x, $load_y - $y)}]
  set step [expr {$distance > 0 ? min(1.0, $eco_sram_output_reach / $distance) : 0.0}]
  set x [expr {$x + $step * ($load_x - $x)}]
  set y [expr {$y + $step * ($load_y - $y)}]
  insert_buffer -buffer_cell $eco_pin_buffer -load_pins $loads -location [list $x $y] \
    -buffer_name eco_fix_sram_output_buffer_$heavy -net_name eco_fix_sram_output_net_$heavy
  puts [format "eco fix: %s %.1f fF, buffer for %d loads" [get_full_name $pin] [expr {1000 * $load}] [llength $loads]]
  incr heavy
}
puts "eco fix: $heavy SRAM outputs buffered"

# ============================================================================
# Drivers over their capacitance
# ============================================================================

# A driver whose routed load exceeds its Liberty limit takes the next
# larger size of its cell. Run 29 left one: fanout32745, an sg13g2_buf_1
# on the enable net of a gate and its seven copies across 847 um, at
# 305.7 fF against 300 at slow.
sta::redirect_string_begin
report_check_types -max_capacitance -violators
set violators [sta::redirect_string_end]
set resized 0
foreach line [split $violators \n] {
  if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> name]} continue
  set inst [[sta::sta_to_db_pin [sta::find_pin $name]] getInst]
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*_)([0-9]+)$} $master -> family size]} {
    error "eco fix: $name over its capacitance, and $master has no larger size"
  }
  set larger ""
  foreach candidate {2 4 8 16} {
    if {$candidate > $size && [[ord::get_db] findMaster $family$candidate] ne "NULL"} {
      set larger $family$candidate
      break
    }
  }
  if {$larger eq ""} {
    error "eco fix: $name over its capacitance, and $master has no larger size"
  }
  replace_cell [get_cells [$inst getName]] $larger
  puts "eco fix: $name over its capacitance, [$inst getName] from $master to $larger"
  incr resized
}
puts "eco fix: $resized drivers resized for their capacitance"

report_corner_figures $build_dir/5_5_eco_fix_after.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/5_5_eco_fix_after_electrical.rpt

# ============================================================================
# Route
# ============================================================================

# The new cells are legalized first, so that an SRAM load among them, such
# as an SRAM output buffer, gets its diode beside its legal place. An SRAM
# pin or load that a repair put on a new net takes its diode along or gets
# a new one on a free site (flow/macro_diodes.tcl), and any buffer that a
# split adds is legalized with the other new cells.
puts "eco fix: [place_changed_cells $before_insts] new cells"
source [file join [file dirname [info script]] macro_diodes.tcl]
insert_macro_diodes eco_fix_macro_diode "eco fix diodes" 1 2
puts "eco fix: [place_changed_cells $before_insts] new cells after the diodes"

# Only the nets that changed lose their wires and are routed again
filler_placement $fill_cells
connect_supplies
check_placement -verbose
remove_touched_wires $before
global_route -end_incremental
route_signal_layers -output_drc $build_dir/5_5_eco_fix_drc.rpt \
  -droute_end_iter $route_iterations -verbose 1
check_antennas -report_file $build_dir/5_5_eco_fix_antenna.rpt

write_db $build_dir/5_eco_fix.odb

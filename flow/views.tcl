# ============================================================================
# views.tcl : hand-off views of the final database, one corner
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] load.tcl]
set_thread_count $threads

set corner $::env(FLOW_VIEW_CORNER)
set views  $build_dir/views
file mkdir $views

# Each corner is written in a session of its own. With several corners
# loaded, the fast view takes the slow clock-to-output and hides hold
# misses at the top.
read_db $build_dir/6_final.odb
read_liberty [dict get $view_cell_libs $corner]
foreach master $sram_masters {
  read_liberty $sram_dir/lib/${master}_[dict get $view_sram_corners $corner].lib
}

# ============================================================================
# Constraints without drivers
# ============================================================================

# The timing model would count the clock port's driving cell into every
# arc, so the interface file is read with its set_driving_cell removed
set ::clock_tree_built 1
set source [open constraints/ink_renderer.sdc]
set target [open $views/ink_renderer_no_drivers.sdc w]
foreach line [split [read $source] "\n"] {
  if {![string match set_driving_cell* $line]} {
    puts $target $line
  }
}
close $source
close $target
read_sdc constraints/func.sdc
read_sdc $views/ink_renderer_no_drivers.sdc
source $rc_script
set_propagated_clock [all_clocks]
# The scaled SPEF of the view's corner, the nominal one at typical
if {[dict exists $extraction_cap_scale $corner]} {
  read_spef $build_dir/6_final_$corner.spef
} else {
  read_spef $build_dir/6_final.spef
}

# ============================================================================
# Views
# ============================================================================

write_timing_model -library_name ink_renderer_$corner -cell_name $design $views/${design}_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef

  # The bloated obstructions cover the whole outline, keep-out included,
  # which would bar the chip's own block there. Each is cut into two
  # rectangles that leave the keep-out corner open.
  set die [[ord::get_db_block] getDieArea]
  set width  [ord::dbu_to_microns [$die dx]]
  set height [ord::dbu_to_microns [$die dy]]
  set x0 [expr {$width - $keepout_width}]
  set y0 [expr {$height - $keepout_height}]
  set stream [open $views/$design.lef]
  set text [read $stream]
  close $stream
  set whole [format {RECT\s+0 0 %s %s ;} [regsub {\.0+$} $width {}] [regsub {\.0+$} $height {}]]
  set cut [format "RECT 0 0 %s %s ;\n     RECT 0 %s %s %s ;" $width $y0 $y0 $x0 $height]
  set count [regsub -all $whole $text $cut text]
  if {!$count} {
    error "abstract: no obstruction over the whole outline found in $views/$design.lef"
  }
  set stream [open $views/$design.lef w]
  puts -nonewline $stream $text
  close $stream
  puts "abstract: $count obstructions cut around the keep-out"
  write_verilog $views/$design.v
  write_sdc -no_timestamp $views/$design.sdc
  file copy -force $build_dir/6_final.spef $views/$design.spef
}

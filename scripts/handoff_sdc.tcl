# ============================================================================
# handoff_sdc.tcl : one self-contained SDC of a sign-off mode
# ============================================================================

source flow/settings.tcl

set mode    $::env(HANDOFF_MODE)
set netlist $::env(HANDOFF_NETLIST)
set spef    $::env(HANDOFF_SPEF)
set output  $::env(HANDOFF_SDC)
set sources [list constraints/$mode.sdc constraints/$design.sdc]

read_liberty [dict get $view_cell_libs slow]
foreach master $sram_masters {
  read_liberty $sram_dir/lib/${master}_[dict get $view_sram_corners slow].lib
}
read_verilog $netlist
link_design $design

# Sign-off reads the SDC over the extracted layout with clocks propagated.
# The port budgets then count from a register clock pin at the mean
# arrival, which write_sdc keeps as a -reference_pin, so the file needs
# none of the procedures that the interface file sources.
read_spef $spef
set ::clock_tree_built 1

# Every warning while the SDC is read is taken as an error
rename ::sta::sta_warn ::sta::handoff_sta_warn
proc ::sta::sta_warn {id message} {
  error "STA-$id $message"
}
foreach sdc $sources {
  read_sdc $sdc
}
rename ::sta::sta_warn {}
rename ::sta::handoff_sta_warn ::sta::sta_warn
set_propagated_clock [all_clocks]

# ============================================================================
# Written file
# ============================================================================

write_sdc -no_timestamp $output.body
set body [open $output.body]
set stream [open $output w]
puts $stream "# $design, mode $mode: [join $sources " and "]"
puts $stream "# as read on $netlist with $spef, written by scripts/handoff_sdc.tcl (OpenSTA write_sdc)"
puts $stream [read $body]
close $body
close $stream
file delete $output.body
puts "handoff sdc: mode $mode written to $output"

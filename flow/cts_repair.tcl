# ============================================================================
# cts_repair.tcl : timing repair at both corners after the tree
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] load.tcl]
set_thread_count $threads

# Port budgets now follow the built tree, so the SDC is read again with
# propagated clocks
set ::clock_tree_built 1
open_stage $build_dir/4_1_cts.odb both

set_dont_use [get_lib_cells -quiet $dont_use]

# ============================================================================
# Repair
# ============================================================================

estimate_parasitics -placement
report_corner_figures $build_dir/4_cts_before_repair.rpt

# ============================================================================
# Port register skew
# ============================================================================

# A port register that the tree clocks far from the mean arrival gets
# delay cells ahead of its clock pin, or moves up the tree if it is late,
# before the repairs see its paths
source [file join [file dirname [info script]] clock_advance.tcl]
source [file join [file dirname [info script]] port_skew.tcl]
set port_cells [balance_port_registers $port_skew_target $port_skew_cells port_skew_delay \
  "estimate_parasitics -placement" $build_dir/4_3_port_skew.rpt]
if {$port_cells} {
  detailed_placement
  estimate_parasitics -placement
}

repair_design_all
repair_timing -setup -setup_margin $setup_margin -repair_tns 100

# ============================================================================
# Clock gate skew
# ============================================================================

# The tree balances the registers behind a clock gate with the free ones,
# so the gate's own clock pin arrives one gated subtree early and its enable
# check loses that time. Routed parasitics took another 0.6 ns from these
# checks. A gate whose enable has less slack than the margin gets delay
# cells in front of its clock pin, one for each step of the missing slack,
# and the setup repair runs again for the paths that its registers launch.
set block [ord::get_db_block]
set skewed 0
set delays 0
foreach gate [get_cells -filter "ref_name == $clock_gate_master"] {
  set paths [find_timing_paths -path_delay max -to [get_pins [get_full_name $gate]/GATE] \
    -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths]} continue
  set slack [get_property [lindex $paths 0] slack]
  if {$slack >= $clock_gate_margin} continue
  set count [expr {min($clock_gate_cells, int(ceil(($clock_gate_margin - $slack) / $clock_gate_step)))}]
  set inst  [sta::sta_to_db_inst $gate]
  set clock [$inst findITerm CLK]
  for {set index 0} {$index < $count} {incr index} {
    set name  clock_gate_skew_$delays
    set net   [odb::dbNet_create $block $name]
    set delay [odb::dbInst_create $block [[ord::get_db] findMaster $clock_delay_cell] ${name}_cell]
    [$delay findITerm A] connect [$clock getNet]
    $clock disconnect
    $clock connect $net
    [$delay findITerm X] connect $net
    $delay setLocation {*}[$inst getLocation]
    $delay setPlacementStatus PLACED
    incr delays
  }
  incr skewed
}
puts "clock gates given delay cells: $skewed, cells: $delays"
if {$skewed} {
  detailed_placement
  estimate_parasitics -placement
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100
}

# ============================================================================
# Clock gate enables
# ============================================================================

# A gate whose enable still misses after its delay cells sits beside its
# registers, often far from the logic that drives the enable: a merge
# slot gate's enable came from a nor3_1 over 0.12 pF and 2.4 ns of slew,
# which the setup repair left alone (RSZ-0075). Such an enable gets a
# strong buffer beside its driver.
set buffered 0
foreach gate [get_cells -filter "ref_name == $clock_gate_master"] {
  set pin [get_pins [get_full_name $gate]/GATE]
  set paths [find_timing_paths -path_delay max -to $pin -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths] || [get_property [lindex $paths 0] slack] >= 0} continue
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if {[llength $driver] != 1} continue
  lassign [[sta::sta_to_db_inst [get_cells -of_objects $driver]] getLocation] x y
  insert_buffer -buffer_cell $clock_gate_enable_buffer -load_pins [list $pin] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name clock_gate_enable_$buffered -net_name clock_gate_enable_net_$buffered
  incr buffered
}
puts "clock gate enables given a buffer: $buffered"
if {$buffered} {
  detailed_placement
  estimate_parasitics -placement
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100
}

# ============================================================================
# Hold
# ============================================================================

repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 20
detailed_placement
optimize_mirroring

# ============================================================================
# Checks and reports
# ============================================================================

check_placement -verbose
estimate_parasitics -placement
report_corner_figures $build_dir/4_cts_timing.rpt
report_clock_skew > $build_dir/4_cts_skew.rpt
check_flow_constraints $build_dir/4_check_setup.rpt

write_db $build_dir/4_cts.odb

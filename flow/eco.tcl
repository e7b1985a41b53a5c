# ============================================================================
# eco.tcl : last repairs on the routed database, routed incrementally
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] load.tcl]
set_thread_count $threads

set ::clock_tree_built 1
open_stage $build_dir/5_route.odb both
set_dont_use [get_lib_cells -quiet $dont_use]

set block [ord::get_db_block]

# Extracted parasitics of the routes, scaled a corner as sign-off does.
# The nets that a repair adds or changes have none and are taken as wire
# load models (EST-0027), so the bulk of repair is left to the global
# route and this stage touches few nets.
source [file join [file dirname [info script]] parasitics.tcl]
read_corner_spefs $build_dir/5_route
report_corner_figures $build_dir/5_4_eco_before.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/5_4_eco_before_electrical.rpt

# ============================================================================
# Repair
# ============================================================================

source [file join [file dirname [info script]] eco_procs.tcl]

# Antennas of the detailed routes first: the diodes' nets are then routed
# with the repaired ones in one detailed route. Fill comes out so that new
# cells find room.
set before_insts [dict create]
foreach inst [$block getInsts] {
  dict set before_insts [$inst getName] [[$inst getMaster] getName]
}
set before [layout_state]
remove_fillers
set violations [check_antennas -report_file $build_dir/5_4_eco_antenna_before.rpt]
puts "eco antenna check before repair: $violations nets"
if {$violations} {
  repair_flow_antennas $antenna_diode -iterations 1 -ratio_margin $antenna_margin
}

global_route -start_incremental

# The branches were balanced on placement estimates, and routing changes
# their delays by different amounts: the channel branches' feeds run over
# the banks. They are balanced again on the extracted routes, as at the
# tree stage, and an SRAM branch whose macros then lead their registers by
# more than the advance and its tolerance gets delay cells too. The new
# cells' nets are short and have no parasitics until routed.
source [file join [file dirname [info script]] clock_trunk.tcl]
source [file join [file dirname [info script]] clock_advance.tcl]
balance_branches [built_branches] {} slow eco_
set srams [get_cells -filter "ref_name =~ RM_IHPSG13_*"]
balance_sram_advance [built_branches 1] $srams [find_neighbours $srams] $sram_clock_advance slow eco_

# A clock pin over the tree's slew limit on the routed parasitics has its
# driver sized up, as at the tree stage, and a pin still over the ECO's
# limit gets a buffer beside it
puts "eco: [size_up_clock_drivers [get_pins -hierarchical */CLK] $clock_pin_slew $clock_slew_sizes {}] clock drivers sized up"
buffer_slow_pins [get_pins -hierarchical */CLK] $eco_clock_pin_slew $eco_clock_buffer eco_clock_pin
repair_design_all -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
set sram_inputs [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*"] \
  -filter "direction == input && lib_pin_name !~ *CLK"]
buffer_slow_pins $sram_inputs $eco_sram_pin_slew $eco_pin_buffer eco_sram_pin
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $eco_buffer_percent
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100

# An SRAM pin or load that a repair put on a new net takes its diode along
# or gets a new one (flow/macro_diodes.tcl)
source [file join [file dirname [info script]] macro_diodes.tcl]
insert_macro_diodes eco_macro_diode "eco diodes" 1 2

puts "eco: [place_changed_cells $before_insts] new cells"
filler_placement $fill_cells
connect_supplies
check_placement -verbose
remove_touched_wires $before

# ============================================================================
# Route
# ============================================================================

# Only the touched nets lose their wires, and the router keeps every other
# net as routed
global_route -end_incremental -congestion_report_file $build_dir/5_4_eco_congestion.rpt
route_signal_layers -output_drc $build_dir/5_4_eco_drc.rpt \
  -droute_end_iter $route_iterations -verbose 1

# ============================================================================
# Antenna rounds
# ============================================================================

# New wires can break an antenna rule again. Each round puts diodes on the
# nets still over the ratio and routes only those nets again.
for {set round 1} {$round <= $antenna_rounds} {incr round} {
  set violations [check_antennas -report_file $build_dir/5_4_eco_antenna_$round.rpt]
  puts "eco antenna round $round: $violations nets"
  if {!$violations} break
  set before_insts [dict create]
  foreach inst [$block getInsts] {
    dict set before_insts [$inst getName] [[$inst getMaster] getName]
  }
  set before [layout_state]
  remove_fillers
  repair_flow_antennas $antenna_diode -iterations 1 -ratio_margin $antenna_margin
  place_changed_cells $before_insts
  filler_placement $fill_cells
  connect_supplies
  remove_touched_wires $before
  route_signal_layers -output_drc $build_dir/5_4_eco_drc_antenna_$round.rpt \
    -droute_end_iter $route_iterations -verbose 1
}
check_antennas -report_file $build_dir/5_4_eco_antenna_after.rpt

write_db $build_dir/5_eco.odb

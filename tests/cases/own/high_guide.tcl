# ============================================================================
# high_guide.tcl : a route guide on TopMetal1 for the guide check
# ============================================================================

# Run from the project root with FLOW_DB naming a global-route database.
# One guide is added on TopMetal1, and the guide check of
# flow/global_route.tcl, run alone, must stop.
source flow/settings.tcl
read_db $::env(FLOW_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set net [lindex [$block getNets] 0]
odb::dbGuide_create $net [$tech findLayer TopMetal1] [$tech findLayer TopMetal1] [odb::new_Rect 0 0 1000 1000] 0

set top_level [[$tech findLayer $max_signal_layer] getRoutingLevel]
set high_guides 0
foreach net [$block getNets] {
  foreach guide [$net getGuides] {
    if {[[$guide getLayer] getRoutingLevel] > $top_level} {
      incr high_guides
    }
  }
}
puts "route guides above $max_signal_layer: $high_guides"
if {$high_guides} {
  error "$high_guides route guides above $max_signal_layer"
}

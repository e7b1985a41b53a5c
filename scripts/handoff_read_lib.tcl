# ============================================================================
# handoff_read_lib.tcl : one timing model read back alone in OpenSTA
# ============================================================================

source flow/settings.tcl

set view      $::env(HANDOFF_LIB)
set corner    $::env(HANDOFF_CORNER)
set reference $::env(HANDOFF_REFERENCE)
set library   ${design}_$corner

proc finish {verdict detail} {
  puts "readback: $verdict $detail"
  exit [expr {$verdict ne "PASS"}]
}

set stream [open $reference]
set expected {}
foreach line [split [read $stream] "\n"] {
  if {[lindex $line 0] eq "pin"} {
    lappend expected [lindex $line 1]
  }
}
close $stream

# ============================================================================
# Read
# ============================================================================

if {[catch {read_liberty $view} message]} {
  finish FAIL "[file tail $view] unreadable: $message"
}
set libraries [lmap lib [get_libs -quiet *] {get_name $lib}]
if {$libraries ne [list $library]} {
  finish FAIL "[file tail $view] holds libraries {$libraries}, expected $library"
}
set cell [get_lib_cells -quiet $library/$design]
if {$cell eq ""} {
  finish FAIL "library $library holds no cell $design"
}

# ============================================================================
# Pins and arcs
# ============================================================================

set found {}
foreach port [get_lib_pins -quiet $library/$design/*] {
  if {![$port is_bus]} {
    lappend found [get_name $port]
  }
}
set missing {}
foreach name $expected {
  if {$name ni $found} {
    lappend missing $name
  }
}
set extra {}
foreach name $found {
  if {$name ni $expected} {
    lappend extra $name
  }
}
set arcs [llength [$cell timing_arc_sets]]

set problems {}
if {[llength $missing]} {
  lappend problems "[llength $missing] pins missing ([lrange [lsort -dictionary $missing] 0 4])"
}
if {[llength $extra]} {
  lappend problems "[llength $extra] pins not in the database ([lrange [lsort -dictionary $extra] 0 4])"
}
if {!$arcs} {
  lappend problems "cell $design has no timing arc"
}
if {[llength $problems]} {
  finish FAIL [join $problems "; "]
}
finish PASS "library $library, cell $design, [llength $found] pins as in the database, $arcs timing arc sets"

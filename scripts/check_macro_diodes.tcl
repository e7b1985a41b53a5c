# ============================================================================
# check_macro_diodes.tcl : a diode beside each SRAM input and SRAM load
# ============================================================================

# Every SRAM input pin, and every standard-cell input on a net that an
# SRAM output drives, has an antenna diode on its net within the flow's
# reach of the pin (flow/macro_diodes.tcl, macro_diode_reach). The
# database is FLOW_STAGE of the build (6_final by default), or the file
# that DIODE_DB names.

source flow/settings.tcl
source flow/load.tcl
source flow/macro_diodes.tcl

set stage [expr {[info exists ::env(FLOW_STAGE)] ? $::env(FLOW_STAGE) : "6_final"}]
set database [expr {[info exists ::env(DIODE_DB)] ? $::env(DIODE_DB) : "$build_dir/$stage.odb"}]
if {![file exists $database]} {
  puts "FAIL: $database does not exist"
  exit 1
}
read_db $database

set pins [macro_diode_pins]
set inputs [llength [lsearch -all -index 1 $pins input]]
set loads  [llength [lsearch -all -index 1 $pins load]]
set missing [missing_macro_diodes]
puts [format "macro diodes: %d SRAM inputs and %d SRAM loads, %d without a diode of their own within %.1f um" \
  $inputs $loads [llength $missing] $macro_diode_reach]
if {!$inputs || !$loads} {
  puts "FAIL: no SRAM input or no SRAM load found in $database"
  exit 1
}
foreach entry [lrange $missing 0 19] {
  lassign $entry iterm kind
  puts [format "  missing at %s %s (net %s)" $kind [iterm_label $iterm] [[$iterm getNet] getName]]
}
if {[llength $missing] > 20} {
  puts "  and [expr {[llength $missing] - 20}] more"
}
if {[llength $missing]} {
  puts "FAIL macro_diodes [llength $missing] pins"
  exit 1
}
puts "pass macro_diodes"

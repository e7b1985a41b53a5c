# ============================================================================
# handoff_read_netlist.tcl : final netlist and one mode's SDC in OpenSTA
# ============================================================================

source flow/settings.tcl

set netlist   $::env(HANDOFF_NETLIST)
set sdc       $::env(HANDOFF_SDC)
set reference $::env(HANDOFF_REFERENCE)
set report    $::env(HANDOFF_REPORT)

proc finish {verdict detail} {
  puts "readback: $verdict $detail"
  exit [expr {$verdict ne "PASS"}]
}

# Every warning that a guarded Tcl command raises is taken as an error, so
# that an SDC name that matches nothing fails the read
proc guarded {script} {
  rename ::sta::sta_warn ::sta::handoff_sta_warn
  proc ::sta::sta_warn {id message} {
    error "STA-$id $message"
  }
  set failed [catch {uplevel 1 $script} message]
  rename ::sta::sta_warn {}
  rename ::sta::handoff_sta_warn ::sta::sta_warn
  return [expr {$failed ? $message : ""}]
}

set stream [open $reference]
set expected {}
foreach line [split [read $stream] "\n"] {
  if {[lindex $line 0] eq "pin" && [lindex $line 3] eq "SIGNAL"} {
    lappend expected [lindex $line 1]
  }
}
close $stream

# ============================================================================
# Netlist
# ============================================================================

read_liberty [dict get $view_cell_libs slow]
foreach master $sram_masters {
  read_liberty $sram_dir/lib/${master}_[dict get $view_sram_corners slow].lib
}
set message [guarded {
  read_verilog $netlist
  link_design -no_black_boxes $design
}]
if {$message ne ""} {
  finish FAIL "[file tail $netlist] does not link: $message"
}

# A module that no library holds leaves no network, since black boxes are
# refused, and the reader only warns about it
if {[catch {get_cells -hierarchical *} cells]} {
  finish FAIL "[file tail $netlist] does not link: $cells"
}

set found [lmap port [get_ports *] {get_name $port}]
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
if {[llength $missing] || [llength $extra]} {
  finish FAIL "ports differ from the database: [llength $missing] missing ([lrange $missing 0 4]), [llength $extra] extra ([lrange $extra 0 4])"
}
set instances [llength $cells]

# ============================================================================
# Constraints
# ============================================================================

set message [guarded {
  read_sdc $sdc
}]
if {$message ne ""} {
  finish FAIL "[file tail $sdc] does not read: $message"
}

# check_setup covers ports without input or output delay, endpoints that
# nothing constrains, clocks, loops and generated clocks. Every line it
# prints is a problem.
check_setup -verbose > $report.check_setup
set stream [open $report.check_setup]
set problems [lsearch -all -inline -not -regexp [split [read $stream] "\n"] {^\s*$}]
close $stream
if {[llength $problems]} {
  finish FAIL "check_setup on [file tail $sdc]: [llength $problems] lines, first: [lindex $problems 0]"
}

report_checks -path_delay min_max > $report
set stream [open $report]
set paths [regexp -all -line {^\s*-?[0-9.]+\s+slack \((MET|VIOLATED)\)} [read $stream]]
close $stream
if {$paths < 2} {
  finish FAIL "report_checks gave $paths paths, expected at least a setup and a hold path"
}
finish PASS "[llength $found] ports and $instances instances linked, [file tail $sdc] read, check_setup clean, report_checks gave $paths paths"

# ============================================================================
# scan.tcl : scan flop replacement ahead of the power grid
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] load.tcl]
set_thread_count $threads
open_stage $build_dir/2_1_floorplan.odb

set db    [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet $scan_enable_port]

# ============================================================================
# Scan flops
# ============================================================================

# The kit's scan_replace crashes once the grid exists and cannot leave the
# TAP out, so the flops are swapped here. Each new flop keeps the name and
# connections of the old one and takes the scan enable. SCD is left open
# until the chains are stitched.
set registers {}
foreach clock $scan_clocks {
  foreach cell [all_registers -clock [get_clocks $clock] -cells] {
    lappend registers [sta::sta_to_db_inst $cell]
  }
}

set replaced 0
set excluded 0
foreach inst [sort_db_objects $registers] {
  set name   [$inst getName]
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} continue
  if {[lsearch -exact [dict values $scan_equivalents] $master] >= 0} continue
  if {[string first $scan_excluded [string map {\\ {}} $name]] == 0} {
    incr excluded
    continue
  }
  if {![dict exists $scan_equivalents $master]} {
    error "register $name ($master) has no scan equivalent"
  }

  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block [$db findMaster [dict get $scan_equivalents $master]] $name]
  foreach {pin net} $connections {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SCE] connect $scan_enable
  incr replaced
}

puts "scan flops: $replaced replaced, $excluded left in $scan_excluded"

write_db $build_dir/2_2_scan.odb

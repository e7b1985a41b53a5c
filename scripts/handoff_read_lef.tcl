# ============================================================================
# handoff_read_lef.tcl : abstract LEF read back over the kit's tech LEF
# ============================================================================

source flow/settings.tcl

set view      $::env(HANDOFF_LEF)
set reference $::env(HANDOFF_REFERENCE)

proc finish {verdict detail} {
  puts "readback: $verdict $detail"
  exit [expr {$verdict ne "PASS"}]
}

# ============================================================================
# Reference
# ============================================================================

set stream [open $reference]
set expected [dict create]
foreach line [split [read $stream] "\n"] {
  if {[lindex $line 0] eq "die"} {
    lassign $line - die_x0 die_y0 die_x1 die_y1
  } elseif {[lindex $line 0] eq "pin"} {
    dict set expected [lindex $line 1] [lrange $line 2 3]
  }
}
close $stream

# ============================================================================
# Read
# ============================================================================

if {[catch {read_lef $tech_lef} message]} {
  finish FAIL "kit tech LEF unreadable: $message"
}
if {[catch {read_lef $view} message]} {
  finish FAIL "[file tail $view] unreadable: $message"
}

set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  finish FAIL "[file tail $view] holds no macro $design"
}

# ============================================================================
# Checks
# ============================================================================

set problems {}
if {[$master getType] ne "BLOCK"} {
  lappend problems "class [$master getType], not BLOCK"
}
set width  [ord::dbu_to_microns [$master getWidth]]
set height [ord::dbu_to_microns [$master getHeight]]
if {abs($width - ($die_x1 - $die_x0)) > 0.001 || abs($height - ($die_y1 - $die_y0)) > 0.001} {
  lappend problems "size $width x $height um against the die's [expr {$die_x1 - $die_x0}] x [expr {$die_y1 - $die_y0}]"
}

set found [dict create]
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set shapes 0
  foreach mpin [$mterm getMPins] {
    incr shapes [llength [$mpin getGeometry]]
  }
  dict set found $name [list [$mterm getIoType] [$mterm getSigType]]
  if {!$shapes} {
    lappend problems "pin $name has no shape"
  }
}
set missing {}
foreach name [dict keys $expected] {
  if {![dict exists $found $name]} {
    lappend missing $name
  }
}
set extra {}
foreach name [dict keys $found] {
  if {![dict exists $expected $name]} {
    lappend extra $name
  }
}
if {[llength $missing]} {
  lappend problems "[llength $missing] pins missing ([lrange [lsort -dictionary $missing] 0 4])"
}
if {[llength $extra]} {
  lappend problems "[llength $extra] pins not in the database ([lrange [lsort -dictionary $extra] 0 4])"
}
dict for {name kind} $found {
  if {[dict exists $expected $name] && [dict get $expected $name] ne $kind} {
    lappend problems "pin $name is $kind, [dict get $expected $name] in the database"
  }
}

if {[llength $problems]} {
  finish FAIL [join $problems "; "]
}
finish PASS "macro $design, CLASS BLOCK, $width x $height um, [dict size $found] pins as in the database"

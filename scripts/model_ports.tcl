# ============================================================================
# model_ports.tcl : flat port timing of one corner, SPEF read back
# ============================================================================

source flow/settings.tcl

set corner  $::env(HANDOFF_CORNER)
set netlist $::env(HANDOFF_NETLIST)
set sdc     $::env(HANDOFF_SDC)
set spef    $::env(HANDOFF_SPEF)
set figures $::env(HANDOFF_FIGURES)

proc finish {verdict detail} {
  puts "readback: $verdict $detail"
  exit [expr {$verdict ne "PASS"}]
}

# Ports compared with the timing model, a few of each interface
set sample_inputs  {pen_valid pen_data[0] pix_valid pix_level[7] tdi scan_in[0]}
set sample_outputs {pen_ready drv_valid drv_code[3] tdo scan_out[0]}

# One corner in one session, as the views were written
read_liberty [dict get $view_cell_libs $corner]
foreach master $sram_masters {
  read_liberty $sram_dir/lib/${master}_[dict get $view_sram_corners $corner].lib
}
read_verilog $netlist
link_design -no_black_boxes $design
read_sdc $sdc

# ============================================================================
# Parasitics
# ============================================================================

if {[catch {read_spef $spef} message]} {
  finish FAIL "[file tail $spef] unreadable: $message"
}

# A driver may go without parasitics only where its net has no load: the
# unread pen_data bits and the tree's dummy loads
report_parasitic_annotation -report_unannotated > $figures.annotation
set stream [open $figures.annotation]
set lines [split [read $stream] "\n"]
close $stream
set unannotated -1
set partial -1
set loaded {}
foreach line $lines {
  set line [string trim $line]
  if {[regexp {^Found (\d+) unannotated drivers} $line -> count]} {
    set unannotated $count
  } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line -> count]} {
    set partial $count
  } elseif {$line ne ""} {
    if {[get_ports -quiet $line] ne ""} {
      set net [get_nets -quiet $line]
    } elseif {[get_pins -quiet $line] ne ""} {
      set net [get_nets -quiet -of_objects [get_pins $line]]
    } else {
      lappend loaded "$line (not found)"
      continue
    }
    # A dummy load's output has no net at all
    if {$net eq "" || $net eq "NULL"} continue
    set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
                      [get_ports -quiet -of_objects $net -filter "direction == output"]]
    if {[llength $loads]} {
      lappend loaded $line
    }
  }
}
if {$unannotated < 0 || $partial < 0} {
  finish FAIL "no annotation summary from report_parasitic_annotation"
}
if {$partial || [llength $loaded]} {
  finish FAIL "[file tail $spef]: $partial drivers partly annotated, [llength $loaded] loaded drivers unannotated ([lrange $loaded 0 4])"
}

# ============================================================================
# Port figures
# ============================================================================

# Times in ns. An input's figure is the requirement at the port against
# the edge of its clock at the clock pin, as a model states it: setup is
# the capture edge less the port's arrival and slack, hold the arrival
# less slack. An output's figure is the arrival of its latest and earliest
# path after the launching edge at the clock pin.
proc ns {seconds} {
  return [format %.3f [expr {$seconds * 1e9}]]
}

set rows {}
foreach port $sample_inputs {
  foreach {check delay} {setup max hold min} {
    set ends [find_timing_paths -from [get_ports $port] -path_delay $delay]
    if {![llength $ends]} {
      finish FAIL "no $check path from $port"
    }
    set end [lindex $ends 0]
    set arrival [[[$end path] start_path] arrival]
    set clock [$end target_clk]
    set edge [[$end target_clk_edge] time]
    set slack [$end slack]
    if {$check eq "setup"} {
      set capture [expr {$edge > 0 ? $edge : [$clock period]}]
      set figure [expr {$capture - $arrival - $slack}]
    } else {
      set figure [expr {$arrival - $slack}]
    }
    lappend rows [list $port input [get_name $clock] $check [ns $figure] [ns $slack] [get_full_name [$end pin]]]
  }
}
foreach port $sample_outputs {
  foreach {check delay} {clock_to_output_max max clock_to_output_min min} {
    set ends [find_timing_paths -to [get_ports $port] -path_delay $delay]
    if {![llength $ends]} {
      finish FAIL "no $delay path to $port"
    }
    set end [lindex $ends 0]
    set start [get_full_name [[[$end path] start_path] pin]]
    lappend rows [list $port output [get_name [$end target_clk]] $check [ns [$end data_arrival_time]] [ns [$end slack]] $start]
  }
}

set stream [open $figures w]
puts $stream "# Flat port figures at $corner: $netlist, $spef, $sdc; scripts/model_ports.tcl"
puts $stream "# port direction clock check figure_ns slack_ns path_end"
foreach row $rows {
  puts $stream [join $row " "]
}
close $stream
finish PASS "[file tail $spef] read at $corner, every loaded driver annotated ($unannotated unloaded drivers without parasitics), [llength $rows] port figures"

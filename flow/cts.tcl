# ============================================================================
# cts.tcl : register clock trees, SRAM clock pins held apart
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] load.tcl]
set_thread_count $threads
open_stage $build_dir/3_place.odb

set block [ord::get_db_block]
set_dont_use [get_lib_cells -quiet $dont_use]

# ============================================================================
# SRAM clock pins off the register tree
# ============================================================================

# The tree builder would balance the SRAMs with the registers. Their clock
# pins are taken off core_clk here and get a tree of their own from the
# port in cts_sram.tcl, so that they can be clocked ahead of the registers.
# The pins stay on a net of their own meanwhile. In the leaf style
# A_BIST_CLK goes with A_CLK (clock_sram_pins): the macro runs from it under
# BIST, but its views time A_DOUT from A_CLK alone, so the two must arrive
# together.
set core_net [[$block findBTerm core_clk] getNet]
set sram_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach name $clock_sram_pins {
    set pin [$inst findITerm $name]
    if {[$pin getNet] ne $core_net} {
      error "[$inst getName]/$name is not on core_clk"
    }
    $pin disconnect
    lappend sram_pins $pin
  }
}
set sram_net [odb::dbNet_create $block sram_clk]
foreach pin $sram_pins {
  $pin connect $sram_net
}

# ============================================================================
# Trunk and branches
# ============================================================================

source [file join [file dirname [info script]] clock_advance.tcl]
source [file join [file dirname [info script]] clock_trunk.tcl]
set branches [build_clock_trunk]

# ============================================================================
# Leaf drivers
# ============================================================================

# With the leaf style, every core_clk register gets a leaf driver beside
# it, a copy of its clock gate or a leaf buffer (clock_leaves.tcl), and
# the tree builder builds over the leaf drivers only
# The leaf drivers are legalized before the tree builder reads them: it
# keys its sinks by pin position, and two gate copies left on one group
# centre lost one of them with its registers' clock (run 23 of b914d8c).
set leaf_nets {}
if {$clock_tree_style eq "leaves"} {
  source [file join [file dirname [info script]] clock_leaves.tcl]
  set leaf_nets [build_clock_leaves $branches]
  detailed_placement
  check_placement -verbose
} elseif {$clock_tree_style eq "subtrees"} {
  source [file join [file dirname [info script]] clock_leaves.tcl]
  set leaf_nets [build_clock_subtrees $branches]
  detailed_placement
  check_placement -verbose
} elseif {$clock_tree_style ne "gate_trees"} {
  error "unknown clock_tree_style $clock_tree_style"
}

# ============================================================================
# Register trees
# ============================================================================

# One tree under each branch tap, under each clock gate that has no leaf
# drivers, and from the pen_clk and tck pins. With a list of nets the tree
# builder builds only those, so every gated clock net is named too.
set tree_nets [lmap {name net} $branches {$net getName}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $clock_gate_master} continue
  set net [[$inst findITerm GCLK] getNet]
  if {$net ne "NULL" && [$net getName] ni $leaf_nets} {
    lappend tree_nets [$net getName]
  }
}
foreach port {pen_clk tck} {
  lappend tree_nets [[[$block findBTerm $port] getNet] getName]
}
puts "tree nets: [llength $tree_nets]"

estimate_parasitics -placement

set tree_options {}
if {$clock_sink_buffer ne ""} {
  lappend tree_options -sink_clustering_buffer $clock_sink_buffer
}
if {$clock_tree_buffer ne ""} {
  lappend tree_options -tree_buf $clock_tree_buffer
}
clock_tree_synthesis -clk_nets [join $tree_nets " "] -buf_list $clock_buffers -root_buf $clock_tree_root_buffer \
  -sink_clustering_enable -sink_clustering_size $clock_sink_cluster \
  -sink_clustering_max_diameter $clock_cluster_diameter \
  -distance_between_buffers $clock_buffer_distance -apply_ndr none {*}$tree_options
repair_clock_nets

# Every register and clock gate keeps a clock
set unclocked {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || (![$master isSequential] && [$master getName] ne $clock_gate_master)} continue
  set pin [$inst findITerm CLK]
  if {$pin ne "NULL" && [$pin getNet] eq "NULL"} {
    lappend unclocked [$inst getName]
  }
}
if {[llength $unclocked]} {
  error "[llength $unclocked] registers or clock gates lost their clock: [lrange $unclocked 0 4]"
}

# The branches' trees differ in depth: delay cells at the heads of the
# early ones
set_propagated_clock [all_clocks]
set means [balance_branches $branches]
if {$clock_tree_style eq "subtrees"} {
  balance_subtrees $::clock_subtree_roots
  set means [branch_arrivals [dict map {name net} $branches {clock_sinks $net}]]
}
set stream [open $build_dir/4_1_cts_branches.rpt w]
puts $stream [format "%-12s %8s %6s" branch "mean (ns)" pins]
dict for {name mean} $means {
  puts $stream [format "%-12s %8.3f %6d" $name $mean [llength [clock_sinks [dict get $branches $name]]]]
}
close $stream
puts [read [open $build_dir/4_1_cts_branches.rpt]]

detailed_placement
check_placement -verbose
write_db $build_dir/4_1_cts_tree.odb
